# Physical flow through placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath $(LAYOUT_BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/qrec/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/qrec/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/qrec/base

SYNTH_NETLIST ?= $(BUILD)/synth/qrec.v
FLOW_SDC ?= flow/constraints/qrec_func.sdc
MODE_SDCS ?= $(wildcard flow/constraints/qrec_*.sdc)
# The thread count is pinned, so that runs repeat exactly
FLOW_CORES ?= 4
IMAGE_EXE ?= openroad
PYTHON ?= python3

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	QREC_OUTLINE=$(QREC_OUTLINE) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

# Scripts that each stage reads beyond those the stock flow tracks
OUTLINE_CONFIG = flow/outline/$(QREC_OUTLINE).mk
FLOORPLAN_INPUTS = flow/config.mk $(OUTLINE_CONFIG) $(wildcard flow/floorplan/size.tcl flow/floorplan/post_floorplan.tcl \
	flow/floorplan/keepout.tcl flow/floorplan/rows.tcl flow/floorplan/scan_swap.tcl flow/floorplan/tracks.tcl flow/floorplan/fastroute.tcl)
MACRO_INPUTS = flow/floorplan/comb.tcl flow/floorplan/macros.tcl flow/floorplan/mouths.tcl
STITCH_INPUTS = flow/place/scan_stitch.tcl flow/place/spares.tcl flow/place/qrec_spares.csv
PINS_INPUTS = flow/floorplan/comb.tcl flow/floorplan/pins.tcl
CTS_INPUTS = flow/floorplan/comb.tcl $(wildcard flow/cts/*.tcl) tools/tools.mk
ROUTE_INPUTS = $(wildcard flow/route/*.tcl)

# $(1) stage database, $(2) its inputs
# A stage is dropped, and so run again with every stage after it, when the
# content of its inputs differs from that of its last run, whatever their
# dates. Each stage keeps the digest of its inputs beside its database.
drop_if_stale = digest=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	stamp=$(FLOW_RESULTS)/$(1).inputs; \
	if [ -e $(FLOW_RESULTS)/$(1).odb ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$digest" ]; then \
	  echo "flow: the inputs of $(1) changed, running again from there"; \
	  rm -f $(FLOW_RESULTS)/$(1).odb; \
	fi; \
	mkdir -p $(FLOW_RESULTS); echo $$digest > $$stamp

.PHONY: floorplan place cts route gds corner-image ci-flow flow-tool flow-stale flow-checks flow-layout-check flow-floorplan-check \
	flow-clean

flow-tool:
	@test -n "$(OPENROAD_EXE)" || { echo "flow: OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -e $(SYNTH_NETLIST) || { echo "flow: no netlist at $(SYNTH_NETLIST)"; exit 1; }
	@test -e $(FLOW_SDC) || { echo "flow: no constraints at $(FLOW_SDC)"; exit 1; }

flow-stale: flow-tool
	@$(call drop_if_stale,2_1_floorplan,$(FLOORPLAN_INPUTS))
	@$(call drop_if_stale,2_2_floorplan_macro,$(MACRO_INPUTS))
	@$(call drop_if_stale,3_1_place_gp_skip_io,$(STITCH_INPUTS))
	@$(call drop_if_stale,3_2_place_iop,$(PINS_INPUTS))
	@$(call drop_if_stale,4_1_cts,$(CTS_INPUTS))
	@$(call drop_if_stale,5_1_grt,$(ROUTE_INPUTS))

# Take the netlist and constraints in as the synthesis results
# A copy is made only when the content differs, so that an equal netlist
# keeps the date that the stock flow compares.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || cp $< $@

# The stock flow decides which stages are out of date, so both stage targets
# always call it
$(FLOW_RESULTS)/2_floorplan.odb: flow-stale $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow-stale
	$(ORFS) place

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/3_place_timing.rpt \
	$(FLOW_WORK)/placed.png
	@sed -n '3,4p' $(FLOW_REPORTS)/3_place_timing.rpt

# Early sign-off reads the placed design as DEF
EARLY_DESIGN ?= $(FLOW_RESULTS)/3_place.def

# Equivalence is proved on the placed netlist, chains included
EQ_NETLIST := $(FLOW_RESULTS)/3_place.v
equivalence: $(FLOW_RESULTS)/3_place.v

$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb flow/place/write_verilog.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place/write_verilog.tcl) RUN_LOG_NAME_STEM=3_verilog

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/place/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place/write_def.tcl) RUN_LOG_NAME_STEM=$*_def DEF_STAGE=$*

$(FLOW_REPORTS)/3_place_timing.rpt: $(FLOW_RESULTS)/3_place.odb flow/place/report.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place/report.tcl) RUN_LOG_NAME_STEM=3_report

$(FLOW_WORK)/placed.png: $(FLOW_RESULTS)/3_place.def flow/place/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(IMAGE_EXE) -no_init -exit flow/place/image.tcl

# Constraints, placement and grid of the placed design, once for each mode
flow-layout-check:
	@status=0; \
	for sdc in $(abspath $(MODE_SDCS)); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/checks/check_flow.tcl) \
	    RUN_LOG_NAME_STEM=3_checks_$$(basename $$sdc .sdc) CHECK_SDC=$$sdc || status=1; \
	done; \
	exit $$status

# Floorplan and scan targets of the placed design
flow-floorplan-check: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --outline $(QREC_OUTLINE) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_place.def \
	  --size $(FLOW_REPORTS)/2_floorplan_size.rpt --chains $(FLOW_REPORTS)/3_scan_chains.rpt

flow-checks:
	@status=0; \
	$(MAKE) --no-print-directory flow-layout-check || status=1; \
	$(MAKE) --no-print-directory flow-floorplan-check || status=1; \
	exit $$status

ci-flow: place
	$(MAKE) --no-print-directory flow-checks

flow-clean:
	rm -rf $(FLOW_WORK)

# Clock tree, routing and GDS
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow-stale
	$(ORFS) cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb flow-stale
	$(ORFS) route

# The final stage writes the DEF, netlist and parasitics, then the GDS is
# merged with the kit's cell and SRAM layouts
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow-stale
	$(ORFS) finish

# Post-route repair
# The repaired layout is the fill stage of a variant of its own, which the
# stock final stage then reports and merges. The repair extracts the routed
# layout itself, so that the repaired layout follows from committed files
# alone, and the checks that follow a sign-off run read the layout that was
# signed off. ECO_SPEF, given on the command line, has it read sign-off's
# slow-corner parasitics of the routed layout before its repair instead.
ECO_VARIANT = eco
FLOW_FINAL := $(FLOW_WORK)/results/ihp-sg13g2/qrec/$(ECO_VARIANT)
FINAL_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/qrec/$(ECO_VARIANT)
SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)
ECO_SPEF ?=
ECO_INPUTS = flow/eco/post_route_repair.tcl flow/eco/clock_balance.tcl flow/config.mk $(OUTLINE_CONFIG)

# The stock final stage merges the GDS again on every call, so the repair
# waits for the database, which changes only with the layout.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds
	@test -e $@

# The digest of the stage's scripts changes only with their content
$(FLOW_WORK)/eco.inputs: FORCE
	@mkdir -p $(FLOW_WORK); digest=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	[ "$$(cat $@ 2>/dev/null)" = "$$digest" ] || echo $$digest > $@

$(FLOW_FINAL)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/eco.inputs $(wildcard $(ECO_SPEF))
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath flow/eco/post_route_repair.tcl) \
	  RUN_LOG_NAME_STEM=7_post_route_repair QREC_ECO_SOURCE=$(FLOW_RESULTS) \
	  QREC_ECO_SPEF=$(if $(ECO_SPEF),$(abspath $(ECO_SPEF)))

# The stock final stage takes every routing obstruction out of the DEF that
# it writes, the keep-out's included. The DEF is written again from the final
# database, which keeps them, so that sign-off and an ECO on it see the corner
# fenced off. The GDS merge draws no obstruction.
write_final_def = $(ORFS) run FLOW_VARIANT=$(1) RUN_SCRIPT=$(abspath flow/place/write_def.tcl) \
	RUN_LOG_NAME_STEM=6_final_def DEF_STAGE=6_final

$(FLOW_FINAL)/6_final.gds: $(FLOW_FINAL)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(call write_final_def,$(ECO_VARIANT))
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

$(FLOW_WORK)/final.def: $(FLOW_FINAL)/6_final.gds
	cp $(FLOW_FINAL)/6_final.def $@

$(FLOW_WORK)/final.gds: $(FLOW_FINAL)/6_final.gds
	cp $< $@

$(FLOW_WORK)/routed.png: $(FLOW_WORK)/final.def flow/place/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(IMAGE_EXE) -no_init -exit flow/place/image.tcl

# The south-east corner of the final layout, with the keep-out
CORNER_IMAGE_AREA = $(shell sed -n 's/^export QREC_CORNER_IMAGE_AREA = //p' $(OUTLINE_CONFIG))
$(FLOW_WORK)/corner.png: $(FLOW_WORK)/final.def flow/place/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  IMAGE_AREA="$(CORNER_IMAGE_AREA)" $(IMAGE_EXE) -no_init -exit flow/place/image.tcl

corner-image: $(FLOW_WORK)/corner.png

cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.def
	@cat $(FLOW_REPORTS)/4_cts_clock.rpt

route: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.def
	@cat $(FLOW_REPORTS)/5_1_grt_timing.rpt

# The floorplan and placement DEFs are written too, since the floorplan check
# and its planted fault read them.
gds: $(FLOW_WORK)/final.def $(FLOW_WORK)/final.gds $(FLOW_WORK)/routed.png \
	$(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def

# Own checks of the final layout
CLOCK_CORNERS ?= slow typ fast

.PHONY: flow-clock-check flow-timing-report flow-overflow-check flow-tm2-check flow-final-floorplan-check \
	flow-final-checks

# Clock skew and insertion delay, one corner at a time
flow-clock-check: $(FLOW_FINAL)/6_final.gds
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath flow/checks/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=6_clock_$$corner CORNERS=$$corner CHECK_SDC=$(abspath $(FLOW_SDC)) > /dev/null 2>&1 \
	    || status=1; \
	  grep "^clock report\|^check " $(FINAL_LOGS)/6_clock_$$corner.log || status=1; \
	done; \
	exit $$status

# Slack of the routed layout in each mode at the slow and fast corners, for the run records
flow-timing-report: $(FLOW_FINAL)/6_final.gds
	@for corner in slow fast; do \
	  for sdc in $(abspath $(MODE_SDCS)); do \
	    $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath flow/checks/final_timing.tcl) \
	      RUN_LOG_NAME_STEM=6_timing_$$(basename $$sdc .sdc)_$$corner CORNERS=$$corner CHECK_SDC=$$sdc \
	      > /dev/null 2>&1 || exit 1; \
	    grep "^final timing" $(FINAL_LOGS)/6_timing_$$(basename $$sdc .sdc)_$$corner.log; \
	  done; \
	done

# No gcell edge over its derated capacity after global routing
flow-overflow-check: $(FLOW_RESULTS)/5_route.odb
	@edges=$$(sed -n 's/^Gcell edges over their derated capacity: //p' $(FLOW_REPORTS)/5_1_grt_timing.rpt); \
	if [ "$$edges" = "0" ]; then \
	  echo "check grt_overflow: PASS no gcell edge over its derated capacity"; \
	else \
	  echo "check grt_overflow: FAIL $${edges:-unknown} gcell edges over their derated capacity"; exit 1; \
	fi

# TopMetal2 spacing of wide lines, the kit's TM2.bR
flow-tm2-check: $(FLOW_WORK)/final.gds
	$(PYTHON) flow/checks/tm2_spacing.py $< --report $(FLOW_REPORTS)/6_tm2_spacing.lyrdb

# Floorplan and scan targets of the final layout, and every layer of its GDS
# clear of the keep-out
flow-final-floorplan-check: $(FLOW_FINAL)/6_final.gds
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --outline $(QREC_OUTLINE) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_FINAL)/6_final.def \
	  --size $(FLOW_REPORTS)/2_floorplan_size.rpt --chains $(FLOW_REPORTS)/3_scan_chains.rpt \
	  --gds $(FLOW_FINAL)/6_final.gds

flow-final-checks:
	@status=0; \
	$(MAKE) --no-print-directory flow-clock-check || status=1; \
	$(MAKE) --no-print-directory flow-overflow-check || status=1; \
	$(MAKE) --no-print-directory flow-tm2-check || status=1; \
	$(MAKE) --no-print-directory flow-final-floorplan-check || status=1; \
	$(MAKE) --no-print-directory eco-keepout-check || status=1; \
	exit $$status

# Workload power by class, unit and register group
# POWER_SIGNOFF is the output folder of one revision's sign-off run (its power
# check), POWER_NETLIST the routed netlist that it read. The tables go to
# POWER_OUT, and their titles name POWER_RUN.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_OUT ?= $(BUILD)/power
POWER_RUN ?=

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) flow/power/breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
	  --out $(POWER_OUT) --run "$(POWER_RUN)"
