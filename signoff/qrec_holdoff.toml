include = "signoff/qrec.limits.toml"
name = "qrec-holdoff"
design = "build/holdoff/src/design.json"
patience = 4

[files]
synth = "build/holdoff/synth/qrec.v"
def = "build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.def"
gds = "build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds"

# The revision is an ECO on the routed base layout
# The except list is the ECO stage's own list of new flops and removed cells
# (eco_changes.txt). A new base layout changes the names of the removed cells,
# so run make holdoff-frozen-list after it. make holdoff-frozen-list-check
# fails while the two differ.
[frozen]
start = "build/flow/results/ihp-sg13g2/qrec/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # written by make holdoff-frozen-list from the ECO stage's eco_changes.txt
  # new flops, which join existing clock leaves
  "u_pipeline.g_bank[0].u_bank.baseline_data[28]$_DFF_P_",
  "u_pipeline.g_bank[0].u_bank.baseline_data[29]$_DFF_P_",
  "u_pipeline.g_bank[0].u_bank.baseline_data[30]$_DFF_P_",
  "u_pipeline.g_bank[0].u_bank.baseline_data[31]$_DFF_P_",
  "u_pipeline.g_bank[0].u_bank.count_din[0]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[0].u_bank.count_din[1]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[0].u_bank.count_din[2]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[0].u_bank.count_din[3]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[0].u_bank.count_field$_SDFFE_PP1P_",
  "u_pipeline.g_bank[1].u_bank.baseline_data[28]$_DFF_P_",
  "u_pipeline.g_bank[1].u_bank.baseline_data[29]$_DFF_P_",
  "u_pipeline.g_bank[1].u_bank.baseline_data[30]$_DFF_P_",
  "u_pipeline.g_bank[1].u_bank.baseline_data[31]$_DFF_P_",
  "u_pipeline.g_bank[1].u_bank.count_din[0]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[1].u_bank.count_din[1]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[1].u_bank.count_din[2]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[1].u_bank.count_din[3]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[1].u_bank.count_field$_SDFFE_PP1P_",
  "u_pipeline.g_bank[2].u_bank.baseline_data[28]$_DFF_P_",
  "u_pipeline.g_bank[2].u_bank.baseline_data[29]$_DFF_P_",
  "u_pipeline.g_bank[2].u_bank.baseline_data[30]$_DFF_P_",
  "u_pipeline.g_bank[2].u_bank.baseline_data[31]$_DFF_P_",
  "u_pipeline.g_bank[2].u_bank.count_din[0]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[2].u_bank.count_din[1]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[2].u_bank.count_din[2]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[2].u_bank.count_din[3]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[2].u_bank.count_field$_SDFFE_PP1P_",
  "u_pipeline.g_bank[3].u_bank.baseline_data[28]$_DFF_P_",
  "u_pipeline.g_bank[3].u_bank.baseline_data[29]$_DFF_P_",
  "u_pipeline.g_bank[3].u_bank.baseline_data[30]$_DFF_P_",
  "u_pipeline.g_bank[3].u_bank.baseline_data[31]$_DFF_P_",
  "u_pipeline.g_bank[3].u_bank.count_din[0]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[3].u_bank.count_din[1]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[3].u_bank.count_din[2]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[3].u_bank.count_din[3]$_SDFFE_PP0P_",
  "u_pipeline.g_bank[3].u_bank.count_field$_SDFFE_PP1P_",
  "u_pipeline.u_context.g_count[10].count[0]$_DFF_P_",
  "u_pipeline.u_context.g_count[10].count[1]$_DFF_P_",
  "u_pipeline.u_context.g_count[10].count[2]$_DFF_P_",
  "u_pipeline.u_context.g_count[10].count[3]$_DFF_P_",
  "u_pipeline.u_context.g_count[12].count[0]$_DFF_P_",
  "u_pipeline.u_context.g_count[12].count[1]$_DFF_P_",
  "u_pipeline.u_context.g_count[12].count[2]$_DFF_P_",
  "u_pipeline.u_context.g_count[12].count[3]$_DFF_P_",
  "u_pipeline.u_context.g_count[14].count[0]$_DFF_P_",
  "u_pipeline.u_context.g_count[14].count[1]$_DFF_P_",
  "u_pipeline.u_context.g_count[14].count[2]$_DFF_P_",
  "u_pipeline.u_context.g_count[14].count[3]$_DFF_P_",
  "u_pipeline.u_context.g_count[8].count[0]$_DFF_P_",
  "u_pipeline.u_context.g_count[8].count[1]$_DFF_P_",
  "u_pipeline.u_context.g_count[8].count[2]$_DFF_P_",
  "u_pipeline.u_context.g_count[8].count[3]$_DFF_P_",
  "u_pipeline.u_pulse.holdoff[0]$_DFFE_PN0P_",
  "u_pipeline.u_pulse.holdoff[1]$_DFFE_PN0P_",
  "u_pipeline.u_pulse.holdoff[2]$_DFFE_PN0P_",
  "u_pipeline.u_pulse.holdoff[3]$_DFFE_PN0P_",
  "u_pipeline.u_pulse.write_count[0]$_DFF_P_",
  "u_pipeline.u_pulse.write_count[1]$_DFF_P_",
  "u_pipeline.u_pulse.write_count[2]$_DFF_P_",
  "u_pipeline.u_pulse.write_count[3]$_DFF_P_",
  # cells that the change leaves with no load, removed
  "rebuffer10623",
  "u_hit_path._2135_",
  "u_hit_path._2136_",
  "u_hit_path._2137_",
  "u_hit_path._2138_",
  "u_hit_path._2139_",
  "u_hit_path._2140_",
  "u_hit_path._2141_",
  "u_hit_path._2143_",
  "u_hit_path._2145_",
  "u_hit_path._2146_",
  "u_pipeline._16476_",
  "u_pipeline._16478_",
  "u_pipeline._16479_",
  "u_pipeline._16482_",
  "u_pipeline._16483_",
  "u_pipeline._16484_",
  "u_pipeline._20937_",
  "u_pipeline._20943_",
  "u_pipeline._20944_",
  "u_pipeline._20945_",
  "u_pipeline._20947_",
  "u_pipeline._20949_",
  "u_pipeline._20951_",
  "u_pipeline._20952_",
  "u_pipeline._20953_",
  "u_pipeline._20957_",
  "u_pipeline._20958_",
  "u_pipeline._20959_",
  "u_pipeline._21208_",
  "u_pipeline._21209_",
  "u_pipeline._21210_",
  "u_pipeline._21211_",
  "u_pipeline._21212_",
  "u_pipeline.g_bank[0].u_bank.u_baseline.u_macro_531",
  "u_pipeline.g_bank[0].u_bank.u_baseline.u_macro_532",
  "u_pipeline.g_bank[0].u_bank.u_baseline.u_macro_533",
  "u_pipeline.g_bank[0].u_bank.u_baseline.u_macro_534",
  "u_pipeline.g_bank[0].u_bank.u_baseline.u_macro_535",
  "u_pipeline.g_bank[0].u_bank.u_baseline.u_macro_536",
  "u_pipeline.g_bank[0].u_bank.u_baseline.u_macro_537",
  "u_pipeline.g_bank[0].u_bank.u_baseline.u_macro_538",
  "u_pipeline.g_bank[1].u_bank.u_baseline.u_macro_839",
  "u_pipeline.g_bank[1].u_bank.u_baseline.u_macro_840",
  "u_pipeline.g_bank[1].u_bank.u_baseline.u_macro_841",
  "u_pipeline.g_bank[1].u_bank.u_baseline.u_macro_842",
  "u_pipeline.g_bank[1].u_bank.u_baseline.u_macro_843",
  "u_pipeline.g_bank[1].u_bank.u_baseline.u_macro_844",
  "u_pipeline.g_bank[1].u_bank.u_baseline.u_macro_845",
  "u_pipeline.g_bank[1].u_bank.u_baseline.u_macro_846",
  "u_pipeline.g_bank[2].u_bank.u_baseline.u_macro_1147",
  "u_pipeline.g_bank[2].u_bank.u_baseline.u_macro_1148",
  "u_pipeline.g_bank[2].u_bank.u_baseline.u_macro_1149",
  "u_pipeline.g_bank[2].u_bank.u_baseline.u_macro_1150",
  "u_pipeline.g_bank[2].u_bank.u_baseline.u_macro_1151",
  "u_pipeline.g_bank[2].u_bank.u_baseline.u_macro_1152",
  "u_pipeline.g_bank[2].u_bank.u_baseline.u_macro_1153",
  "u_pipeline.g_bank[2].u_bank.u_baseline.u_macro_1154",
  "u_pipeline.g_bank[3].u_bank.u_baseline.u_macro_1455",
  "u_pipeline.g_bank[3].u_bank.u_baseline.u_macro_1456",
  "u_pipeline.g_bank[3].u_bank.u_baseline.u_macro_1457",
  "u_pipeline.g_bank[3].u_bank.u_baseline.u_macro_1458",
  "u_pipeline.g_bank[3].u_bank.u_baseline.u_macro_1459",
  "u_pipeline.g_bank[3].u_bank.u_baseline.u_macro_1460",
  "u_pipeline.g_bank[3].u_bank.u_baseline.u_macro_1461",
  "u_pipeline.g_bank[3].u_bank.u_baseline.u_macro_1462",
]
reason = "the holdoff change adds its flops (capture, carry, count and spare pin registers of the four baseline macros, and HOLDOFF), which join existing clock leaves, and removes the cells that it leaves with no load (the ties of the spare data and mask pins of the four baseline macros and the old cones of the registers that it rewrites), as the ECO stage lists them"

# Release 1.1: workload power 12% below release 1.0.1's 56.9 mW
[[goal]]
figure = "power_mw"
max = 50.1

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["flow/constraints/qrec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/qrec_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Design rules that the constraints set on data nets
[timing]
max_slew_ns = 1.38

# Port drivers and loads, as the constraints set them
[[timing.port]]
name = ["clk_core", "clk_link"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["ev*", "rst_core_n", "scan_en", "scan_mode", "scan_in*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["hit_*", "rst_link_n", "scan_out*"]
driver = "sg13g2_buf_4"
load_ff = 90

# Chain inputs in functional mode, timed as the event ports beside them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Port budgets in shift mode
[[timing.port]]
name = ["ev*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["hit_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_hit_path.u_writer.write_gray", "u_hit_path.u_link.read_gray"]
reason = "Gray-coded record pointers of the hit FIFO; each bit has its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_hit_path.u_fifo.core_running", "u_hit_path.u_fifo.link_running"]
reason = "each domain's reset state, used on the other side only as a synchronous clear of its pointers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["shift"]
reason = "in scan test the reset synchronizers are bypassed, so the pins drive the domains directly and are held static while shifting"

# Planted faults of the project's own layout checks on the revision
[[fault]]
name = "floorplan_filler_at_keepout_edge"
build = "python3 tests/faults/floorplan_fault.py --filler --input build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds --output build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds"
command = "python3 flow/check_floorplan.py --config flow/config.mk --floorplan build/flow/results/ihp-sg13g2/qrec/base/2_floorplan.def --placed build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.def --size build/flow/reports/ihp-sg13g2/qrec/base/2_floorplan_size.rpt --chains build/flow/reports/ihp-sg13g2/qrec/holdoff/3_scan_chains.rpt --reach-chains build/flow/reports/ihp-sg13g2/qrec/base/3_scan_chains.rpt --gds build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds"
says = "check keepout_layers: FAIL"
needs = ["build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds", "build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.def", "build/flow/results/ihp-sg13g2/qrec/base/2_floorplan.def", "build/flow/reports/ihp-sg13g2/qrec/base/2_floorplan_size.rpt", "build/flow/reports/ihp-sg13g2/qrec/holdoff/3_scan_chains.rpt", "build/flow/reports/ihp-sg13g2/qrec/base/3_scan_chains.rpt"]

[[fault]]
name = "tm2_wide_line_beside_strap"
build = "python3 tests/faults/tm2_fault.py --input build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds --output build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds"
command = "python3 flow/checks/tm2_spacing.py build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds"
says = "check tm2_spacing: FAIL"
needs = ["build/flow/results/ihp-sg13g2/qrec/holdoff/6_final.gds"]

# Planted faults of the holdoff logic
# Random mutants do not fall in the holdoff logic, so these take their place.
# Each changes one or a few lines of the RTL patch itself and remakes the
# patched copy, so that the fault sits in the change's own source.
# Not planted: a HOLDOFF read select that also matches operations other than
# a register read, because that select feeds only the register read-back
# record and so changes no output.
[[fault]]
patch = "tests/faults/holdoff_write_bits.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/holdoff_read_zero.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/holdoff_write_unqualified.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/holdoff_previous.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/close_on_running_count.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/forced_close_loads_holdoff.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/count_not_decremented.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/frozen_one_short.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/count_from_front_end_0.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/sweep_skips_spare_bits.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/count_write_enable_base.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/spare_mask_with_baseline.patch"
build = "make holdoff-src"
fails = "bench"

[[fault]]
patch = "tests/faults/spare_data_low.patch"
build = "make holdoff-src"
fails = "bench"
