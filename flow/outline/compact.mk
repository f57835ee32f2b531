# Compact outline: release 1.2's derivative, a 3:2 die at 65 to 66%
# utilization with release 1.1's design, pins and targets
# Set by stage; every other setting is in flow/config.mk.

# Floorplan
# The die is sized at 65.5% of the floorplan's cell and macro area, the
# middle of the specification's range.
export QREC_UTILIZATION = 0.655
export QREC_CORE_ROWS =
export QREC_CORE_SITES =
# The west stack blocks Metal2 to Metal4 over the whole core height, and
# nets into the far ends of its channels run north and south beside it. A
# core margin of 34 sites (16.32 um) leaves them a corridor at the west edge,
# where 24 sites left four gcell edges one track over.
export QREC_CORE_MARGIN = 16.32 11.34
# The monitor's keep-out keeps its as-built size, 518.40 by 434.70 um. A fifth
# by a quarter of this die would be smaller than the monitor, so the size is
# set absolutely: about 22% of the die's width by 28% of its height.
export QREC_KEEPOUT_SIZE = 518.40 434.70
# Channels (um) of the west fingers from south to north, then of the east
# bank finger and the hit FIFO finger. The record 2 and 3 finger at the die's
# middle carries twice the wires of the others across its mouth, so it takes
# the west stack's spare height.
export QREC_FINGER_CHANNELS = 116 128 118 120 120
export QREC_MOUTH_DEPTH = 43.2
export QREC_MOUTH_REACH = 21.6
export QREC_MOUTH_DENSITY = 0.25

# Power grid
export QREC_STRAP_OFFSET = 20.0

# Pins
# Release 1.1's names, edges and order on the slots that the pin placer chose
# between the stacks, from the committed pin order
export QREC_PIN_ORDER = $(abspath $(FLOW_DIR)/handoff/qrec_compact_pins.csv)

# Placement
# Cells fill 49.7% of the free rows at the floorplan. A target density of
# 0.70 keeps the spine's logic in the spine, where 0.62 let it into the
# middle record finger and overfilled thirteen gcell edges at its mouth.
export PLACE_DENSITY = 0.70
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8

# Holdoff ECO
# The post-route trim weakens early leaves, and the ECO stage takes the
# earliest leaf in reach, so a capture or count flop 60 to 170 um from every
# register of its leaf made that leaf 45 to 57 ps late (163 ps of skew). A new
# flop goes beside a register of a leaf within 40 um instead.
export QREC_HOLDOFF_STUB_LIMIT = 40
# Wires from the count flops to the write stage run up to 580 um across the
# spine, and the router's estimates put the slew of such a net more than 20%
# under sign-off's extraction (1.49 ns against a limit of 1.38 ns), so the
# stage mends the new cells' nets from 25% below the limit.
export QREC_HOLDOFF_SLEW_MARGIN = 25
# The trim left some early leaves on a buffer of size 1, and a new flop on one
# of them (0.166 ns at the slow corner in the base) came to 155 ps of clock
# slew at the typical corner, where sign-off allows 150 ps. A leaf over
# 0.150 ns in the base, 138 of 1,421, takes no new flop.
export QREC_HOLDOFF_CLOCK_SLEW = 0.150

# Pictures
export QREC_CORNER_IMAGE_AREA = 1600 0 2324.64 560
