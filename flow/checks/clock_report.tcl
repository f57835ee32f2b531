# Clock skew and insertion delay

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the final layout at one corner, with its extracted parasitics
set corner $::env(CORNERS)
set design [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb" }]
set parasitics [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef" }]
puts "clock report: $design at the $corner corner"
read_db $design
if { ![file exists $parasitics] } {
  puts "check clock_skew_$corner: FAIL no parasitics at $parasitics"
  exit 1
}
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set limit $::env(QREC_CLOCK_SKEW_LIMIT)
set report [open $::env(REPORTS_DIR)/6_clock_$corner.rpt w]
puts $report "Clock insertion delay and skew at the $corner corner (ns)"
puts $report "Registers only: macros and clock gates are listed apart. Late arrivals, except early_spread.\n"
puts $report [format "%-9s %6s %8s %8s %8s %8s %12s %10s" clock sinks first mean last skew early_spread max_slew]
set failures 0

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  # Split the clock pins into registers and macros
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if { $clock ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if { [llength $registers] == 0 } {
    puts "check clock_skew_${clock}_$corner: FAIL no register on $clock"
    incr failures
    continue
  }

  # Measure the late and early arrivals and the slew at each register
  set late {}
  set early {}
  set slew 0.0
  foreach pin $registers {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
  }
  set first [tcl::mathfunc::min {*}$late]
  set last [tcl::mathfunc::max {*}$late]
  set mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  set skew [expr { $last - $first }]
  set spread [expr { $last - [tcl::mathfunc::min {*}$early] }]
  puts $report [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f %12.3f %10.3f" $clock [llength $registers] \
    $first $mean $last $skew $spread $slew]
  puts [format "clock report: %s at %s: %d registers, insertion %.3f to %.3f ns, skew %.3f ns" \
    $clock $corner [llength $registers] $first $last $skew]

  foreach pin $macros {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "  macro %-60s %8.3f %8.3f ahead of the mean" [get_full_name $pin] $arrival \
      [expr { $mean - $arrival }]]
  }

  # Hold clk_core to the skew target at the slow corner
  if { $clock == "clk_core" && $corner == "slow" } {
    if { $skew <= $limit } {
      puts "check clock_skew_clk_core_slow: PASS skew $skew ns within $limit ns"
    } else {
      puts "check clock_skew_clk_core_slow: FAIL skew $skew ns over $limit ns"
      incr failures
    }
  }
}
close $report

if { $failures > 0 } {
  exit 1
}
