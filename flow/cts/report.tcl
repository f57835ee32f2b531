# Clock tree report

source $::env(FLOW_SCRIPTS)/cts/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set roles [qrec_macro_roles]
set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]

# Report the slack after repair
puts $report "Slack after the tree and its repair, on placement estimates (ns)\n"
puts $report [format "%-6s %-6s %9s %11s %9s" corner check worst total failing]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    set total 0.0
    set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    foreach path $failing {
      set total [expr { $total + [get_property $path slack] }]
    }
    puts $report [format "%-6s %-6s %9.3f %11.3f %9d" $corner $check $worst $total [llength $failing]]
  }
}

# Report each macro clock offset against its pin registers. Slow figures are
# late arrivals at the slow corner, fast ones early arrivals at the fast corner.
puts $report "\nMacro clock offsets (ns)\n"
puts $report [format "%-10s %-5s %5s %10s %10s %8s %10s %10s %8s" macro pin regs \
  slow_macro slow_regs offset fast_macro fast_regs offset]
foreach role [lsort -dictionary [dict keys $roles]] {
  set inst [dict get $roles $role]
  foreach pin {A_CLK B_CLK} {
    if { [$inst findITerm $pin] == "NULL" } {
      continue
    }
    set side [string index $pin 0]
    set registers [qrec_pin_registers $inst $side]
    set macro_pin [get_pins "[$inst getName]/$pin"]
    set slow_macro [get_property $macro_pin arrival_max_rise]
    set fast_macro [get_property $macro_pin arrival_min_rise]
    set slow_registers [qrec_mean_arrival $registers arrival_max_rise]
    set fast_registers [qrec_mean_arrival $registers arrival_min_rise]
    set slow_offset [expr { $slow_registers - $slow_macro }]
    puts $report [format "%-10s %-5s %5d %10.3f %10.3f %8.3f %10.3f %10.3f %8.3f" $role $pin \
      [llength $registers] $slow_macro $slow_registers $slow_offset $fast_macro $fast_registers \
      [expr { $fast_registers - $fast_macro }]]
  }
}

# Report hold slack on every SRAM input at each corner
set inputs {}
set macro_of [dict create]
foreach role [dict keys $roles] {
  set inst [dict get $roles $role]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![string match *CLK $pin]
         && [qrec_driving_register $iterm] != "" } {
      set name "[$inst getName]/$pin"
      lappend inputs [get_pins $name]
      dict set macro_of [get_full_name [get_pins $name]] $role
    }
  }
}
puts $report "\nHold slack on SRAM inputs driven by registers (ns)\n"
puts $report [format "%-10s %6s %10s %8s %10s %8s" macro pins slow_worst slow_neg fast_worst fast_neg]
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -to $inputs -corner $corner \
    -group_path_count [llength $inputs] -endpoint_path_count 1]
  foreach path $paths {
    set key [dict get $macro_of [get_full_name [$path pin]]],$corner
    set slack [get_property $path slack]
    if { ![info exists hold_worst($key)] || $slack < $hold_worst($key) } {
      set hold_worst($key) $slack
    }
    incr hold_timed($key)
    incr hold_negative($key) [expr { $slack < 0 }]
  }
}
foreach role [lsort -dictionary [dict keys $roles]] {
  if { ![info exists hold_timed($role,slow)] } {
    continue
  }
  set line [format "%-10s %6d" $role $hold_timed($role,slow)]
  foreach corner {slow fast} {
    append line [format " %10.3f %8d" $hold_worst($role,$corner) $hold_negative($role,$corner)]
  }
  puts $report $line
}

# Find the leaves: clock nets that drive registers
set leaves {}
set largest_leaf 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [qrec_net_driver $net]
  if { $driver == "NULL" || ![qrec_is_buffer [$driver getInst]] } {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [qrec_is_register [$iterm getInst]] } {
      incr sinks
    }
  }
  if { $sinks > 0 } {
    lappend leaves [list $net [$driver getInst] $sinks [qrec_net_loads $net]]
    set largest_leaf [expr { max($largest_leaf, $sinks) }]
  }
}

# Report the free slots of the leaves whose driver stands in the channel in
# front of each baseline macro, within the macro's width
set leaf_size $::env(QREC_CLOCK_LEAF_SINKS)
set limit $::env(QREC_CLOCK_MAX_FANOUT)
set reach [expr { round($::env(QREC_FINGER_CHANNEL) * $dbu) }]
puts $report "\nFree leaf slots in front of the baseline macros\n"
puts $report "Leaves hold at most $leaf_size sinks, and the largest holds $largest_leaf."
puts $report [format "\n%-10s %7s %6s %14s %14s" macro leaves sinks "below $leaf_size" "below $limit"]
foreach role {baseline0 baseline1 baseline2 baseline3} {
  set box [[dict get $roles $role] getBBox]
  set orient [[dict get $roles $role] getOrient]
  if { $orient == "MX" } {
    set y1 [$box yMax]
    set y2 [expr { [$box yMax] + $reach }]
  } else {
    set y1 [expr { [$box yMin] - $reach }]
    set y2 [$box yMin]
  }
  set count 0
  set sinks 0
  set free 0
  set free_limit 0
  foreach leaf $leaves {
    lassign $leaf net driver sink_count loads
    lassign [$driver getLocation] x y
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= $y1 && $y <= $y2 } {
      incr count
      incr sinks $sink_count
      incr free [expr { max(0, $leaf_size - $sink_count) }]
      incr free_limit [expr { $limit - $loads }]
    }
  }
  puts $report [format "%-10s %7d %6d %14d %14d" $role $count $sinks $free $free_limit]
}

# Find the gate or port above a leaf, through buffers
proc qrec_leaf_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [qrec_net_driver $net]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return "?"
    }
    set inst [$driver getInst]
    if { [qrec_is_clock_gate $inst] } {
      return [$inst getName]
    }
    if { ![qrec_is_buffer $inst] } {
      return "?"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "?"
}

# Report the free loads of the leaves below every clock gate and port. The
# holdoff revision's flops join the baseline pin and capture gates of each
# bank, the context stage gates of cycles 8 to 15, and the free-running
# clk_core leaves beside the write stage.
set free_below [dict create]
foreach leaf $leaves {
  lassign $leaf net driver sink_count loads
  set root [qrec_leaf_root $net]
  if { ![dict exists $free_below $root] } {
    dict set free_below $root {0 0 0 0}
  }
  lassign [dict get $free_below $root] count sinks free open
  dict set free_below $root [list [incr count] [incr sinks $sink_count] \
    [incr free [expr { $limit - $loads }]] [incr open [expr { $loads < $limit }]]]
}
puts $report "\nFree loads below each clock gate and port\n"
puts $report [format "%-56s %7s %6s %6s %12s" root leaves sinks free "leaves free"]
foreach root [lsort -dictionary [dict keys $free_below]] {
  lassign [dict get $free_below $root] count sinks free open
  puts $report [format "%-56s %7d %6d %6d %12d" $root $count $sinks $free $open]
}

# Report the free-running leaves within the holdoff reach of the write
# stage's own free-running registers
set write_stage {}
foreach inst [$block getInsts] {
  foreach pattern $::env(QREC_WRITE_STAGE_REGISTERS) {
    if { [string match $pattern [$inst getName]] && [qrec_is_register $inst] } {
      lappend write_stage $inst
      break
    }
  }
}
if { [llength $write_stage] == 0 } {
  utl::error FLW 986 "No register matches QREC_WRITE_STAGE_REGISTERS ($::env(QREC_WRITE_STAGE_REGISTERS))."
}
set sum_x 0
set sum_y 0
foreach inst $write_stage {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr { $sum_x / [llength $write_stage] }]
set centre_y [expr { $sum_y / [llength $write_stage] }]
set holdoff_reach [expr { round($::env(QREC_HOLDOFF_SLOT_REACH) * $dbu) }]
set count 0
set free 0
set nearest ""
foreach leaf $leaves {
  lassign $leaf net driver sink_count loads
  lassign [$driver getLocation] x y
  if { [qrec_leaf_root $net] != "clk_core" || $loads >= $limit } {
    continue
  }
  set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
  if { $nearest == "" || $distance < $nearest } {
    set nearest $distance
  }
  if { $distance <= $holdoff_reach } {
    incr count
    incr free [expr { $limit - $loads }]
  }
}
puts $report "\nFree-running clk_core leaves within $::env(QREC_HOLDOFF_SLOT_REACH) um of the write stage\
  ([llength $write_stage] registers): $count leaves, $free free loads, the nearest at\
  [format %.1f [expr { $nearest / double($dbu) }]] um"
if { $free == 0 } {
  utl::warn FLW 987 "No free clk_core load within reach of the write stage."
}
close $report

set handle [open $::env(REPORTS_DIR)/4_cts_clock.rpt]
puts [read $handle]
close $handle
