# Clock tree queries

source $::env(FLOW_SCRIPTS)/floorplan/comb.tcl

proc qrec_is_register { inst } {
  return [expr { ![[$inst getMaster] isBlock] && [$inst findITerm CLK] != "NULL"
                 && [$inst findITerm Q] != "NULL" }]
}

proc qrec_is_clock_gate { inst } {
  return [expr { [$inst findITerm GCLK] != "NULL" }]
}

proc qrec_is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc qrec_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc qrec_net_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Return the register behind a pin, through buffers only, or an empty string
proc qrec_driving_register { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver [qrec_net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [qrec_is_register $inst] } {
      return $inst
    }
    if { ![qrec_is_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Return the registers whose data pin a net reaches, through buffers only
proc qrec_capturing_registers { net } {
  set found {}
  if { $net == "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [qrec_is_register $inst] && [[$iterm getMTerm] getName] == "D" } {
      lappend found $inst
    } elseif { [qrec_is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[qrec_capturing_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Return the pin registers of one port (A or B) of a macro: those that drive its
# inputs and those that capture its outputs
proc qrec_pin_registers { macro side } {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match ${side}_* $pin] || [string match *CLK $pin] || [string match *BIST* $pin] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach inst [qrec_capturing_registers [$iterm getNet]] {
        dict set found [$inst getName] $inst
      }
    } elseif { [$iterm getNet] != "NULL" } {
      set inst [qrec_driving_register $iterm]
      if { $inst != "" } {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

# Return the mean of a timing property over the clock pins of registers
proc qrec_mean_arrival { registers property } {
  set sum 0.0
  foreach inst $registers {
    set sum [expr { $sum + [get_property [get_pins "[$inst getName]/CLK"] $property] }]
  }
  return [expr { $sum / [llength $registers] }]
}

# Return the clock net that reaches most of the registers
proc qrec_common_leaf { registers } {
  set counts [dict create]
  foreach inst $registers {
    dict incr counts [[[$inst findITerm CLK] getNet] getName]
  }
  set best ""
  dict for {name count} $counts {
    if { $best == "" || $count > [dict get $counts $best] } {
      set best $name
    }
  }
  return [[ord::get_db_block] findNet $best]
}

# Return {net x y} for each net above a leaf, nearest first, where x y is the
# driver's place. Nets below a clock gate are left out.
proc qrec_tree_points { leaf } {
  set points {}
  set net [qrec_parent_net $leaf]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [qrec_net_driver $net]
    if { $driver == "NULL" } {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      lappend points [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]]
      break
    }
    set inst [$driver getInst]
    if { [qrec_is_clock_gate $inst] } {
      set points {}
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    lappend points [list $net {*}[$inst getLocation]]
    set net [qrec_parent_net $net]
  }
  return $points
}

# Return the net that feeds the driver of a clock net, or NULL at a port
proc qrec_parent_net { net } {
  set driver [qrec_net_driver $net]
  if { $driver == "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}
