# Timing gate before detailed routing

# Repair hold in shift mode on global-route parasitics, since the stock repair
# sees only the functional constraints, which hold scan_en low and so never
# time the shift paths. Then go back to the functional constraints.
set ::clock_tree_built 1
global_route -start_incremental
read_sdc $::env(QREC_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
read_sdc $::env(QREC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set limit $::env(QREC_ROUTE_SLACK_LIMIT)
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
puts $report "Worst slack after global routing and repair (ns)\n"
puts $report [format "%-6s %-6s %9s %11s %9s" corner check worst total failing]

# Collect the worst slack of each check at each corner
set failed {}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst == "" } {
      utl::error FLW 962 "No $check path found at the $corner corner."
    }
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
      set total [expr { $total + [get_property $path slack] }]
    }
    puts $report [format "%-6s %-6s %9.3f %11.3f %9d" $corner $check $worst $total [llength $paths]]
    if { $worst < -$limit } {
      lappend failed "$check at $corner ($worst ns)"
    }
  }
}

# Route again the nets through each gcell edge that the routes after repair
# left over its derated capacity. An incremental route keeps the markers of
# the routes before it for the nets that it leaves alone, so the old markers
# go first, and each net is made to route again by taking off one of its
# loads and putting it back.
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set block [ord::get_db_block]
proc qrec_congested_nets { file } {
  set nets {}
  if { ![file exists $file] } {
    return $nets
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [string match net:* $source] } {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}
for { set round 1 } { $round <= $::env(QREC_CONGESTION_ROUNDS) } { incr round } {
  set names [qrec_congested_nets $congestion]
  if { [llength $names] == 0 } {
    break
  }
  puts "post global route: round $round, routing again [llength $names] nets through gcell edges over capacity"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 988 "The congestion report names net $name, which the design lacks."
    }
    # A clock tap is dont_touch, so it is released for the moment
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
        break
      }
    }
  }
  set category [$block findMarkerCategory "Global route"]
  if { $category != "NULL" } {
    odb::dbMarkerCategory_destroy $category
  }
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
}
if { $round > 1 } {
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

# Count the gcell edges left over their derated capacity. No report means
# that the last route left none, since the pre-route hook removed the old ones.
set overflow 0
if { [file exists $congestion] } {
  set handle [open $congestion]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
}
puts $report "\nGcell edges over their derated capacity: $overflow"
close $report

set handle [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt]
puts [read $handle]
close $handle

# Stop before detailed routing if timing is still far off
if { [llength $failed] > 0 } {
  utl::error FLW 961 "Timing is more than $limit ns off after global routing: [join $failed {, }]."
}
