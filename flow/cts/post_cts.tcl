# Clock tree completion

source $::env(FLOW_SCRIPTS)/cts/macro_taps.tcl

# Delay each scan input into its chain head. The tester's hold on a scan input
# counts from the mean clock arrival, and repair does not buffer that path
# behind the input buffer, so a head that clocks late would miss hold.
set scan_index 0
foreach port [get_ports scan_in*] {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    if { [get_property $pin lib_pin_name] == "SCD" } {
      lappend loads $pin
      continue
    }
    set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if { [get_property $load lib_pin_name] == "SCD" } {
        lappend loads $load
      }
    }
  }
  foreach pin $loads {
    set delay [insert_buffer -buffer_cell $::env(QREC_SCAN_HOLD_CELL) -load_pins $pin \
      -buffer_name scan_hold_$scan_index -net_name scan_hold_${scan_index}_net]
    set_dont_touch $delay
    incr scan_index
  }
}
puts "Scan inputs: $scan_index chain heads behind a delay cell"

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(QREC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load on the data nets that the tree's buffers moved
repair_design_helper
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

detailed_placement
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/cts/report.tcl
