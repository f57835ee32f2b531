# Baseline holdoff revision

HOLDOFF_DIR = $(BUILD)/holdoff
# Work of the revision's own checks on this outline's layout
HOLDOFF_WORK = $(LAYOUT_BUILD)/holdoff
HOLDOFF_SRC = $(HOLDOFF_DIR)/src
HOLDOFF_SYNTH_DIR = $(HOLDOFF_DIR)/synth
HOLDOFF_NETLIST = $(HOLDOFF_SYNTH_DIR)/qrec.v
HOLDOFF_VARIANT = holdoff
HOLDOFF_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/qrec/$(HOLDOFF_VARIANT)
HOLDOFF_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/qrec/$(HOLDOFF_VARIANT)
HOLDOFF_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/qrec/$(HOLDOFF_VARIANT)
HOLDOFF_PATCHES = $(wildcard eco/holdoff_rtl.patch eco/holdoff_bench.patch)
HOLDOFF_SCRIPTS = $(sort $(wildcard eco/layout/*.tcl)) flow/config.mk $(OUTLINE_CONFIG)

.PHONY: holdoff-src holdoff-synth holdoff-layout holdoff-gds

# Copy the base sources and apply the patches
# The copy's design description names the copy's files, so that synthesis,
# simulation and sign-off read the patched sources. Files of the installed kit
# keep their paths.
# Each step is redone when the content of its inputs changes, whatever their
# dates: a digest of them is kept beside the step's output.
HOLDOFF_SOURCES = design.json $(HOLDOFF_PATCHES) $(sort $(shell find rtl tb tests -type f))

$(HOLDOFF_DIR)/src.inputs: FORCE
	@mkdir -p $(@D); digest=$$(cat $(HOLDOFF_SOURCES) | sha256sum | cut -d' ' -f1); \
	[ "$$(cat $@ 2>/dev/null)" = "$$digest" ] || echo $$digest > $@

$(HOLDOFF_SRC)/design.json: $(HOLDOFF_DIR)/src.inputs
	rm -rf $(HOLDOFF_SRC)
	mkdir -p $(HOLDOFF_SRC)
	cp -r rtl tb tests $(HOLDOFF_SRC)/
	for patch in $(HOLDOFF_PATCHES); do \
	  echo "holdoff: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(HOLDOFF_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  source, copy = sys.argv[1], sys.argv[2]; \
	  design = json.load(open(source)); \
	  move = lambda paths: [path if path.startswith(("$$", "/")) else copy + "/" + path for path in paths]; \
	  design["files"] = move(design["files"]); \
	  design["inc"] = move(design["inc"]); \
	  design["bench"]["files"] = move(design["bench"]["files"]); \
	  design["bench"]["inc"] = move(design["bench"]["inc"]); \
	  design["bench"]["data"] = move(design["bench"]["data"]); \
	  json.dump(design, open(copy + "/design.json", "w"), indent=2)' design.json $(HOLDOFF_SRC)

holdoff-src: $(HOLDOFF_SRC)/design.json

# Synthesize the patched sources
HOLDOFF_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HOLDOFF_SRC)/design.json"))["files"]))' 2>/dev/null)

# The synthesis target owns the netlist's own rule, so this one keeps a stamp.
$(HOLDOFF_SYNTH_DIR)/synth.stamp: $(HOLDOFF_SRC)/design.json
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(HOLDOFF_SRC)/design.json \
	  RTL_FILES="$(HOLDOFF_RTL_FILES)" SYNTH_DIR=$(HOLDOFF_SYNTH_DIR) SYNTH_NETLIST=$(HOLDOFF_NETLIST)
	touch $@

holdoff-synth: $(HOLDOFF_SYNTH_DIR)/synth.stamp

# Change the routed base layout
# The stage finds the registers whose next state the change rewrites, and
# lists them in eco_changes.txt with the new flops and the removed cells.
# New cells are placed beside their pins and only they are legalized. Fill is
# taken out this far (um) around each, so that the legalizer finds room.
export QREC_HOLDOFF_FILL_REACH = 40
# A new flop joins a leaf of its clock within this reach (um) of its place,
# the earliest leaf that has no new load yet, so that the added loads do not
# make the latest leaf later. The capture flops need about 100 um.
export QREC_HOLDOFF_LEAF_REACH = 120
export QREC_HOLDOFF_MAX_CELLS = 250
export QREC_HOLDOFF_HOLD_MARGIN = 0.1
export QREC_HOLDOFF_SETUP_MARGIN = 0.1
# The stage writes the fill stage of its own variant, which the stock final
# stage then reports and streams.
# The stage's digest covers its scripts, the flow settings and its own settings.
$(FLOW_WORK)/holdoff.inputs: FORCE
	@mkdir -p $(@D); digest=$$({ cat $(HOLDOFF_SCRIPTS); env | grep '^QREC_HOLDOFF_' | sort; } \
	  | sha256sum | cut -d' ' -f1); \
	[ "$$(cat $@ 2>/dev/null)" = "$$digest" ] || echo $$digest > $@

$(HOLDOFF_RESULTS)/6_1_fill.odb: $(FLOW_FINAL)/6_final.gds $(HOLDOFF_SYNTH_DIR)/synth.stamp $(FLOW_WORK)/holdoff.inputs
	rm -f $(HOLDOFF_RESULTS)/6_final.* $(HOLDOFF_REPORTS)/8_congestion.rpt
	$(ORFS) run FLOW_VARIANT=$(HOLDOFF_VARIANT) RUN_SCRIPT=$(abspath eco/layout/holdoff.tcl) \
	  RUN_LOG_NAME_STEM=8_holdoff QREC_HOLDOFF_SOURCE=$(FLOW_FINAL) \
	  QREC_HOLDOFF_NETLIST=$(abspath $(HOLDOFF_NETLIST)) \
	  QREC_HOLDOFF_CHAINS=$(FLOW_REPORTS)/3_scan_chains.rpt

$(HOLDOFF_RESULTS)/6_final.gds: $(HOLDOFF_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(HOLDOFF_VARIANT) do-6_report
	$(call write_final_def,$(HOLDOFF_VARIANT))
	$(ORFS) FLOW_VARIANT=$(HOLDOFF_VARIANT) do-gds

$(FLOW_WORK)/holdoff.png: $(HOLDOFF_RESULTS)/6_final.gds flow/place/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(HOLDOFF_RESULTS)/6_final.def IMAGE_FILE=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(IMAGE_EXE) -no_init -exit flow/place/image.tcl

holdoff-layout: $(HOLDOFF_RESULTS)/6_1_fill.odb

holdoff-gds: $(HOLDOFF_RESULTS)/6_final.gds $(FLOW_WORK)/holdoff.png

# Own checks of the revision's layout
.PHONY: holdoff-clock-check holdoff-overflow-check holdoff-tm2-check holdoff-floorplan-check \
	holdoff-final-checks holdoff-gate-checks

holdoff-clock-check: $(HOLDOFF_RESULTS)/6_final.gds
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(ORFS) run FLOW_VARIANT=$(HOLDOFF_VARIANT) RUN_SCRIPT=$(abspath flow/checks/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=6_clock_$$corner CORNERS=$$corner CHECK_SDC=$(abspath $(FLOW_SDC)) > /dev/null 2>&1 \
	    || status=1; \
	  grep "^clock report\|^check " $(HOLDOFF_LOGS)/6_clock_$$corner.log || status=1; \
	done; \
	exit $$status

# The stage counts the gcell edges that its incremental global route left
holdoff-overflow-check: $(HOLDOFF_RESULTS)/6_final.gds
	@edges=$$(sed -n 's/^Gcell edges over their derated capacity: //p' $(HOLDOFF_REPORTS)/8_holdoff.rpt); \
	if [ "$$edges" = "0" ]; then \
	  echo "check holdoff_grt_overflow: PASS no gcell edge over its derated capacity"; \
	else \
	  echo "check holdoff_grt_overflow: FAIL $${edges:-unknown} gcell edges over their derated capacity"; exit 1; \
	fi

holdoff-tm2-check: $(HOLDOFF_RESULTS)/6_final.gds
	$(PYTHON) flow/checks/tm2_spacing.py $< --report $(HOLDOFF_REPORTS)/6_tm2_spacing.lyrdb

# The revision keeps the base floorplan, so its final layout is held to the
# same targets, with the chains that the stage wrote. The spare reach holds
# the base's registers, since the new flops are placed by their pins.
holdoff-floorplan-check: $(HOLDOFF_RESULTS)/6_final.gds
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --outline $(QREC_OUTLINE) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(HOLDOFF_RESULTS)/6_final.def \
	  --size $(FLOW_REPORTS)/2_floorplan_size.rpt --chains $(HOLDOFF_REPORTS)/3_scan_chains.rpt \
	  --reach-chains $(FLOW_REPORTS)/3_scan_chains.rpt --gds $(HOLDOFF_RESULTS)/6_final.gds

# The frozen check's except list names exactly what the stage reports
# make holdoff-frozen-list writes the list into the configuration from the
# report. The check fails while they differ, and is seen to fail on a copy of
# the configuration without its first name.
HOLDOFF_CHANGES = $(HOLDOFF_REPORTS)/eco_changes.txt

.PHONY: holdoff-frozen-list holdoff-frozen-list-check
holdoff-frozen-list: $(HOLDOFF_RESULTS)/6_1_fill.odb
	$(PYTHON) eco/frozen_list.py --changes $(HOLDOFF_CHANGES) --config $(HOLDOFF_CONFIG) --write

holdoff-frozen-list-check: $(HOLDOFF_RESULTS)/6_1_fill.odb
	@status=0; \
	$(PYTHON) eco/frozen_list.py --changes $(HOLDOFF_CHANGES) --config $(HOLDOFF_CONFIG) || status=1; \
	mkdir -p $(HOLDOFF_WORK); \
	sed '0,/^  "/{/^  "/d}' $(HOLDOFF_CONFIG) > $(HOLDOFF_WORK)/frozen_short.toml; \
	$(PYTHON) eco/frozen_list.py --changes $(HOLDOFF_CHANGES) --config $(HOLDOFF_WORK)/frozen_short.toml \
	  > $(HOLDOFF_WORK)/frozen_short.log && status=1; \
	grep "^check" $(HOLDOFF_WORK)/frozen_short.log | sed 's/^check holdoff_frozen_list:/  one name short:/'; \
	exit $$status

holdoff-final-checks:
	@status=0; \
	$(MAKE) --no-print-directory holdoff-frozen-list-check || status=1; \
	$(MAKE) --no-print-directory holdoff-clock-check || status=1; \
	$(MAKE) --no-print-directory holdoff-overflow-check || status=1; \
	$(MAKE) --no-print-directory holdoff-tm2-check || status=1; \
	$(MAKE) --no-print-directory holdoff-floorplan-check || status=1; \
	exit $$status

# Scan shift and four-state reset on the revision's final netlist
holdoff-gate-checks:
	@status=0; \
	for target in $(SIGNOFF_SIMS); do \
	  $(MAKE) --no-print-directory $$target GATE_NETLIST=$(HOLDOFF_RESULTS)/6_final.v \
	    GATE_CHAINS=$(HOLDOFF_REPORTS)/3_scan_chains.rpt GATE_DIR=$(HOLDOFF_WORK)/gate || status=1; \
	done; \
	exit $$status

# An ECO on the final database is fenced out of the keep-out
# The probe asks the legalizer and the router for the corner on the base's
# final database, and again on a copy of it without the keep-out's blockages,
# which it must then let in.
KEEPOUT_PROBE = $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath eco/layout/keepout_probe.tcl) \
	QREC_PROBE_SOURCE=$(FLOW_FINAL) QREC_PROBE_SIZE=$(FLOW_REPORTS)/2_floorplan_size.rpt \
	QREC_PROBE_CELL=sg13g2_buf_1

.PHONY: eco-keepout-check
eco-keepout-check: $(FLOW_FINAL)/6_final.gds
	@status=0; \
	$(KEEPOUT_PROBE) RUN_LOG_NAME_STEM=8_keepout_probe > /dev/null 2>&1 || status=1; \
	grep "^check \|^keepout probe" $(FINAL_LOGS)/8_keepout_probe.log || status=1; \
	$(KEEPOUT_PROBE) RUN_LOG_NAME_STEM=8_keepout_probe_stripped QREC_PROBE_STRIP=1 > /dev/null 2>&1 \
	  && status=1; \
	grep "^check \|^keepout probe" $(FINAL_LOGS)/8_keepout_probe_stripped.log; \
	if [ $$status -ne 0 ]; then \
	  echo "check eco_keepout: FAIL, logs in $(FINAL_LOGS)/8_keepout_probe*.log"; exit 1; \
	fi; \
	echo "check eco_keepout: PASS the final database fences the corner, and the probe lets a cell in once the fence is taken out"
