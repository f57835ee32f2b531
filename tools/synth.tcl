# qrec synthesis

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [setting SYNTH_DIR build/synth]
set netlist [setting SYNTH_MAPPED $out_dir/qrec_mapped.v]
set sdc_file [setting SYNTH_SDC flow/constraints/qrec_func.sdc]
set blackboxes [setting SYNTH_BLACKBOXES]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
file mkdir $out_dir
puts "synthesis: [llength [setting RTL_FILES]] sources into $netlist"

# Read the slow corner, cells first so that they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers, so that wires are estimated from them and not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Leave scan flops, clock gates and delay cells to the flow
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count [setting THREADS 4]

# Read the design
set rtl_options [list -top qrec]
if {[setting REORDER_DEPTH] ne ""} {
  lappend rtl_options -parameter REORDER_DEPTH=[setting REORDER_DEPTH]
}
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options [setting RTL_FILES]

# Keep every register of the text under its own name and polarity, because the sign-off
# comparison with the RTL pairs registers by name and cannot follow merged or inverted ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the unit borders, so that cells can be counted by unit
set units {qrec_front qrec_pipeline qrec_hit_path}
foreach unit $units {
  if {$unit ni $blackboxes} {
    set_keep_hierarchy $unit
  }
}

# Read the functional constraints, which source the sign-off port helper
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
set stages $out_dir/stages
file delete -force $stages
synthesize -stages $stages

# Write the netlist and the reports
write_netlist -flat -paths $netlist
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 500 -format end > $out_dir/endpoints.txt

# Count cells by unit as sign-off does, without buffers and ties
set units {u_front u_pipeline u_hit_path top}
set kinds {logic_cells flops clock_gates buffers ties macros area}
foreach unit [concat $units total] {
  foreach kind $kinds {
    set count($unit,$kind) 0
  }
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name || $unit ni $units} {
    set unit top
  }
  set kinds_of_cell logic_cells
  if {[get_property $cell is_macro]} {
    set kinds_of_cell macros
  } elseif {[get_property $cell is_buffer] || [string match sg13g2_dlygate* $master]} {
    set kinds_of_cell buffers
  } elseif {[string match sg13g2_tie* $master]} {
    set kinds_of_cell ties
  } elseif {[string match sg13g2_*df* $master]} {
    lappend kinds_of_cell flops
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend kinds_of_cell clock_gates
  }
  foreach where [list $unit total] {
    foreach kind $kinds_of_cell {
      incr count($where,$kind)
    }
    if {[lindex $kinds_of_cell 0] ni {macros buffers}} {
      set count($where,area) [expr {$count($where,area) + [get_property $cell area]}]
    }
  }
}

# Write the count, with the area of standard cells once the buffers are removed
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-11s %11s %6s %11s %7s %4s %6s %9s" unit {*}$kinds]
foreach unit [concat $units total] {
  puts $report [format "%-11s %11d %6d %11d %7d %4d %6d %9.0f" $unit {*}[lmap kind $kinds { set count($unit,$kind) }]]
}
close $report
puts [format "synthesis: %d logic cells, %d flops, %.0f um2 of cells" $count(total,logic_cells) $count(total,flops) $count(total,area)]
puts [format "synthesis: worst slack %.3f ns by ideal clocks, reports in %s" [worst_slack] $out_dir]
