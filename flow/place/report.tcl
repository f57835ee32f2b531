# Timing after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report "Worst setup slack at the slow corner after placement (ns)\n"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock -corner slow] 0]
  if { $path == "" } {
    puts $report [format "%-10s no constrained path" $clock]
  } else {
    puts $report [format "%-10s %8.3f" $clock [get_property $path slack]]
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow -format end \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow \
  -fields {slew cap fanout} >> $::env(REPORTS_DIR)/3_place_timing.rpt
