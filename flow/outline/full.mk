# Full outline: releases 1.0 to 1.1
# Set by stage; every other setting is in flow/config.mk.

# Floorplan
# The outline was sized at 52% at the RTL freeze of release 1.0 and is kept
# since, 2591.04 by 1727.46 um, so that the block stays a drop-in for the
# chip. Release 1.1's ring reorder window brings the floorplan to about 52.5%.
export QREC_UTILIZATION = 0.52
export QREC_CORE_ROWS = 451
export QREC_CORE_SITES = 5350
# Core margin of 24 sites by 3 rows keeps the core origin on the site grid.
export QREC_CORE_MARGIN = 11.52 11.34
# The monitor's keep-out at the south-east corner, width and height in um: a
# fifth of the die's width by a quarter of its height, rounded outwards to
# the site grid, as release 1.0 sized it.
export QREC_KEEPOUT_SIZE = 518.40 434.70
# Cells in the spine are held to 25% density within 43.2 um (six gcells) of
# the inner edge and 21.6 um (three gcells) of the pin edge of each finger,
# where its channel wires turn along the spine.
export QREC_MOUTH_DEPTH = 43.2
export QREC_MOUTH_REACH = 21.6
export QREC_MOUTH_DENSITY = 0.25

# Power grid
# TopMetal1 straps: VDD this far (um) from the core's west edge, then VSS and
# VDD every 50 um
export QREC_STRAP_OFFSET = 20.0

# Pins
# Pins stay where release 1.0 put them, from the committed pin order
export QREC_PIN_ORDER = $(abspath $(FLOW_DIR)/handoff/qrec_pins.csv)

# Placement
# Spare modules for metal-only changes, made after the first global
# placement and before the stitch, at the places that flow/place/spare_plan.py
# derived from the final placement of the first layout with spares (run 19b):
# every register within 180 um (Manhattan) of a module with flops of its own
# clock, and within QREC_SPARE_REACH of one in the final layout. Places
# derived from release 1.1's placement left 7 registers beyond 200 um, since
# the spares themselves move the registers. A module that reaches 40
# registers or more gets the whole mix, which serves small changes of compare,
# select and enable logic, with a delay cell for hold; the others hold two
# scan flops only.
export QREC_SPARE_PLAN = $(abspath $(FLOW_DIR)/place/qrec_spares.csv)
export QREC_SPARE_REACH = 200
export QREC_SPARE_MODULE = sg13g2_sdfrbpq_1:2 sg13g2_nand2_1:2 sg13g2_nor2_1:2 \
  sg13g2_and2_1:1 sg13g2_or2_1:1 sg13g2_inv_1:2 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 \
  sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_buf_4:1 sg13g2_dlygate4sd3_1:1
export QREC_SPARE_FLOP_MODULE = sg13g2_sdfrbpq_1:2
export QREC_SPARE_TIE_FANOUT = 7

# Cells fill under a third of the free rows. A target density of 0.45 keeps
# the logic together in the spine and along the finger pins instead of
# spreading it over every row, and leaves the finger mouths room for the
# wires that fan out of them (0.55 left two to three gcell edges over their
# derated capacity there).
export PLACE_DENSITY = 0.45
# The placer's routing estimate lacks the clock tree and the repair buffers.
# It rated its fullest 1% of gcells at 0.81 of capacity, and global routing
# then overfilled edges at the finger mouths, so cells swell from 80%.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8

# Clock tree
# Sink clusters span at most 150 um. A leaf that gathered four bank clock
# gates and one 900 um away came out 170 ps late once routed (run 19d).
export QREC_CLOCK_CLUSTER_SPAN = 150

# Post-route repair
# The clock trim keeps 30 ps inside the clock's span on the estimates and
# moves a leaf one size a round: with the spares' tree, leaves taken down to
# the weakest sizes came out up to 42 ps past the latest register once
# rerouted, and every trim step was taken back (179 ps of skew).
export QREC_BALANCE_HEADROOM = 0.030
export QREC_BALANCE_ONE_SIZE = 1

# Pictures
# The south-east corner of the final layout, with the keep-out (um)
export QREC_CORNER_IMAGE_AREA = 1900 0 2591.04 560
