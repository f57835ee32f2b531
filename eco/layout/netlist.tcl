# Netlist reading and signal matching for the holdoff change

# Read a flat structural netlist into ::holdoff_cells (name -> master) and
# ::holdoff_pins (name -> dict of pin to net). Bus pins given as a
# concatenation are split into bits, the first net being the highest bit.
proc holdoff_read_netlist { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  array unset ::holdoff_cells
  array unset ::holdoff_pins
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if { [regexp {^(module|input|output|inout|wire|assign|endmodule)\M} $statement] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body] } {
      continue
    }
    set name [holdoff_plain $name]
    set pins [dict create]
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
      if { [string index $value 0] == "\{" } {
        set bits [lmap bit [split [string range $value 1 end-1] ","] { holdoff_plain $bit }]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          dict set pins "$pin\[$index\]" $bit
        }
      } elseif { $value != "" } {
        dict set pins $pin [holdoff_plain $value]
      }
    }
    set ::holdoff_cells($name) $master
    set ::holdoff_pins($name) $pins
  }
  return [array size ::holdoff_cells]
}

# Drop the escape and the spaces of a Verilog name
proc holdoff_plain { name } {
  set name [string trim $name]
  if { [string index $name 0] == "\\" } {
    set name [string range $name 1 end]
  }
  return $name
}

# Names in the database escape the brackets of hierarchical names
proc holdoff_unescape { name } {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

proc holdoff_escape { name } {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Register name without the suffix that synthesis gives its flop cells
proc holdoff_register_key { name } {
  return [regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {}]
}

# Kind of a master: flop, gate (clock gate), macro, tie_hi, tie_lo, buffer,
# fill or logic
proc holdoff_kind { master_name } {
  if { [info exists ::holdoff_kind_of($master_name)] } {
    return $::holdoff_kind_of($master_name)
  }
  set ::holdoff_kind_of($master_name) [holdoff_find_kind $master_name]
  return $::holdoff_kind_of($master_name)
}

proc holdoff_find_kind { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 980 "Master $master_name of the patched netlist is not in the libraries."
  }
  if { [$master isBlock] } {
    return macro
  }
  if { [$master findMTerm GCLK] != "NULL" } {
    return gate
  }
  if { [$master findMTerm CLK] != "NULL" } {
    return flop
  }
  switch -glob -- $master_name {
    sg13g2_tiehi {
      return tie_hi
    }
    sg13g2_tielo {
      return tie_lo
    }
    sg13g2_buf_* -
    sg13g2_dlygate* {
      return buffer
    }
    sg13g2_inv_* {
      return inverter
    }
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "OUTPUT" && [$mterm getSigType] == "SIGNAL" } {
      incr outputs
    }
  }
  if { $outputs == 0 } {
    return fill
  }
  return logic
}

# Output pins of a master
proc holdoff_outputs { master_name } {
  set names {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if { [$mterm getIoType] == "OUTPUT" && [$mterm getSigType] == "SIGNAL" } {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Signal of a base net: the source that it carries once buffers are passed,
# as reg:NAME/PIN, inst:NAME/PIN, port:NAME, tie_hi or tie_lo
proc holdoff_base_signal { net } {
  if { [info exists ::holdoff_signal($net)] } {
    return $::holdoff_signal($net)
  }
  set signal ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set signal "port:[$bterm getName]"
    }
  }
  if { $signal == "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [holdoff_kind $master]
      switch $kind {
        buffer {
          set input [[$inst findITerm A] getNet]
          set signal [expr { $input == "NULL" ? "open" : [holdoff_base_signal $input] }]
        }
        inverter {
          set input [[$inst findITerm A] getNet]
          set signal [expr { $input == "NULL" ? "open" : [holdoff_invert [holdoff_base_signal $input]] }]
        }
        tie_hi -
        tie_lo {
          set signal $kind
        }
        flop {
          set signal "reg:[holdoff_register_key [holdoff_unescape [$inst getName]]]/[[$iterm getMTerm] getName]"
        }
        default {
          set signal "inst:[holdoff_unescape [$inst getName]]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if { $signal == "" } {
    set signal "open"
  }
  set ::holdoff_signal($net) $signal
  return $signal
}

# Complement of a signal
proc holdoff_invert { signal } {
  if { [string index $signal 0] == "!" } {
    return [string range $signal 1 end]
  }
  if { $signal == "tie_hi" } {
    return tie_lo
  }
  if { $signal == "tie_lo" } {
    return tie_hi
  }
  return "!$signal"
}

# Number of loads on a net
proc holdoff_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

# Location of a net's driver, or of its first pin, in DBU
proc holdoff_net_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  return {0 0}
}

# Nearest net of a list with fewer loads than the limit, or NULL
proc holdoff_nearest { nets xy limit } {
  set best NULL
  set best_distance ""
  foreach net $nets {
    if { [holdoff_loads $net] >= $limit } {
      continue
    }
    lassign [holdoff_net_xy $net] x y
    set distance [expr { abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1]) }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Liberty function of an output pin as a Tcl expression over ::holdoff_value(PIN)
proc holdoff_function { master pin } {
  set key $master/$pin
  if { ![info exists ::holdoff_function_of($key)] } {
    set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    set text [regsub -all {\s+} [string trim $text] " "]
    set text [regsub -all {([A-Za-z0-9_\)]) (?=[A-Za-z!\(])} $text {\1*}]
    set text [string map {* & + | ! ~} $text]
    set text [regsub -all {([A-Za-z][A-Za-z0-9_]*)} $text {$::holdoff_value(\1)}]
    set ::holdoff_function_of($key) $text
  }
  return $::holdoff_function_of($key)
}

# Truth table of a cell output, given its inputs' tables as a dict
proc holdoff_evaluate { master pin inputs mask } {
  array unset ::holdoff_value
  dict for {name value} $inputs {
    set ::holdoff_value($name) $value
  }
  return [expr "([holdoff_function $master $pin]) & $mask"]
}

# Truth table of leaf k of n
proc holdoff_leaf_table { k n } {
  set value 0
  for { set row 0 } { $row < (1 << $n) } { incr row } {
    if { ($row >> $k) & 1 } {
      set value [expr { $value | (1 << $row) }]
    }
  }
  return $value
}

# Driving pin of a net, or NULL
proc holdoff_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
