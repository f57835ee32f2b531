# Clock tree completion

source $::env(FLOW_SCRIPTS)/cts/macro_taps.tcl

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(QREC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Repair hold in shift mode too, since the functional constraints cut the
# paths from the scan inputs, then go back to the functional constraints
read_sdc $::env(QREC_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(QREC_SDC)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/cts/report.tcl
