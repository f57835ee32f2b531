# Pixel mask: changed logic above the base

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/netlist.tcl
source $eco_dir/cones.tcl

# Read the routed base layout and the patched netlist
set source $::env(QREC_MASK_SOURCE)
read_db $source/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set count [holdoff_read_netlist $::env(QREC_MASK_NETLIST)]
puts "mask cut: $count cells in the patched netlist"

cone_index_base $block
cone_index_patch

# Random patterns
# A mask condition is a wide AND of register bits, which even patterns meet
# once in thousands, so half of each word is drawn with a bias towards ones
# or zeros.
expr { srand($::env(QREC_MASK_SEED)) }
set word_bits 4096
set word_mask [expr { (1 << $word_bits) - 1 }]
set word_bias {1 2 3 4 5 -1 -2 -3 -4 -5}

# Collect the endpoints whose function changes
# Register data inputs, clock gate enables, macro inputs and outputs. A new
# register cannot be made of metal alone here, so it stops the stage.
set endpoints {}
foreach key [lsort [array names patch_register]] {
  set name $patch_register($key)
  if { ![info exists base_register($key)] } {
    utl::error FLW 990 "The patched netlist adds register $name, which a metal-only change cannot make here."
  }
  if { [next_state_differs [$base_register($key) findITerm D] $name D] } {
    lappend endpoints [list [$base_register($key) getName] D [dict get $::holdoff_pins($name) D]]
  }
}
foreach name [lsort [array names ::holdoff_cells]] {
  switch $patch_kind($name) {
    gate {
      set pins {GATE}
    }
    macro {
      set pins [lmap {pin net} $::holdoff_pins($name) {
        expr { $pin in [holdoff_outputs $::holdoff_cells($name)] ? [continue] : $pin }
      }]
    }
    default {
      continue
    }
  }
  if { ![info exists base_by_name($name)] } {
    utl::error FLW 991 "Cell $name of the patched netlist is not in the base layout."
  }
  set inst $base_by_name($name)
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [next_state_differs $iterm $name $pin] } {
      lappend endpoints [list [$inst getName] $pin [dict get $::holdoff_pins($name) $pin]]
    }
  }
}
# An output that the patched netlist drives by an assignment is left to the
# equivalence check of the revision's sign-off, as are the outputs that the
# layout adds after synthesis (QREC_MASK_INSERTED_PORTS, the chain ends).
set open_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set port [holdoff_unescape [$bterm getName]]
  if { [llength [lmap pattern $::env(QREC_MASK_INSERTED_PORTS) { expr { [string match $pattern $port] ? 1 : [continue] } }]] } {
    continue
  }
  if { ![info exists patch_driver($port)] } {
    lappend open_ports $port
    continue
  }
  if { [base_word [holdoff_base_signal [$bterm getNet]]] != [patch_word $port] } {
    lappend endpoints [list PIN [$bterm getName] $port]
  }
}
puts "mask cut: [llength $endpoints] endpoints change, [llength $open_ports] outputs not compared"
if { [llength $endpoints] == 0 } {
  utl::error FLW 992 "The patched netlist changes no endpoint that the stage can find."
}

# Index every base signal by its word, and by the word's complement
array set signal_of_word {}
foreach signal [lsort [array names nets_of_signal]] {
  if { $signal == "open" || [string match tie_* $signal] } {
    continue
  }
  set word [base_word $signal]
  if { $word == 0 || $word == $word_mask } {
    continue
  }
  lappend signal_of_word($word) $signal
}
puts "mask cut: [array size signal_of_word] base functions indexed"

# Walk each endpoint's patched cone back to nets that the base carries
# A patched net is cut where a base signal has its word or the complement of
# it. Above the cut, the patched gates form the new logic.
array set cut_term {}
set cut_cells {}
proc cut_resolve { net } {
  global cut_term cut_cells signal_of_word word_mask patch_driver patch_kind nets_of_signal
  if { [info exists cut_term($net)] } {
    return $cut_term($net)
  }
  set signal [patch_signal $net]
  set word [patch_word $net]
  set complement [expr { ~$word & $word_mask }]
  if { $signal == "tie_lo" || $word == 0 } {
    set term {const 0}
  } elseif { $signal == "tie_hi" || $word == $word_mask } {
    set term {const 1}
  } elseif { ![string match new:* $signal] } {
    if { ![info exists nets_of_signal($signal)] } {
      utl::error FLW 993 "No net of the base layout carries $signal."
    }
    set term [list base $signal]
  } elseif { [info exists signal_of_word($word)] } {
    set term [list base [lindex $signal_of_word($word) 0]]
  } elseif { [info exists signal_of_word($complement)] } {
    set term [list inverse [lindex $signal_of_word($complement) 0]]
  } else {
    lassign $patch_driver($net) name pin
    if { $patch_kind($name) ni {logic inverter} } {
      utl::error FLW 994 "Patched net $net comes from $name, which the base layout lacks."
    }
    set inputs {}
    set outputs [holdoff_outputs $::holdoff_cells($name)]
    dict for {input input_net} $::holdoff_pins($name) {
      if { $input ni $outputs } {
        lappend inputs $input [cut_resolve $input_net]
      }
    }
    lappend cut_cells [list $name $pin $inputs]
    set term [list cell "$name/$pin"]
  }
  set cut_term($net) $term
  return $term
}
foreach endpoint $endpoints {
  cut_resolve [lindex $endpoint 2]
}
puts "mask cut: [llength $cut_cells] patched gates above the cut"

# Write the cut logic as a module of its own for the spare mapping
# Inputs are the base signals at the cut, outputs the endpoints' new
# functions.
array set input_of {}
set inputs {}
proc term_expression { term } {
  global input_of inputs cell_wire
  lassign $term kind value
  switch $kind {
    const {
      return "1'b$value"
    }
    base -
    inverse {
      if { ![info exists input_of($value)] } {
        set input_of($value) "in_[llength $inputs]"
        lappend inputs $value
      }
      return [expr { $kind == "inverse" ? "~$input_of($value)" : $input_of($value) }]
    }
    cell {
      return $cell_wire($value)
    }
  }
}
array set cell_wire {}
set body {}
set index 0
foreach item $cut_cells {
  lassign $item name pin pins
  set text [holdoff_function $::holdoff_cells($name) $pin]
  foreach {input term} $pins {
    set text [string map [list "\$::holdoff_value($input)" [term_expression $term]] $text]
  }
  set cell_wire($name/$pin) "n_$index"
  lappend body "  wire n_$index = $text;"
  incr index
}
set outputs {}
set output_index 0
foreach endpoint $endpoints {
  lassign $endpoint inst pin net
  lappend body "  assign out_$output_index = [term_expression $cut_term($net)];"
  lappend outputs [list "out_$output_index" $inst $pin]
  incr output_index
}

set handle [open $::env(RESULTS_DIR)/8_mask_cut.v w]
puts $handle "module qrec_mask_cut ("
set ports [concat [lmap name [lsort -dictionary [array names input_of]] { expr {"  input  wire $input_of($name)"} }] \
  [lmap item $outputs { expr {"  output wire [lindex $item 0]"} }]]
puts $handle [join [lsort -dictionary $ports] ",\n"]
puts $handle ");"
puts $handle [join $body "\n"]
puts $handle "endmodule"
close $handle

# List the ports against the base: each input's signal with its nets, each
# output's endpoint pin (PIN for an output port)
set handle [open $::env(RESULTS_DIR)/8_mask_cut.txt w]
puts $handle "# port kind base"
foreach signal $inputs {
  puts $handle [list $input_of($signal) input $signal [lmap net $nets_of_signal($signal) { $net getName }]]
}
foreach item $outputs {
  lassign $item port inst pin
  puts $handle [list $port output $inst $pin]
}
close $handle

# Report the cut
set report [open $::env(REPORTS_DIR)/8_mask_cut.rpt w]
puts $report "Pixel mask cut on $source/6_final.odb"
puts $report "Patched netlist $::env(QREC_MASK_NETLIST)\n"
puts $report "Endpoints changed: [llength $endpoints]"
foreach item $outputs {
  puts $report "  [lindex $item 1]/[lindex $item 2]"
}
puts $report "Outputs driven by an assignment, not compared: [llength $open_ports]"
puts $report "\nBase signals at the cut: [llength $inputs]"
foreach signal $inputs {
  puts $report "  $input_of($signal) $signal"
}
puts $report "\nPatched gates above the cut: [llength $cut_cells]"
foreach item $cut_cells {
  puts $report "  [lindex $item 0] $::holdoff_cells([lindex $item 0])"
}
close $report
set handle [open $::env(REPORTS_DIR)/8_mask_cut.rpt]
puts [read $handle]
close $handle
