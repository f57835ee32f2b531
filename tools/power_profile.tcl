# Port-driven power of one layout stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(POWER_OUT)
set glitch $::env(POWER_GLITCH)
file mkdir $out

# Read the stage and the typical corner
read_db $::env(POWER_DATABASE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_sdc $::env(POWER_SDC)

# Time the built tree where there is one
if {$::env(POWER_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Take the routed layout's extraction, or estimate the wires of a placed one
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power profile: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "power profile: parasitics estimated from placement"
}

# Play the ports of the test through the netlist
set options [list -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)]
if {$glitch} {
  lappend options -glitch
}
puts "power profile: report_power_profile $options"
report_power_profile {*}$options > $out/profile.rpt
report_power -digits 6 > $out/groups.rpt
report_power -instances [get_cells *] -digits 6 > $out/instances.rpt

# List each cell with its master, and the clock and register classes
set classes [open $out/classes.log w]
set masters [open $out/cells.tsv w]
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  puts $classes "CLOCK [get_name $clock] [get_property $clock period] [get_full_name $source]"
}
foreach cell [all_registers -cells] {
  puts $classes "GROUP sequential [get_full_name $cell]"
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  puts $masters "[get_full_name $cell]\t$master"
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      puts $classes "GROUP clock [get_full_name $cell]"
      break
    }
  }
}
puts $classes "SCRIPT FINISHED"
close $classes
close $masters

# Write each pin's toggle rate and duty
set activity [open $out/activity.tsv w]
puts $activity "pin\trate\tduty"
foreach port [get_ports *] {
  lassign [get_property $port activity] rate duty
  puts $activity "[get_full_name $port]\t$rate\t$duty"
}
foreach pin [get_pins -of_objects [get_cells *]] {
  lassign [get_property $pin activity] rate duty
  puts $activity "[get_full_name $pin]\t$rate\t$duty"
}
close $activity

write_verilog $out/netlist.v
puts "power profile: wrote $out"
