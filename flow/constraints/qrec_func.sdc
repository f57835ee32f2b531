# qrec functional mode

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_link
create_clock -name clk_link -period 10.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
# Data transitions stay within a sixth of the clk_core period, well inside the library's 2.507 ns,
# and no net carries more load than an sg13g2_buf_2 drives within that transition at the slow
# corner, so a strong driver cannot hide a long wire. The specification derives both.
set_max_transition 1.38 [current_design]
set_max_capacitance 0.44 [current_design]

# Test controls
# Hold both scan controls low: scan_en only selects the shift path and opens the clock gates, and
# scan_mode only makes the reset pins bypass their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port environment
# Ports on the south edge face their neighbours across a channel: about 100 um of wire at
# 0.17 fF/um plus one sg13g2_buf_4 input (3.5 fF), so 20 fF. Ports on the north edge connect to
# the serializer across the die, which the chip repeats within 500 um of the edge: 87 fF of wire
# plus a repeater input, so 90 fF. Every input is driven by a mid-size chip buffer, and the clocks
# by the last stage of the chip's clock tree.
set south_inputs [get_ports {ev*_data* ev*_valid rst_core_n scan_en scan_mode scan_in*}]
set south_outputs [get_ports ev*_ready]
set north_inputs [get_ports {hit_tready rst_link_n}]
set north_outputs [get_ports {hit_tdata* hit_tvalid hit_tlast scan_out*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $south_inputs $north_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_link}]
set_load 0.020 [concat $south_inputs $south_outputs [get_ports clk_core]]
set_load 0.090 [concat $north_inputs $north_outputs [get_ports clk_link]]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set link_edge [at_mean_arrival clk_link]

# Event streams on clk_core
set event_inputs [get_ports {ev*_data* ev*_valid}]
set_input_delay {*}$core_edge -max 3.3 $event_inputs
set_input_delay {*}$core_edge -min 0.0 $event_inputs
set_output_delay {*}$core_edge -max 3.3 $south_outputs
set_output_delay {*}$core_edge -min 0.0 $south_outputs

# Hit stream on clk_link
set_input_delay {*}$link_edge -max 4.5 [get_ports hit_tready]
set_input_delay {*}$link_edge -min 0.0 [get_ports hit_tready]
set hit_outputs [get_ports {hit_tdata* hit_tvalid hit_tlast}]
set_output_delay {*}$link_edge -max 4.5 $hit_outputs
set_output_delay {*}$link_edge -min 0.0 $hit_outputs

# Resets
# Each reset pin is asynchronous and reaches only the two stages of its own synchronizer here.
# Bound it to one period of that clock (8.333 ns, 10.0 ns), so that an assertion reaches the
# synchronizer within a cycle, far inside the 160 ns minimum reset. A removal check against an
# unrelated edge means nothing, so hold is cut.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# Clock crossings
# Every path between the clocks ends in a two-flop synchronizer and carries a Gray record pointer
# or a single reset flag. A pointer changes at most once a launching cycle, so paths shorter than
# that cycle show the receiver no more than two neighbouring counts. The bound is the launching
# period less 0.5 ns for the launching registers' clock skew, which it does not see
# (8.333 - 0.5 = 7.8 ns, 10.0 - 0.5 = 9.5 ns). Hold between unrelated edges means nothing.
set_max_delay -ignore_clock_latency 7.8 -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency 9.5 -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Scan chains, 0 to 6 on clk_core and 7 on clk_link
# The chains are stitched after placement. Their ends get the budgets of the functional ports
# beside them, so that they are constrained in this mode too.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 3.3 $core_chain_inputs
set_input_delay {*}$core_edge -min 0.0 $core_chain_inputs
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 4.5 $core_chain_outputs
set_output_delay {*}$core_edge -min 0.0 $core_chain_outputs
set_input_delay {*}$link_edge -max 3.3 [get_ports {scan_in[7]}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_edge -max 4.5 [get_ports {scan_out[7]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[7]}]

# With scan_en low the chain outputs carry no functional data, so they are not timed against
# the functional clocks. The chain inputs keep their budgets, because the scan data pin of the
# first flop of each chain is still checked against its clock.
set_false_path -to [get_ports scan_out*]
