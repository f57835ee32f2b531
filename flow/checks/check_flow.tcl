# Flow checks after placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb" }]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict { name ok detail } {
  upvar failures failures
  if { $ok } {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr failures
  }
}

# Read the constraints and count the warnings, such as a name that matches nothing
set sdc [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE) }]
puts "check constraints: reading $sdc"
set read_failed [catch { with_output_to_variable sdc_messages { read_sdc $sdc } } message]
if { $read_failed } {
  verdict sdc_read 0 "read_sdc stopped: $message"
} else {
  set warnings [regexp -all -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_messages]
  verdict sdc_read [expr { $warnings == 0 }] "$warnings warnings"
  if { $warnings > 0 } {
    puts $sdc_messages
  }
}

# Look for unconstrained endpoints and other gaps in the constraints
estimate_parasitics -placement
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_warnings [regexp -all -line {^Warning: .*$} $setup_messages]
verdict check_setup [expr { $setup_warnings == 0 }] "$setup_warnings warnings"
if { $setup_warnings > 0 } {
  puts $setup_messages
}

# Report ports without a delay. An asynchronous input is bounded by
# set_max_delay alone, so these do not fail here and sign-off judges the budgets.
with_output_to_variable port_messages { check_setup -verbose -no_input_delay -no_output_delay }
if { [string trim $port_messages] != "" } {
  puts "note: ports without a delay\n$port_messages"
}

# Legal placement
set placement_failed [catch { with_output_to_variable placement_messages { check_placement -verbose } } message]
set placement_faults [regexp -all -line {violation|Violation|overlap|Overlap} $placement_messages]
verdict check_placement [expr { !$placement_failed && $placement_faults == 0 }] \
  [expr { $placement_failed ? $message : "$placement_faults faults" }]
if { $placement_faults > 0 } {
  puts $placement_messages
}

# Macros inside the core, on both grids, apart from each other
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend macro_faults "[$inst getName] leaves the core"
  }
  if { $x % $grid || $y % $grid } {
    lappend macro_faults "[$inst getName] is off the manufacturing grid"
  }
  if { ($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight] } {
    lappend macro_faults "[$inst getName] is off the placement grid"
  }
  if { [lsearch {R0 MX} [$inst getOrient]] < 0 } {
    lappend macro_faults "[$inst getName] has orientation [$inst getOrient]"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr { [llength $macros] == 14 && [llength $macro_faults] == 0 }] \
  "[llength $macros] macros, [llength $macro_faults] faults"
foreach fault $macro_faults {
  puts "  $fault"
}

# Every supply pin on a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
verdict supply_pins [expr { $open_pins == 0 }] "$open_pins supply pins on no net"

# Each supply net joined as one grid
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set grid_failed [catch { check_power_grid -net $name -error_file $::env(REPORTS_DIR)/3_grid_$name.rpt } message]
  verdict grid_$name [expr { !$grid_failed }] [expr { $grid_failed ? $message : "joined" }]
}

if { $failures > 0 } {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
