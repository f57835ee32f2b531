include = "signoff/qrec.limits.toml"
name = "qrec-mask"
design = "build/mask/src/design.json"
patience = 4

[files]
synth = "build/mask/synth/qrec.v"
def = "build/flow/results/ihp-sg13g2/qrec/mask/6_final.def"
gds = "build/flow/results/ihp-sg13g2/qrec/mask/6_final.gds"

# The revision is a metal-only change on the routed base layout: the same
# cells in the same places, fill and ties included, the clock tree and the
# top metals as they are. Only the nets that the change rewires are routed
# again, and the router holds every other net as fixed wiring.
[frozen]
start = "build/flow/results/ihp-sg13g2/qrec/eco/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the pixel mask is made of spare cells of the base and rewires only their nets"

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

# The base's workload power goal
[[goal]]
figure = "power_mw"
max = 49.6

# At most the nets that the ECO stage lists as rerouted, written by make
# mask-nets-goal from its mask_nets.txt
[[goal]]
figure = "nets_rerouted"
max = 38

# Planted faults of the mask logic
# Random mutants do not fall in the change, so these take their place. Each
# changes the RTL patch itself and remakes the patched copy.
[[fault]]
patch = "tests/faults/mask_eleven_bits.patch"
build = "make mask-src"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_open_only.patch"
build = "make mask-src"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_going_only.patch"
build = "make mask-src"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_stops_baseline.patch"
build = "make mask-src"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_read_limit.patch"
build = "make mask-src"
fails = "bench"

# Planted faults of the project's own layout checks on the revision
[[fault]]
name = "tm2_wide_line_beside_strap"
build = "python3 tests/faults/tm2_fault.py --input build/flow/results/ihp-sg13g2/qrec/mask/6_final.gds --output build/flow/results/ihp-sg13g2/qrec/mask/6_final.gds"
command = "python3 flow/checks/tm2_spacing.py build/flow/results/ihp-sg13g2/qrec/mask/6_final.gds"
says = "check tm2_spacing: FAIL"
needs = ["build/flow/results/ihp-sg13g2/qrec/mask/6_final.gds"]
