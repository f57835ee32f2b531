# Synthesis buffer removal

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mapped $::env(SYNTH_MAPPED)
set netlist $::env(SYNTH_NETLIST)

# Read the cells and the mapped netlist
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $mapped
link_design qrec

# Remove the buffer trees, which the flow builds again from placement
set before [llength [get_cells *]]
remove_buffers
set after [llength [get_cells *]]
puts "strip buffers: [expr {$before - $after}] buffers removed, $after cells left"

write_verilog $netlist
puts "strip buffers: wrote $netlist"
