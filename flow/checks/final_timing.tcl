# Timing of the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the final layout at one corner, with its extracted parasitics
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set mode [regsub {^qrec_} [file rootname [file tail $::env(CHECK_SDC)]] {}]
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt w]
puts $report "Slack of the routed layout in $mode mode at the $corner corner (ns)\n"
puts $report [format "%-6s %9s %11s %9s" check worst total failing]

# Collect the worst and total negative slack of each check
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0]
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  puts $report [format "%-6s %9.3f %11.3f %9d" $check $worst $total [llength $failing]]
  puts [format "final timing: %s %s at %s: worst %.3f ns, %d failing" $mode $check $corner $worst \
    [llength $failing]]
}
close $report
