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

# Floorplan
export QREC_UTILIZATION = 0.52
export QREC_ASPECT = 1.5
export QREC_KEEPOUT_WIDTH = 0.2
export QREC_KEEPOUT_HEIGHT = 0.25
export QREC_FINGER_CHANNEL = 120
# Cell area counts every flop as its scan twin, since the swap follows the sizing.
export QREC_SCAN_FLOP = sg13g2_sdfrbpq_1
# Core margin of 24 sites by 3 rows keeps the core origin on the site grid.
export QREC_CORE_MARGIN = 11.52 11.34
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
# Cells fill under a third of the free rows. A target density of 0.55 keeps
# the logic together in the spine and along the finger pins instead of
# spreading it over every row.
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place/scan_stitch.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export QREC_CORE_CHAINS = 7

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
