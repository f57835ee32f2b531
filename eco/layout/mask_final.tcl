# Final database of the pixel mask revision

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the spliced layout
set source $::env(QREC_MASK_SOURCE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/8_mask_spliced.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the supply pins that the base kept out of its special wiring the same kind
# DEF makes every pin of a special net special, so that the final DEF would
# otherwise list fewer supply connections among the nets than the base's.
# They are joined again in the base's order, which the DEF keeps.
set handle [open $results/8_mask_supply_pins.txt]
set supply_pins 0
foreach line [split [read $handle] "\n"] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign $line net_name inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if { [[$iterm getNet] getName] != $net_name } {
    utl::error FLW 1020 "Supply pin $inst_name/$pin is not on $net_name."
  }
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  $iterm clearSpecial
  incr supply_pins
}
close $handle

# Compare every cell with the base
set base_cells [dict create]
set handle [open $results/8_mask_base_cells.txt]
foreach line [split [read $handle] "\n"] {
  if { $line != "" && [string index $line 0] != "#" } {
    dict set base_cells [lindex $line 0] [lrange $line 1 end]
  }
}
close $handle
set changes [dict create added {} removed {} resized {} moved {}]
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if { ![dict exists $base_cells $name] } {
    dict lappend changes added $name
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if { [[$inst getMaster] getName] != $master } {
    dict lappend changes resized $name
  }
  if { [$inst getLocation] != [list $x $y] || [$inst getOrient] != $orient } {
    dict lappend changes moved $name
  }
}
dict for {name -} $base_cells {
  if { ![dict exists $seen $name] } {
    dict lappend changes removed $name
  }
}
puts "mask final: [dict size $base_cells] base cells compared, [join [lmap {kind names} $changes { list $kind [llength $names] }] {, }]"
set changed_cells [tcl::mathop::+ {*}[lmap {kind names} $changes { llength $names }]]
if { $changed_cells > 0 } {
  utl::error FLW 1023 "The mask revision adds, removes, resizes or moves $changed_cells cells of the base:\
    [join [lrange [concat {*}[dict values $changes]] 0 9] { }]."
}

# Time the result on an extraction with the platform rules
read_sdc $source/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_mask.spef
read_spef $results/8_mask.spef

# Slack of the changed paths, and the worst of the whole layout
set endpoints {}
set handle [open $results/8_mask_cut.txt]
foreach line [split [read $handle] "\n"] {
  if { [lindex $line 1] == "output" } {
    lappend endpoints [lrange $line 2 3]
  }
}
close $handle
proc worst_slack { paths } {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst == "" ? "none" : [format "%.3f" $worst] }]
}
set rows {}
set failing 0
foreach endpoint $endpoints {
  lassign $endpoint inst_name pin
  if { $inst_name == "PIN" } {
    set object [get_ports $pin]
    set label $pin
  } else {
    set object [get_pins $inst_name/$pin]
    set label "$inst_name/$pin"
  }
  set row [list $label]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set slack [worst_slack [find_timing_paths -to $object -path_delay $delay -corner $corner]]
      set margin [expr { $delay == "max" ? $::env(QREC_MASK_SETUP_MARGIN) : $::env(QREC_MASK_HOLD_MARGIN) }]
      if { $slack != "none" && $slack < $margin } {
        incr failing
      }
      lappend row $slack
    }
  }
  lappend rows $row
}
set worst {}
foreach corner {slow fast} {
  foreach delay {max min} {
    lappend worst [worst_slack [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]]
  }
}

# Check the antennas of the final wiring
set antennas [check_antennas -report_file $reports/8_mask_antennas_final.log]

# Routing figures of the scratch session
set route [dict create]
set handle [open $reports/8_mask_route.rpt]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^([^:]+): (\d+)} $line -> key count] } {
    dict set route $key $count
  }
}
close $handle
foreach key {{Nets left unrouted} {Router violations}} {
  if { ![dict exists $route $key] } {
    utl::error FLW 1021 "The routing report lacks '$key'."
  }
}

# List the rerouted nets as the final DEF names them
file copy -force $results/8_mask_nets.txt $results/mask_nets.txt
set handle [open $results/mask_nets.txt]
set net_count [llength [split [string trim [read $handle]] "\n"]]
close $handle

# Write the report
set report [open $reports/8_mask.rpt w]
puts $report "Pixel mask, metal-only, on $source/6_final.odb\n"
foreach file [list $reports/8_mask_cut.rpt $reports/8_mask_edit.rpt] {
  set handle [open $file]
  puts $report [string trim [read $handle]]
  close $handle
  puts $report ""
}
puts $report "Slack of the changed paths by extraction (ns)"
puts $report [format "  %-64s %10s %9s %10s %9s" endpoint "setup slow" "hold slow" "setup fast" "hold fast"]
foreach row $rows {
  puts $report [format "  %-64s %10s %9s %10s %9s" {*}$row]
}
puts $report [format "  %-64s %10s %9s %10s %9s" "worst of the layout" {*}$worst]
puts $report "\nNets rerouted: $net_count (mask_nets.txt)"
puts $report "Nets left unrouted: [dict get $route {Nets left unrouted}]"
puts $report "Router violations: [dict get $route {Router violations}]"
puts $report "Antenna violations: $antennas"
puts $report "Supply pins restored to the base's kind: $supply_pins"
puts $report "\nCells against the base ([dict size $base_cells])"
dict for {kind names} $changes {
  puts $report [format "  %-8s %5d  %s" $kind [llength $names] [join [lrange $names 0 19] { }]]
}
close $report
set handle [open $reports/8_mask.rpt]
puts [read $handle]
close $handle

# Write the revision as the fill stage of its variant, or keep a failed one aside
set unrouted [dict get $route {Nets left unrouted}]
set drc [dict get $route {Router violations}]
if { $changed_cells > 0 || $unrouted > 0 || $drc > 0 || $antennas > 0 || $failing > 0 } {
  write_db $results/8_mask_failed.odb
  utl::error FLW 1022 "The mask revision changes $changed_cells cells, leaves $unrouted nets unrouted, $drc router\
    violations and $antennas antenna violations, and $failing changed paths below their margins."
}
write_db $results/6_1_fill.odb
file copy -force $source/6_final.sdc $results/6_1_fill.sdc
file copy -force $source/6_final.sdc $results/6_final.sdc
