# Scan chain stitching

set block [ord::get_db_block]

# Return the driving output pin of a net, or NULL
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [$inst findITerm A]
    }
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Return 1 if a flop is the first stage of a synchronizer: its data input is
# constant, as in a reset synchronizer, or reached from a flop of another clock
proc captures_crossing { inst clock clocks } {
  set data [[$inst findITerm D] getNet]
  if { $data == "NULL" } {
    return 1
  }
  set driver [net_driver $data]
  if { $driver != "NULL" && [llength [lmap pin [[$driver getInst] getITerms] {
        if { [$pin isInputSignal] } { set pin } else { continue } }]] == 0 } {
    return 1
  }
  set seen [dict create]
  set queue [list $data]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set source [$driver getInst]
    if { [dict exists $clocks [$source getName]] } {
      if { [dict get $clocks [$source getName]] != $clock } {
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

# Order flops from south to north, in bands of one row pair that alternate in x
proc south_to_north { flops } {
  set band [expr { 2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] }]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Spare modules join the chains
if { [info exists ::env(QREC_SPARE_MODULE)] } {
  source $::env(FLOW_SCRIPTS)/place/spares.tcl
}

# Find the scan flops and their clocks
set clocks [dict create]
set by_clock [dict create clk_core {} clk_link {}]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" || [$inst findITerm SCE] == "NULL" } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $by_clock $clock] } {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$clock', not clk_core or clk_link."
  }
  dict set clocks [$inst getName] $clock
  dict lappend by_clock $clock $inst
}

# Split the core flops into strips by x, one chain each
set core_flops [lmap item [lsort -integer -index 0 [lmap inst [dict get $by_clock clk_core] {
  list [lindex [$inst getLocation] 0] $inst
}]] { lindex $item 1 }]
set core_chains $::env(QREC_CORE_CHAINS)
set chains {}
set total [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $total / $core_chains }]
  set last [expr { ($chain + 1) * $total / $core_chains - 1 }]
  lappend chains [list clk_core [south_to_north [lrange $core_flops $first $last]]]
}
lappend chains [list clk_link [south_to_north [dict get $by_clock clk_link]]]

# Stitch each chain from scan_in[k] to scan_out[k]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "# chain clock position flop"
set chain 0
foreach entry $chains {
  lassign $entry clock flops

  # Keep a synchronizer's first stage away from the end of the chain
  set end [expr { [llength $flops] - 1 }]
  while { $end > 0 && [captures_crossing [lindex $flops $end] $clock $clocks] } {
    incr end -1
  }
  if { $end < [llength $flops] - 1 } {
    set tail [lindex $flops $end]
    set flops [linsert [lreplace $flops $end $end] end $tail]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $report "$chain $clock $position [$inst getName]"
    incr position
  }

  # Move the scan output port from its tie cell to the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out connect $previous
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach pin [$tie getITerms] {
        if { [$pin getNet] != "NULL" && [lsearch {POWER GROUND} [[$pin getMTerm] getSigType]] < 0 } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old_net
  }

  puts [format "Scan chain %d on %s: %d flops, %s to %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report
