# Baseline holdoff on the routed base layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/netlist.tcl
source $eco_dir/cones.tcl
source $eco_dir/legalize.tcl

# Read the routed base layout
set source $::env(QREC_HOLDOFF_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Clock arrival and slew of every leaf of the base tree, by the base layout's
# own parasitics, for the choice of leaves below
read_spef $source/6_final.spef
set leaf_arrival [dict create]
set leaf_base_slew [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    continue
  }
  set net [get_full_name $net]
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" } {
    continue
  }
  if { ![dict exists $leaf_arrival $net] || [dict get $leaf_arrival $net] < $arrival } {
    dict set leaf_arrival $net $arrival
  }
  set slew [get_property $pin slew_max_rise]
  if { $slew != "" && $slew != "INF"
       && (![dict exists $leaf_base_slew $net] || [dict get $leaf_base_slew $net] < $slew) } {
    dict set leaf_base_slew $net $slew
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $::env(QREC_ECO_MAX_FANOUT)
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/8_holdoff.rpt w]
puts $report "Baseline holdoff on $source/6_final.odb"
puts $report "Patched netlist $::env(QREC_HOLDOFF_NETLIST)\n"

# Read the patched netlist
set count [holdoff_read_netlist $::env(QREC_HOLDOFF_NETLIST)]
puts "holdoff: $count cells in the patched netlist"

# Index the base layout
cone_index_base $block
array set base_place {}
foreach inst [$block getInsts] {
  if { [holdoff_kind [[$inst getMaster] getName]] != "fill" } {
    set base_place([$inst getName]) [$inst getLocation]
  }
}

# Index the base's cells by function and input signals, so that a gate of
# the patched netlist whose twin already exists is reused, not copied
array set base_gate {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [holdoff_kind $master] != "logic" } {
    continue
  }
  set inputs {}
  set output NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set output $net
    } else {
      lappend inputs [[$iterm getMTerm] getName] [holdoff_base_signal $net]
    }
  }
  if { $output != "NULL" } {
    set base_gate([list [regsub {_[0-9]+$} $master {}] [lsort -stride 2 -index 0 $inputs]]) \
      [holdoff_base_signal $output]
  }
}

# Index the patched netlist
cone_index_patch

# Functions of small cones
# Support is the sorted list of leaf signals (registers, ports, macros and
# clock gates) behind a signal, up to six. A gate of the patched netlist whose
# function over its support equals that of a base net is taken from the base,
# however the two were built.
set support_limit 6

proc base_support { signal } {
  global base_support_of support_limit
  set plain [leaf_of $signal]
  if { [info exists base_support_of($plain)] } {
    return $base_support_of($plain)
  }
  set gate [base_gate_of $plain]
  if { $gate == "" } {
    set support [expr { [string match tie_* $plain] ? {} : [list $plain] }]
  } else {
    set support {}
    set base_support_of($plain) big
    foreach iterm [[lindex $gate 0] getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
        continue
      }
      set inner [base_support [holdoff_base_signal [$iterm getNet]]]
      if { $inner == "big" } {
        set support big
        break
      }
      set support [lsort -unique [concat $support $inner]]
      if { [llength $support] > $support_limit } {
        set support big
        break
      }
    }
  }
  set base_support_of($plain) $support
  return $support
}

proc base_table { signal leaves } {
  set n [llength $leaves]
  set mask [expr { (1 << (1 << $n)) - 1 }]
  set plain [leaf_of $signal]
  set gate [base_gate_of $plain]
  if { $plain == "tie_hi" } {
    set value $mask
  } elseif { $plain == "tie_lo" } {
    set value 0
  } elseif { $gate == "" } {
    set value [holdoff_leaf_table [lsearch -exact $leaves $plain] $n]
  } else {
    lassign $gate inst pin
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
        continue
      }
      dict set inputs [[$iterm getMTerm] getName] [base_table [holdoff_base_signal [$iterm getNet]] $leaves]
    }
    set value [holdoff_evaluate [[$inst getMaster] getName] $pin $inputs $mask]
  }
  if { [string index $signal 0] == "!" } {
    set value [expr { ~$value & $mask }]
  }
  return $value
}

# Patched side: the same over the patched netlist, with buffers passed
proc patch_support { net } {
  global patch_support_of patch_driver patch_kind support_limit
  if { [info exists patch_support_of($net)] } {
    return $patch_support_of($net)
  }
  set signal [patch_signal $net]
  if { ![string match new:* $signal] } {
    set support [expr { [string match tie_* $signal] ? {} : [list [leaf_of $signal]] }]
  } elseif { ![info exists patch_driver($net)] || $patch_kind([lindex $patch_driver($net) 0]) ni {logic inverter} } {
    set support big
  } else {
    set name [lindex $patch_driver($net) 0]
    set outputs [holdoff_outputs $::holdoff_cells($name)]
    set support {}
    set patch_support_of($net) big
    dict for {pin input} $::holdoff_pins($name) {
      if { $pin in $outputs } {
        continue
      }
      set inner [patch_support $input]
      if { $inner == "big" } {
        set support big
        break
      }
      set support [lsort -unique [concat $support $inner]]
      if { [llength $support] > $support_limit } {
        set support big
        break
      }
    }
  }
  set patch_support_of($net) $support
  return $support
}

proc patch_table { net leaves } {
  global patch_driver
  set n [llength $leaves]
  set mask [expr { (1 << (1 << $n)) - 1 }]
  set signal [patch_signal $net]
  if { ![string match new:* $signal] } {
    if { $signal == "tie_hi" } {
      return $mask
    }
    if { $signal == "tie_lo" } {
      return 0
    }
    set value [holdoff_leaf_table [lsearch -exact $leaves [leaf_of $signal]] $n]
    if { [string index $signal 0] == "!" } {
      set value [expr { ~$value & $mask }]
    }
    return $value
  }
  lassign $patch_driver($net) name pin
  set outputs [holdoff_outputs $::holdoff_cells($name)]
  set inputs [dict create]
  dict for {input input_net} $::holdoff_pins($name) {
    if { $input ni $outputs } {
      dict set inputs $input [patch_table $input_net $leaves]
    }
  }
  return [holdoff_evaluate $::holdoff_cells($name) $pin $inputs $mask]
}

# Input functions of whole cones
# An input of a register or clock gate is rewritten when its cone in the
# patched netlist reaches a new register, or when the base's and the patched
# cone part on 1024 random patterns. A change that shows only under a rarer
# condition of old leaves is missed, and the equivalence check of the
# revision's sign-off then fails.
expr { srand(1) }
set word_bits 1024
set word_mask [expr { (1 << $word_bits) - 1 }]

# Collect the endpoints to rebuild
# New registers, registers and clock gates whose input function differs from
# the base's, and macro inputs that the base ties off where the patched
# netlist drives them.
set new_flops {}
set endpoints {}
set rewritten {}
foreach key [lsort [array names patch_register]] {
  set name $patch_register($key)
  if { ![info exists base_register($key)] } {
    lappend new_flops $name
    foreach pin {D RESET_B} {
      lappend endpoints [list $name $pin]
    }
    continue
  }
  if { [next_state_differs [$base_register($key) findITerm D] $name D] } {
    lappend endpoints [list $name D]
    lappend rewritten $key
  }
}
foreach name [lsort [array names ::holdoff_cells]] {
  set kind $patch_kind($name)
  if { $kind == "gate" && [info exists base_by_name($name)] } {
    if { [next_state_differs [$base_by_name($name) findITerm GATE] $name GATE] } {
      lappend endpoints [list $name GATE]
      lappend rewritten $name
    }
  }
  if { $kind != "macro" } {
    continue
  }
  set inst $base_by_name($name)
  dict for {pin net} $::holdoff_pins($name) {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set base_signal [holdoff_base_signal [$iterm getNet]]
    set patch_source [expr { [info exists patch_driver($net)] ? $patch_driver($net) : "" }]
    set patch_tie [expr { $patch_source != "" && [string match tie_* $patch_kind([lindex $patch_source 0])] }]
    if { [string match tie_* $base_signal] && !$patch_tie } {
      lappend endpoints [list $name $pin]
    }
  }
}
puts "holdoff: [llength $new_flops] new registers, [llength $rewritten] registers and clock gates rewritten,\
  [llength $endpoints] endpoints to rebuild"
if { [llength $new_flops] == 0 && [llength $endpoints] == 0 } {
  utl::error FLW 981 "The patched netlist changes nothing that the holdoff stage can find."
}

# Index the base's small cones by support
array set cones_of_support {}
foreach signal [array names nets_of_signal] {
  if { [base_gate_of [leaf_of $signal]] == "" } {
    continue
  }
  set support [base_support $signal]
  if { $support != "big" && [llength $support] > 0 } {
    lappend cones_of_support($support) $signal
  }
}
puts "holdoff: [array size cones_of_support] supports of small base cones indexed"

# Base signal with the same function as a patched net, or ""
proc functional_twin { net } {
  global cones_of_support nets_of_signal
  set support [patch_support $net]
  if { $support == "big" || ![info exists cones_of_support($support)] } {
    return ""
  }
  set table [patch_table $net $support]
  foreach signal $cones_of_support($support) {
    if { [base_table $signal $support] == $table } {
      return $signal
    }
  }
  return ""
}

# Walk the fan-in cones back to registers, macros, ports and ties, and reuse
# every gate whose twin the base already has
array set cone_signal {}
set cone_cells {}
proc resolve { net } {
  global cone_signal cone_cells base_gate patch_driver patch_kind
  if { [info exists cone_signal($net)] } {
    return $cone_signal($net)
  }
  set signal [patch_signal $net]
  if { [string match new:* $signal] && [info exists patch_driver($net)] } {
    lassign $patch_driver($net) name pin
    if { $patch_kind($name) == "inverter" } {
      set input [resolve [dict get $::holdoff_pins($name) A]]
      if { ![string match new:* $input] && [info exists ::nets_of_signal([holdoff_invert $input])] } {
        set cone_signal($net) [holdoff_invert $input]
        return $cone_signal($net)
      }
    }
    set twin ""
    if { $patch_kind($name) in {logic inverter} } {
      set twin [functional_twin $net]
    }
    if { $twin != "" } {
      set signal $twin
    } elseif { $patch_kind($name) in {logic inverter} } {
      set inputs {}
      set outputs [holdoff_outputs $::holdoff_cells($name)]
      dict for {input input_net} $::holdoff_pins($name) {
        if { $input ni $outputs } {
          lappend inputs $input [resolve $input_net]
        }
      }
      set key [list [regsub {_[0-9]+$} $::holdoff_cells($name) {}] [lsort -stride 2 -index 0 $inputs]]
      if { [info exists base_gate($key)] } {
        set signal $base_gate($key)
      } elseif { $name ni $cone_cells } {
        lappend cone_cells $name
      }
    }
  }
  set cone_signal($net) $signal
  return $signal
}

set cone_rows {}
foreach endpoint $endpoints {
  lassign $endpoint name pin
  if { [dict exists $::holdoff_pins($name) $pin] } {
    set before [llength $cone_cells]
    resolve [dict get $::holdoff_pins($name) $pin]
    lappend cone_rows [list [expr { [llength $cone_cells] - $before }] "$name/$pin"]
  }
}
foreach name $new_flops {
  resolve [dict get $::holdoff_pins($name) CLK]
}
puts "holdoff: [llength $cone_cells] gates to copy"
set masters [dict create]
foreach name $cone_cells {
  dict incr masters $::holdoff_cells($name)
}
puts $report "Gates copied: [llength $cone_cells] ([join [lmap {master count} $masters { list $master $count }] {, }])"
puts $report "Endpoints rebuilt, with the gates that each adds to the copy: [llength $endpoints]"
foreach row $cone_rows {
  puts $report [format "  %4d  %s" {*}$row]
}

global_route -start_incremental

# Create the new registers under their own names, as scan flops
set created {}
set kinds [dict create flops {} logic {} hold {} ties {} removed {}]
array set new_net {}
foreach name $new_flops {
  set master [regsub {^sg13g2_d} $::holdoff_cells($name) sg13g2_sd]
  set inst [odb::dbInst_create $block [$db findMaster $master] [holdoff_escape $name]]
  lappend created $inst
  dict lappend kinds flops $inst
  set net [odb::dbNet_create $block [holdoff_escape "holdoff_[holdoff_register_key $name]"]]
  [$inst findITerm Q] connect $net
  set new_net(new:$name/Q) $net
}

# Copy the gates of the cones
set serial 0
foreach name $cone_cells {
  set inst [odb::dbInst_create $block [$db findMaster $::holdoff_cells($name)] "holdoff_cell_$serial"]
  incr serial
  lappend created $inst
  dict lappend kinds logic $inst
  foreach pin [holdoff_outputs $::holdoff_cells($name)] {
    if { [dict exists $::holdoff_pins($name) $pin] } {
      set net [odb::dbNet_create $block "holdoff_net_$serial\_$pin"]
      [$inst findITerm $pin] connect $net
      set new_net(new:$name/$pin) $net
    }
  }
  set patch_inst($name) $inst
}

# Net of a signal for a load at xy: a new net, or the nearest base net that
# carries it with room for one more load. A tie gets a cell of its own when
# no tie nearby has room.
proc signal_net { signal xy } {
  global new_net nets_of_signal max_fanout block db created kinds serial
  if { [info exists new_net($signal)] } {
    return $new_net($signal)
  }
  if { ![info exists nets_of_signal($signal)] } {
    utl::error FLW 982 "No net of the base layout carries $signal."
  }
  set net [holdoff_nearest $nets_of_signal($signal) $xy $max_fanout]
  if { $net != "NULL" } {
    return $net
  }

  # Take the complement through a new inverter where the signal itself is full
  set complement [holdoff_invert $signal]
  if { ![string match tie_* $signal] && [info exists nets_of_signal($complement)] } {
    set source [holdoff_nearest $nets_of_signal($complement) $xy $max_fanout]
    if { $source != "NULL" } {
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] "holdoff_inv_$serial"]
      set net [odb::dbNet_create $block "holdoff_inv_net_$serial"]
      incr serial
      [$inst findITerm A] connect $source
      [$inst findITerm Y] connect $net
      $inst setLocation {*}$xy
      $inst setPlacementStatus PLACED
      lappend created $inst
      dict lappend kinds logic $inst
      lappend nets_of_signal($signal) $net
      return $net
    }
  }
  if { [string match tie_* $signal] } {
    set master [expr { $signal == "tie_hi" ? "sg13g2_tiehi" : "sg13g2_tielo" }]
    set pin [expr { $signal == "tie_hi" ? "L_HI" : "L_LO" }]
    set inst [odb::dbInst_create $block [$db findMaster $master] "holdoff_tie_$serial"]
    set net [odb::dbNet_create $block "holdoff_tie_net_$serial"]
    incr serial
    [$inst findITerm $pin] connect $net
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
    lappend created $inst
    dict lappend kinds ties $inst
    lappend nets_of_signal($signal) $net
    return $net
  }
  utl::error FLW 983 "Every net that carries $signal is at the fanout limit of $max_fanout."
}

# Base instance of a patched cell, if the base has it
proc base_twin { name } {
  global base_by_name base_register patch_kind
  if { $patch_kind($name) == "flop" } {
    set key [holdoff_register_key $name]
    if { [info exists base_register($key)] } {
      return $base_register($key)
    }
    return NULL
  }
  if { $patch_kind($name) in {macro gate} && [info exists base_by_name($name)] } {
    return $base_by_name($name)
  }
  return NULL
}

# Place each new cell first in the middle of the base cells that it meets
# Sources count through their carrying nets, loads through their cells.
# Cells that meet only new cells take the middle of these, in a few rounds.
set new_cells [concat $new_flops $cone_cells]
array set guess {}
array set neighbours {}
foreach name $new_cells {
  set points {}
  set pin_points {}
  set neighbours($name) {}
  set outputs [holdoff_outputs $::holdoff_cells($name)]
  dict for {pin net} $::holdoff_pins($name) {
    if { $pin == "CLK" } {
      continue
    }
    if { $pin ni $outputs } {
      set signal [resolve $net]
      if { [string match new:* $signal] } {
        lappend neighbours($name) [lindex [split [string range $signal 4 end] /] 0]
      } elseif { [info exists nets_of_signal($signal)] && ![string match tie_* $signal] } {
        set xy [holdoff_net_xy [lindex $nets_of_signal($signal) 0]]
        lappend points $xy
        if { [string match inst:* $signal] && [info exists patch_kind([lindex [split [string range $signal 5 end] /] 0])] \
              && $patch_kind([lindex [split [string range $signal 5 end] /] 0]) == "macro" } {
          lappend pin_points $xy
        }
      }
      continue
    }
    foreach load [expr { [info exists patch_loads($net)] ? $patch_loads($net) : {} }] {
      set twin [base_twin [lindex $load 0]]
      if { $twin != "NULL" } {
        set iterm [$twin findITerm [lindex $load 1]]
        lappend points [lrange [$iterm getAvgXY] 1 2]
        if { [[$twin getMaster] isBlock] } {
          lappend pin_points [lrange [$iterm getAvgXY] 1 2]
        }
      } elseif { [lindex $load 0] in $new_cells } {
        lappend neighbours($name) [lindex $load 0]
      }
    }
  }
  # Keep a register at the macro pins that it serves
  if { [llength $pin_points] > 0 } {
    set points $pin_points
  }
  if { [llength $points] > 0 } {
    set guess($name) [list [expr { round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]) }] \
      [expr { round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]) }]]
  }
}
for { set round 0 } { $round < 4 } { incr round } {
  foreach name $new_cells {
    if { [info exists guess($name)] } {
      continue
    }
    set points [lmap other $neighbours($name) { expr { [info exists guess($other)] ? $guess($other) : [continue] } }]
    if { [llength $points] > 0 } {
      set guess($name) [list [expr { round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]) }] \
        [expr { round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]) }]]
    }
  }
}
foreach name $new_cells {
  if { ![info exists guess($name)] } {
    utl::error FLW 984 "No base cell near new cell $name to place it by."
  }
}

# Keep each new flop near a register of a leaf of its clock
# Where QREC_HOLDOFF_STUB_LIMIT is set, a leaf counts as near a new flop only
# if it has a free load within reach and one of its registers lies within
# that limit of the flop's pins. A flop with no such leaf would hang a long
# stub on the nearest leaf and make all of its registers late, the more so
# where the post-route trim weakened its driver, so it goes beside that
# leaf's nearest register instead, and its data wire runs to the pins. The
# choice of leaves below then puts those within the limit first. A leaf is a
# tree net that drives registers only.
proc clock_leaves { signal } {
  set leaves {}
  if { ![info exists ::nets_of_signal($signal)] } {
    return $leaves
  }
  foreach net $::nets_of_signal($signal) {
    set sinks 0
    set only_registers 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [holdoff_kind [[[$iterm getInst] getMaster] getName]] ni {flop fill} } {
        set only_registers 0
      }
      incr sinks
    }
    if { $only_registers && $sinks > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}
proc leaf_stub { net xy } {
  set stub ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr { abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1]) }]
    if { $stub == "" || $distance < [lindex $stub 0] } {
      set stub [list $distance [list $x $y]]
    }
  }
  return $stub
}
set leaf_reach [expr { round($::env(QREC_HOLDOFF_LEAF_REACH) * $dbu) }]
set stub_limit ""
if { [info exists ::env(QREC_HOLDOFF_STUB_LIMIT)] && $::env(QREC_HOLDOFF_STUB_LIMIT) != "" } {
  set stub_limit [expr { round($::env(QREC_HOLDOFF_STUB_LIMIT) * $dbu) }]
}
# Where QREC_HOLDOFF_CLOCK_SLEW is set, a leaf whose registers already see
# more clock slew than that in the base, by its own parasitics at the slow
# corner, takes no new flop: the trim left some early leaves on the smallest
# buffer, and the stage's estimates do not show what one more load does there.
set base_slew_bound ""
if { [info exists ::env(QREC_HOLDOFF_CLOCK_SLEW)] && $::env(QREC_HOLDOFF_CLOCK_SLEW) != "" } {
  set base_slew_bound $::env(QREC_HOLDOFF_CLOCK_SLEW)
}
proc leaf_open { net } {
  return [expr { $::base_slew_bound == "" || ![dict exists $::leaf_base_slew [$net getName]]
                 || [dict get $::leaf_base_slew [$net getName]] <= $::base_slew_bound }]
}
set leaf_pulls {}
foreach name $new_flops {
  set leaves [clock_leaves [resolve [dict get $::holdoff_pins($name) CLK]]]
  set near 0
  foreach net $leaves {
    lassign [holdoff_net_xy $net] x y
    set distance [expr { abs($x - [lindex $guess($name) 0]) + abs($y - [lindex $guess($name) 1]) }]
    if { $distance <= $leaf_reach && [holdoff_loads $net] < $::env(QREC_CLOCK_MAX_FANOUT) && [leaf_open $net]
         && ($stub_limit == "" || [lindex [leaf_stub $net $guess($name)] 0] <= $stub_limit) } {
      set near 1
      break
    }
  }
  set nearest [holdoff_nearest [lmap net $leaves { expr { [leaf_open $net] ? $net : [continue] } }] \
    $guess($name) $::env(QREC_CLOCK_MAX_FANOUT)]
  if { $stub_limit != "" && !$near && $nearest != "NULL" } {
    set from $guess($name)
    set guess($name) [lindex [leaf_stub $nearest $guess($name)] 1]
    lappend leaf_pulls [format "%s from (%.2f, %.2f) to (%.2f, %.2f) um, beside %s" $name \
      [expr { [lindex $from 0] / double($dbu) }] [expr { [lindex $from 1] / double($dbu) }] \
      [expr { [lindex $guess($name) 0] / double($dbu) }] [expr { [lindex $guess($name) 1] / double($dbu) }] \
      [$nearest getName]]
  }
}
puts "holdoff: [llength $leaf_pulls] new flops set beside a leaf of their clock, none within reach of their pins"

# Set the new cells down at their guesses
foreach name $new_flops {
  set inst [$block findInst [holdoff_escape $name]]
  $inst setLocation {*}$guess($name)
  $inst setPlacementStatus PLACED
}
foreach name $cone_cells {
  $patch_inst($name) setLocation {*}$guess($name)
  $patch_inst($name) setPlacementStatus PLACED
}

# Connect the inputs of the new cells
foreach name $new_cells {
  set inst [expr { $name in $new_flops ? [$block findInst [holdoff_escape $name]] : $patch_inst($name) }]
  set outputs [holdoff_outputs $::holdoff_cells($name)]
  dict for {pin net} $::holdoff_pins($name) {
    if { $pin in $outputs || $pin == "CLK" } {
      continue
    }
    [$inst findITerm $pin] connect [signal_net [resolve $net] $guess($name)]
  }
}

# Rewire the changed endpoints of base cells
# The old driver of each, hold buffers included, is left for the sweep.
set rewired {}
set old_nets {}
set touched_names {}
foreach endpoint $endpoints {
  lassign $endpoint name pin
  set twin [base_twin $name]
  if { $twin == "NULL" } {
    continue
  }
  set iterm [$twin findITerm $pin]
  set net [signal_net [resolve [dict get $::holdoff_pins($name) $pin]] [lrange [$iterm getAvgXY] 1 2]]
  if { [$iterm getNet] != $net } {
    lappend old_nets [$iterm getNet]
    lappend touched_names [[$iterm getNet] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
    lappend rewired "[$twin getName]/$pin"
  }
}
puts "holdoff: [llength $rewired] base pins rewired"

# Scan enable of the new flops
foreach name $new_flops {
  set inst [$block findInst [holdoff_escape $name]]
  [$inst findITerm SCE] connect [signal_net port:scan_en $guess($name)]
}

# Hang each new flop on a leaf of its clock with a free slot
# A leaf is a tree net that drives registers only. No clock buffer is added.
# Each added load makes its whole leaf later, so within reach of the flop the
# leaf that has no new load yet and clocks its registers earliest is taken,
# by the base layout's own parasitics.
set leaf_taken [dict create]

# Order candidates by (already taken, a stub over the limit where one is
# set, latest arrival, distance)
proc leaves_in_order { nets xy limit reach taken arrivals } {
  set keyed {}
  foreach net $nets {
    if { [holdoff_loads $net] >= $limit } {
      continue
    }
    lassign [holdoff_net_xy $net] x y
    set distance [expr { abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1]) }]
    if { $distance > $reach || ![dict exists $arrivals [$net getName]] } {
      continue
    }
    if { $::base_slew_bound != "" && [dict exists $::leaf_base_slew [$net getName]]
         && [dict get $::leaf_base_slew [$net getName]] > $::base_slew_bound } {
      continue
    }
    if { $::stub_limit == "" } {
      set key [list [dict exists $taken [$net getName]] [dict get $arrivals [$net getName]] $distance]
    } else {
      set far [expr { [lindex [leaf_stub $net $xy] 0] > $::stub_limit }]
      set key [list [dict exists $taken [$net getName]] $far [dict get $arrivals [$net getName]] $distance]
    }
    lappend keyed [list $key $net]
  }
  return [lmap item [lsort -command key_order $keyed] { lindex $item 1 }]
}
proc key_order { a b } {
  if { [leaf_before [lindex $a 0] [lindex $b 0]] } {
    return -1
  }
  return [expr { [leaf_before [lindex $b 0] [lindex $a 0]] ? 1 : 0 }]
}
proc choose_leaf { nets xy limit reach taken arrivals } {
  set order [leaves_in_order $nets $xy $limit $reach $taken $arrivals]
  return [expr { [llength $order] ? [lindex $order 0] : "NULL" }]
}
proc leaf_before { key other } {
  foreach a $key b $other {
    if { $a < $b } {
      return 1
    }
    if { $a > $b } {
      return 0
    }
  }
  return 0
}
foreach name $new_flops {
  set inst [$block findInst [holdoff_escape $name]]
  set signal [resolve [dict get $::holdoff_pins($name) CLK]]
  set leaves [clock_leaves $signal]
  set leaf [choose_leaf $leaves $guess($name) $::env(QREC_CLOCK_MAX_FANOUT) $leaf_reach $leaf_taken $leaf_arrival]
  if { $leaf == "NULL" } {
    set leaf [holdoff_nearest [lmap net $leaves { expr { [leaf_open $net] ? $net : [continue] } }] \
      $guess($name) $::env(QREC_CLOCK_MAX_FANOUT)]
  }
  if { $leaf == "NULL" } {
    set leaf [holdoff_nearest $leaves $guess($name) $::env(QREC_CLOCK_MAX_FANOUT)]
  }
  if { $leaf == "NULL" } {
    utl::error FLW 985 "No leaf of $signal has a free slot for $name ([llength $leaves] leaves)."
  }
  [$inst findITerm CLK] connect $leaf
  dict set leaf_taken [$leaf getName] 1
  set leaf_choices($name) $leaves
}

# Remove the cells that nothing reads any more
# Ties on the taken-over macro pins and the old cones go here, from the nets
# that the rewiring left. Antenna diodes left alone on a dead net go too.
set removed {}
set dead [dict create]
set queue $old_nets
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $dead $net] } {
    continue
  }
  set driver NULL
  set used [expr { [llength [$net getBTerms]] > 0 }]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [holdoff_kind [[[$iterm getInst] getMaster] getName]] != "fill" } {
      set used 1
    }
  }
  if { $used || $driver == "NULL" || [holdoff_kind [[$driver getMaster] getName]] ni {logic buffer inverter tie_hi tie_lo} } {
    continue
  }
  if { [lsearch -exact $created $driver] >= 0 } {
    utl::error FLW 986 "New cell [$driver getName] drives nothing."
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial] } {
      lappend queue $input
      lappend touched_names [$input getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    $iterm disconnect
    lappend removed [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  dict set dead $net 1
  odb::dbNet_destroy $net
}
foreach item $removed {
  dict lappend kinds removed [lindex $item 0]
}
puts "holdoff: [llength $removed] dead cells removed"

# Stitch each new flop into the chain that passes nearest it
# It goes in just ahead of the nearest chained flop of its clock, whose scan
# input it takes over.
set chains {}
set handle [open $::env(QREC_HOLDOFF_CHAINS)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)$} $line -> chain clock position name] } {
    dict lappend chains $chain [list $clock $name]
  }
}
close $handle
set stitched {}
foreach name $new_flops {
  set inst [$block findInst [holdoff_escape $name]]
  set best ""
  set best_distance ""
  dict for {chain flops} $chains {
    set index 0
    foreach item $flops {
      lassign $item clock other
      set flop [$block findInst $other]
      if { $clock == "clk_core" && $flop != "NULL" } {
        lassign [$flop getLocation] x y
        set distance [expr { abs($x - [lindex $guess($name) 0]) + abs($y - [lindex $guess($name) 1]) }]
        if { $best_distance == "" || $distance < $best_distance } {
          set best [list $chain $index $flop]
          set best_distance $distance
        }
      }
      incr index
    }
  }
  if { $best == "" } {
    utl::error FLW 987 "No clk_core scan chain to stitch $name into."
  }
  lassign $best chain index flop
  set scan_in [$flop findITerm SCD]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $previous
  $scan_in connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $index [list clk_core [$inst getName]]]
  lappend stitched [list $name $chain [$flop getName]]
}

# Write the chains of the revision for the scan shift check
set handle [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $handle "# chain clock position flop"
dict for {chain flops} $chains {
  set position 0
  foreach item $flops {
    puts $handle "$chain [lindex $item 0] $position [lindex $item 1]"
    incr position
  }
}
close $handle

legalize $created

# Size up the new gates on late paths at the slow corner
# The copied gates come at synthesis's sizes, and the cones now hang on base
# nets with more load, so the new gates on each failing path move to the next
# stronger cell of their function, in rounds. Base cells stay as they are.
set resized {}
for { set round 1 } { $round <= 6 } { incr round } {
  estimate_parasitics -placement
  set round_cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $::env(QREC_HOLDOFF_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { [lsearch -exact $created $inst] < 0 || [lsearch -exact $round_cells $inst] >= 0 \
            || [dict get $kinds flops] != "" && [lsearch -exact [dict get $kinds flops] $inst] >= 0 } {
        continue
      }
      set master [[$inst getMaster] getName]
      set family [regsub {_[0-9]+$} $master {}]
      set drive [regsub {^.*_} $master {}]
      set stronger {}
      foreach cell [get_lib_cells -quiet */${family}_*] {
        set other [get_name $cell]
        set strength [regsub {^.*_} $other {}]
        if { [string is integer -strict $strength] && $strength > $drive \
              && [lsearch -exact [env_var_or_empty DONT_USE_CELLS] $other] < 0 } {
          lappend stronger [list $strength $other]
        }
      }
      if { [llength $stronger] == 0 } {
        continue
      }
      set cell [lindex [lsort -unique -integer -index 0 $stronger] 0 1]
      replace_cell [$inst getName] $cell
      lappend round_cells $inst
      lappend resized [list [$inst getName] $master $cell]
    }
  }
  if { [llength $round_cells] == 0 } {
    break
  }
  legalize $round_cells
}
puts "holdoff: [llength $resized] sizes changed on new gates"

# Mend slew and load on the nets of the new cells
# Routed nets extract up to 12% more than the estimates, so pins within the
# post-route repair's margins count, or within QREC_HOLDOFF_SLEW_MARGIN where
# the outline sets it. The driver goes one size up where it can, and a buffer
# otherwise takes the loads.
proc new_cell_nets { } {
  global created
  set nets {}
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Base nets that now also drive new cells
proc new_load_nets { } {
  global created
  set nets {}
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set driver [holdoff_driver $net]
      if { $driver != "NULL" && [lsearch -exact $created [$driver getInst]] < 0 && [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
      }
    }
  }
  return $nets
}

set eco_slew_margin $::env(QREC_ECO_SLEW_MARGIN)
if { [info exists ::env(QREC_HOLDOFF_SLEW_MARGIN)] && $::env(QREC_HOLDOFF_SLEW_MARGIN) != "" } {
  set eco_slew_margin $::env(QREC_HOLDOFF_SLEW_MARGIN)
}
proc over_limits { nets } {
  set found {}
  foreach {kind margin} [list max_slew $::eco_slew_margin max_capacitance $::env(QREC_ECO_CAP_MARGIN)] {
    foreach net $nets {
      set file [file join $::env(REPORTS_DIR) 8_limits.tmp]
      report_check_types -$kind -corner slow -max_count 1000 -digits 4 -net [get_nets [$net getName]] > $file
      set handle [open $file]
      set lines [split [read $handle] "\n"]
      close $handle
      file delete $file
      foreach line $lines {
        if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit value] \
              && $value > $limit * (1.0 - $margin / 100.0) && [lsearch -exact $found $net] < 0 } {
          lappend found $net
        }
      }
    }
  }
  return $found
}

set electrical {}
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set round_cells {}
  foreach net [over_limits [concat [new_cell_nets] [new_load_nets]]] {
    set driver [holdoff_driver $net]
    set inst [$driver getInst]

    # A base driver keeps its size: a buffer beside it takes over the new loads
    if { [lsearch -exact $created $inst] < 0 } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] && [lsearch -exact $created [$iterm getInst]] >= 0 } {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      set location [lmap value [lrange [$driver getAvgXY] 1 2] { expr { double($value) / $dbu } }]
      set buffer [insert_buffer -buffer_cell $::env(QREC_ECO_BUFFER) -load_pins $loads \
        -location $location -buffer_name holdoff_buffer -net_name holdoff_buffer_net]
      set buffer [$block findInst [get_full_name $buffer]]
      lappend created $buffer
      dict lappend kinds logic $buffer
      lappend round_cells $buffer
      lappend electrical "[$buffer getName] ($::env(QREC_ECO_BUFFER)) after [$inst getName], for the new loads"
      continue
    }
    set master [[$inst getMaster] getName]
    set family [regsub {_[0-9]+$} $master {}]
    set drive [regsub {^.*_} $master {}]
    set stronger {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
      set other [get_name $cell]
      set strength [regsub {^.*_} $other {}]
      if { [string is integer -strict $strength] && $strength > $drive \
            && [lsearch -exact [env_var_or_empty DONT_USE_CELLS] $other] < 0 } {
        lappend stronger [list $strength $other]
      }
    }
    if { [llength $stronger] > 0 } {
      set cell [lindex [lsort -unique -integer -index 0 $stronger] 0 1]
      replace_cell [$inst getName] $cell
      lappend electrical "[$inst getName] $master to $cell"
      lappend round_cells $inst
      continue
    }
    set location [lmap value [lrange [$driver getAvgXY] 1 2] { expr { double($value) / $dbu } }]
    set buffer [insert_buffer -buffer_cell $::env(QREC_ECO_BUFFER) -net [get_nets [$net getName]] \
      -location $location -buffer_name holdoff_buffer -net_name holdoff_buffer_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend created $buffer
    dict lappend kinds logic $buffer
    lappend round_cells $buffer
    lappend electrical "[$buffer getName] ($::env(QREC_ECO_BUFFER)) after [$inst getName]"
  }
  if { [llength $round_cells] == 0 } {
    break
  }
  legalize $round_cells
}
puts "holdoff: [llength $electrical] repairs of slew and load"

# Keep the clock slew of the leaves that took new flops
# Sign-off holds clock pins to 150 ps at the typical corner, and an added
# load far out on a leaf slows every pin of it. Each new flop in turn stays
# on its leaf while the leaf's pins keep within the post-route clock trim's
# bound at the slow corner, on placement estimates. Otherwise it tries the
# other leaves in its reach in the order of choice above, and takes the first
# that keeps within the bound, or else the one with the lowest slew. Base
# leaf drivers keep their sizes.
proc leaf_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr { max($worst, $slew) }]
  }
  return $worst
}
set slew_bound $::env(QREC_BALANCE_MAX_SLEW)
set leaf_moves {}
estimate_parasitics -placement
foreach name $new_flops {
  set inst [$block findInst [holdoff_escape $name]]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set best $leaf
  set best_slew [leaf_slew $leaf]
  if { $best_slew <= $slew_bound } {
    continue
  }
  set first_slew $best_slew
  foreach other [leaves_in_order $leaf_choices($name) [$inst getLocation] $::env(QREC_CLOCK_MAX_FANOUT) \
      $leaf_reach $leaf_taken $leaf_arrival] {
    if { $other == $leaf } {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $other
    estimate_parasitics -placement
    set slew [leaf_slew $other]
    if { $slew < $best_slew } {
      set best $other
      set best_slew $slew
    }
    if { $slew <= $slew_bound } {
      break
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  if { $best != $leaf } {
    dict set leaf_taken [$best getName] 1
    lappend leaf_moves [format "%s from %s (%.3f ns) to %s (%.3f ns)" $name [$leaf getName] $first_slew \
      [$best getName] $best_slew]
  }
}
puts "holdoff: [llength $leaf_moves] new flops moved to other leaves for clock slew"

set leaf_rows {}
foreach name $new_flops {
  set leaf [[[$block findInst [holdoff_escape $name]] findITerm CLK] getNet]
  lappend leaf_rows [list $name [$leaf getName] [holdoff_loads $leaf]]
}

# Repair hold on the new and rewired paths at the fast corner
# Placement estimates stand in for the new wires. Each endpoint that misses
# the margin gets a delay cell ahead of it, in rounds.
estimate_parasitics -placement
set hold_pins {}
foreach inst [dict get $kinds flops] {
  foreach pin {D SCD RESET_B} {
    lappend hold_pins "[$inst getName]/$pin"
  }
}
foreach item $stitched {
  lappend hold_pins "[lindex $item 2]/SCD"
}
foreach endpoint $endpoints {
  lassign $endpoint name pin
  set twin [base_twin $name]
  if { $twin != "NULL" } {
    lappend hold_pins "[$twin getName]/$pin"
  }
}
set margin $::env(QREC_HOLDOFF_HOLD_MARGIN)
set hold_added {}
for { set round 1 } { $round <= 4 } { incr round } {
  set missing {}
  foreach pin $hold_pins {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast]
    if { [llength $paths] == 0 } {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if { $slack < $margin } {
      lappend missing [list $pin $slack]
    }
  }
  if { [llength $missing] == 0 } {
    break
  }
  set round_cells {}
  foreach item $missing {
    lassign $item pin slack
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set location [lmap value [lrange [$iterm getAvgXY] 1 2] { expr { double($value) / $dbu } }]
    set buffer [insert_buffer -buffer_cell $::env(QREC_CLOCK_DELAY_CELL) -load_pins [get_pins $pin] \
      -location $location -buffer_name holdoff_hold -net_name holdoff_hold_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend round_cells $buffer
    lappend created $buffer
    dict lappend kinds hold $buffer
    puts $report [format "hold round %d: %s at %.3f ns, %s added" $round $pin $slack [$buffer getName]]
  }
  legalize $round_cells
  estimate_parasitics -placement
}
puts "holdoff: [llength [dict get $kinds hold]] hold buffers added"

# Reroute every net whose pins changed
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend touched_names [[$iterm getNet] getName]
    }
  }
}
set touched {}
foreach name [lsort -unique $touched_names] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    lappend touched $net
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "holdoff: [llength $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_congestion.rpt

# Count the gcell edges left over their derated capacity. The router writes
# the report only while some are, and make removes an old one first.
set overflow 0
if { [file exists $::env(REPORTS_DIR)/8_congestion.rpt] } {
  set handle [open $::env(REPORTS_DIR)/8_congestion.rpt]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
}
puts "holdoff: $overflow gcell edges over their derated capacity after global routing"
puts $report "Gcell edges over their derated capacity: $overflow\n"
set route_args [list -output_drc $::env(REPORTS_DIR)/8_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Repair antennas as the detailed route stage does
set rounds 0
while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Fill the gaps again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/8_antennas.log]
set drc 0
if { [file exists $::env(REPORTS_DIR)/8_route_drc.rpt] } {
  set handle [open $::env(REPORTS_DIR)/8_route_drc.rpt]
  set drc [regexp -all {violation type} [read $handle]]
  close $handle
}

# Time the result on an extraction with the platform rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_holdoff.spef
read_spef $::env(RESULTS_DIR)/8_holdoff.spef
set slacks {}
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    lappend slacks [format "%.3f" $worst]
  }
}

# Count the change by kind
set moved {}
foreach name [array names base_place] {
  set inst [$block findInst [holdoff_escape $name]]
  if { $inst != "NULL" && [$inst getLocation] != $base_place($name) } {
    lappend moved $name
  }
}
set removed_ties [llength [lmap item $removed { expr { [string match sg13g2_tie* [lindex $item 1]] ? $item : [continue] } }]]
set flops [llength [dict get $kinds flops]]
set logic [expr { [llength [dict get $kinds logic]] + [llength [dict get $kinds ties]] }]
set hold [llength [dict get $kinds hold]]
set added [expr { $flops + $logic + $hold }]
set total [expr { $added + [llength $moved] }]

puts $report "\nNew flops and their clock leaves (loads after the change)"
foreach row $leaf_rows {
  puts $report [format "  %-56s %-44s %d" {*}$row]
}
puts $report "\nNew flops set beside a leaf of their clock, none within reach of their pins: [llength $leaf_pulls]"
foreach item $leaf_pulls {
  puts $report "  $item"
}
puts $report "\nNew flops moved to other leaves for clock slew: [llength $leaf_moves]"
foreach item $leaf_moves {
  puts $report "  $item"
}
puts $report "\nNew flops in the scan chains"
foreach row $stitched {
  puts $report [format "  %-56s chain %d, ahead of %s" {*}$row]
}
puts $report "\nRepairs of slew and load: [llength $electrical]"
foreach item $electrical {
  puts $report "  $item"
}
puts $report "\nNew gates sized up: [llength $resized]"
foreach item $resized {
  puts $report "  [lindex $item 0] [lindex $item 1] to [lindex $item 2]"
}
puts $report "\nBase pins rewired: [llength $rewired]"
foreach pin $rewired {
  puts $report "  $pin"
}
puts $report "\nCells removed: [llength $removed]"
foreach item $removed {
  puts $report "  [lindex $item 0] [lindex $item 1]"
}
puts $report "\nCells by kind"
puts $report [format "  %-28s %5d" "flops added" $flops]
puts $report [format "  %-28s %5d" "logic added" $logic]
puts $report [format "  %-28s %5d" "hold buffers added" $hold]
puts $report [format "  %-28s %5d" "ties removed" $removed_ties]
puts $report [format "  %-28s %5d" "other cells removed" [expr { [llength $removed] - $removed_ties }]]
puts $report [format "  %-28s %5d" "base cells moved" [llength $moved]]
puts $report [format "  %-28s %5d of %d" "added and moved" $total $::env(QREC_HOLDOFF_MAX_CELLS)]
puts $report "\nNets rerouted: [llength $touched]"
puts $report "Router violations: $drc"
puts $report "Antenna violations: $antennas"
puts $report "\nWorst slack (ns)  setup slow  hold slow  setup fast  hold fast"
puts $report [format "%-17s %11s %10s %11s %10s" "after" {*}$slacks]
close $report

set handle [open $::env(REPORTS_DIR)/8_holdoff.rpt]
puts [read $handle]
close $handle

# List the changes that the revision's frozen check must except
# The new flops join base clock leaves and the removed cells leave the base
# placement, so sign-off's except list names exactly these. The rewritten
# registers keep their places and are listed for the record.
set handle [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $handle "# Changes of the holdoff revision to the base layout, written by the ECO stage"
puts $handle "# kind name"
foreach key [lsort $rewritten] {
  puts $handle "rewritten $key"
}
foreach name [lsort $new_flops] {
  puts $handle "new_flop $name"
}
foreach name [lsort [lmap item $removed { holdoff_unescape [lindex $item 0] }]] {
  puts $handle "removed $name"
}
close $handle
puts "holdoff: [llength $rewritten] rewritten, [llength $new_flops] new flops and [llength $removed] removed cells\
  listed in $::env(REPORTS_DIR)/eco_changes.txt"

# Write the revision as the fill stage of its variant, or keep a failed one aside
set failing [llength [lmap value $slacks { expr { $value < 0 ? $value : [continue] } }]]
if { $total > $::env(QREC_HOLDOFF_MAX_CELLS) || $drc > 0 || $antennas > 0 || $failing > 0 } {
  write_db $::env(RESULTS_DIR)/8_holdoff_failed.odb
  utl::error FLW 988 "The holdoff change adds or moves $total cells (limit $::env(QREC_HOLDOFF_MAX_CELLS)),\
    and leaves $drc router violations, $antennas antenna violations and $failing negative worst slacks."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
