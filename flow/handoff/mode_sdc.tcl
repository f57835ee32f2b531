# Constraints of one mode, written from the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the layout with each corner's parasitics, so that the port budgets take the
# register nearest the mean clock arrival at every corner
set out $::env(HANDOFF_OUT)
set mode [regsub {^qrec_} [file rootname [file tail $::env(HANDOFF_MODE_SDC)]] {}]
puts "handoff sdc: $mode mode from $::env(RESULTS_DIR)/6_final.odb, corners $::env(CORNERS)"
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/qrec_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# Write the constraints with every name resolved in the final netlist
write_sdc -no_timestamp $out/qrec_$mode.sdc
puts "handoff sdc: qrec_$mode.sdc written"
