# Keep-out and scan swap

source $::env(FLOW_SCRIPTS)/floorplan/keepout.tcl
source $::env(FLOW_SCRIPTS)/floorplan/scan_swap.tcl
