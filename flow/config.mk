# qrec flow settings

export DESIGN_NAME = qrec
export DESIGN_NICKNAME = qrec
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export FLOW_SCRIPTS := $(abspath $(FLOW_DIR))

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
# The kit characterizes the SRAMs fast corner at -55 C, the cells at -40 C.
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)

export CORNERS = slow fast

# Outline
# Two outlines share every script: full (releases 1.0 to 1.1) and compact
# (release 1.2's derivative). Each outline's file sets its die, keep-out and
# every stage setting in which the outlines differ, by stage.
export QREC_OUTLINE ?= full
include $(FLOW_DIR)outline/$(QREC_OUTLINE).mk

# Floorplan
export QREC_ASPECT = 1.5
# Finger channel (um), unless the outline sets one for each finger
export QREC_FINGER_CHANNEL = 120
# Every layer of the block keeps this clearance (um) from the keep-out, the
# kit's Metal1, Cont and GatPoly spacing. The kit's cells draw NWell and pSD
# up to QREC_CELL_OVERHANG past their boundary (sg13g2_dlhq_1 and
# sg13g2_ebufn_2), so the rows end both short of it, one site in all.
export QREC_KEEPOUT_CLEARANCE = 0.18
export QREC_CELL_OVERHANG = 0.30
# Cell area counts every flop as its scan twin, since the swap follows the sizing.
export QREC_SCAN_FLOP = sg13g2_sdfrbpq_1
# Halo on the pin edge leaves room for the escape wires of every macro pin,
# the other edges only keep the supply straps clear of the rows.
export QREC_HALO_PIN = 8
export QREC_HALO_SIDE = 4
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan/size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/floorplan/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/floorplan/pdn.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/floorplan/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/floorplan/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
# The macros are placed by script and their halos cut from the rows, so the
# macro placer must add no halo or channel blockages of its own.
export MACRO_PLACE_HALO = 0 0

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan/pins.tcl
export QREC_PIN_SIZE = 0.2 0.72
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place/scan_stitch.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export QREC_CORE_CHAINS = 7

# Clock tree
# The macro clock pins come off the tree before it is built and are hung back
# about QREC_MACRO_CLOCK_OFFSET ns (slow corner) ahead of their pin registers,
# because the SRAM inputs need about 0.9 ns of hold there. Where even the port
# is not early enough, QREC_CLOCK_DELAY_CELL cells go ahead of the register
# tree. Leaves stop at six sinks, two below the kit's fanout limit, to leave
# room for later flops. The upper half of the tree levels gets the non-default
# rule. With every level on it, the trunks into the strip behind record 2 took
# the last tracks at the west stack's edge.
export QREC_CLOCK_LEAF_SINKS = 6
export QREC_CLOCK_MAX_FANOUT = 8
export QREC_CLOCK_SKEW_LIMIT = 0.150
export QREC_MACRO_CLOCK_OFFSET = 0.7
export QREC_MACRO_CLOCK_BUFFER = sg13g2_buf_8
export QREC_MACRO_CLOCK_REPEATER = 300
export QREC_MACRO_CLOCK_TOLERANCE = 0.15
export QREC_CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
# The clock tree report counts the free loads that a later change can use,
# among them the free-running leaves within reach of the write stage's own
# valid flops (cycles 14 and 15). The write stage's data registers are on the
# stage clock and spread towards the four banks.
export QREC_WRITE_STAGE_REGISTERS = u_pipeline.u_context.stage_valid*13* u_pipeline.u_context.stage_valid*14*
export QREC_HOLDOFF_SLOT_REACH = 120
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(QREC_CLOCK_LEAF_SINKS) \
  $(if $(QREC_CLOCK_CLUSTER_SPAN),-sink_clustering_max_diameter $(QREC_CLOCK_CLUSTER_SPAN)) \
  -repair_clock_nets -apply_ndr root_only $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts/detach_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts/post_cts.tcl
# The port budgets follow the tree, so repair waits for the constraints to be
# read again in POST_CTS_TCL.
export SKIP_CTS_REPAIR_TIMING = 1
export QREC_SDC = $(FLOW_SDC)
export QREC_SHIFT_SDC = $(abspath $(FLOW_DIR)/constraints/qrec_shift.sdc)
export HOLD_SLACK_MARGIN = 0.1
export QREC_SCAN_HOLD_CELL = sg13g2_dlygate4sd1_1

# Global route
# Detailed routing starts only when setup and hold lie within
# QREC_ROUTE_SLACK_LIMIT ns of met after global routing. Gcell edges left over
# their derated capacity are counted in 5_1_grt_timing.rpt.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route/post_global_route.tcl
export QREC_ROUTE_SLACK_LIMIT = 0.05
# The nets through a gcell edge left over its derated capacity after repair
# are routed again, with the nets around them, in up to this many rounds.
export QREC_CONGESTION_ROUNDS = 3
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Fill cells only, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Post-route repair
# Sign-off extracts up to 12% more slew than the platform rules on long nets,
# so pins within 10% of a slew or load limit are mended too.
export QREC_ECO_SLEW_MARGIN = 10
export QREC_ECO_CAP_MARGIN = 10
export QREC_ECO_MAX_FANOUT = 8
export QREC_ECO_BUFFER = sg13g2_buf_4
# Fill cells are taken out this far (um) around each changed cell, so that
# the legalizer has room beside it.
export QREC_ECO_FILL_REACH = 10
# Post-route clock leaf trim: the tree is balanced on placement estimates, and
# routing spreads its registers wider. Leaves of clk_core more than the aim
# from its earliest or latest register get a stronger or weaker driver, which
# keeps a margin below the 150 ps target (QREC_CLOCK_SKEW_LIMIT). The slew
# bound at the slow corner keeps the typical corner's clock pins well under
# sign-off's 150 ps. Each round reroutes and extracts again.
export QREC_BALANCE_CLOCKS = clk_core
export QREC_BALANCE_ROUNDS = 3
export QREC_BALANCE_AIM = 0.135
export QREC_BALANCE_MAX_SLEW = 0.180
# Tree cells above the outermost leaves are resized too, where they clock no more
# registers than this (a clock gate's subtree), so that the trunk stays as built.
export QREC_BALANCE_PARENT_SINKS = 128
# They are taken up to three levels above the leaf, so that the weak
# inverter behind a clock gate is among them.
export QREC_BALANCE_PARENT_LEVELS = 3
