include = "signoff/qrec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/qrec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# Release 1.1: workload power 12% below release 1.0.1's 56.4 mW
[[goal]]
figure = "power_mw"
max = 49.6

# Planted faults of the reorder window, which the lockstep run against
# release 1.0.1 catches where the locked bench may not
[[fault]]
patch = "tests/faults/reorder_full_from_last_slot.patch"
command = "make rtl-equiv"
says = "rtl-equiv: reorder: FAIL"

[[fault]]
patch = "tests/faults/reorder_stays_ahead_when_released.patch"
command = "make rtl-equiv"
says = "rtl-equiv: reorder: FAIL"

[[fault]]
patch = "tests/faults/reorder_key_gate_closed_in_reset.patch"
command = "make rtl-equiv"
says = "rtl-equiv: reorder: FAIL"

# The mutant draw's survivor in the window's grant. The interface leaves the
# order of equal times on different streams free, so the bench cannot see it.
[[fault]]
patch = "tests/faults/reorder_round_robin_restart.patch"
command = "make rtl-equiv"
says = "rtl-equiv: reorder: FAIL"

# Planted faults of the project's own layout checks
[[fault]]
name = "floorplan_flipped_macro"
build = "python3 tests/faults/floorplan_fault.py"
command = "python3 flow/check_floorplan.py --config flow/config.mk --floorplan build/flow/results/ihp-sg13g2/qrec/base/2_floorplan.def --placed build/flow/results/ihp-sg13g2/qrec/base/3_place.def --size build/flow/reports/ihp-sg13g2/qrec/base/2_floorplan_size.rpt --chains build/flow/reports/ihp-sg13g2/qrec/base/3_scan_chains.rpt"
says = "check macro_comb: FAIL"
needs = ["build/flow/results/ihp-sg13g2/qrec/base/2_floorplan.def", "build/flow/results/ihp-sg13g2/qrec/base/3_place.def", "build/flow/reports/ihp-sg13g2/qrec/base/2_floorplan_size.rpt", "build/flow/reports/ihp-sg13g2/qrec/base/3_scan_chains.rpt"]

# The spare rules must fail on a placed base with one finger channel's
# module taken out
[[fault]]
name = "floorplan_spare_module_out_of_finger"
build = "python3 tests/faults/floorplan_fault.py --drop-spare-module --input build/flow/results/ihp-sg13g2/qrec/base/3_place.def --output build/flow/results/ihp-sg13g2/qrec/base/3_place.def"
command = "python3 flow/check_floorplan.py --config flow/config.mk --outline full --floorplan build/flow/results/ihp-sg13g2/qrec/base/2_floorplan.def --placed build/flow/results/ihp-sg13g2/qrec/base/3_place.def --size build/flow/reports/ihp-sg13g2/qrec/base/2_floorplan_size.rpt --chains build/flow/reports/ihp-sg13g2/qrec/base/3_scan_chains.rpt"
says = "check spare_reach: FAIL"
needs = ["build/flow/results/ihp-sg13g2/qrec/base/2_floorplan.def", "build/flow/results/ihp-sg13g2/qrec/base/3_place.def", "build/flow/reports/ihp-sg13g2/qrec/base/2_floorplan_size.rpt", "build/flow/reports/ihp-sg13g2/qrec/base/3_scan_chains.rpt"]

[[fault]]
name = "tm2_wide_line_beside_strap"
build = "python3 tests/faults/tm2_fault.py --output build/flow/final.gds"
command = "python3 flow/checks/tm2_spacing.py build/flow/final.gds"
says = "check tm2_spacing: FAIL"
needs = ["build/flow/final.gds"]

# Pin order of the hand-off views, committed for the chip's floorplan
[[rebuilt]]
committed = "flow/handoff/qrec_pins.csv"
built = "build/handoff/base/qrec_pins.csv"
