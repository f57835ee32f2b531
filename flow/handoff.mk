# Hand-off views of each revision

HANDOFF_DIR := $(abspath $(LAYOUT_BUILD)/handoff)
# The full outline's base carries spares, and its mask revision is made on them
HANDOFF_REVISIONS = base holdoff $(if $(filter full,$(QREC_OUTLINE)),mask)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_VARIANT_base = $(ECO_VARIANT)
HANDOFF_VARIANT_holdoff = holdoff
HANDOFF_VARIANT_mask = mask
HANDOFF_VIEW_SDC = $(HANDOFF_DIR)/qrec_views.sdc
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PYTHON_EXE ?= python3

# The platform has one set of extraction rules, at nominal. Sign-off times the slow corner
# with 12% more capacitance and the fast corner with 12% less, so the views do the same.
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_typ = 1
HANDOFF_CAP_SCALE_fast = 0.88

.PHONY: handoff handoff-compare $(addprefix handoff-,$(HANDOFF_REVISIONS)) handoff-trial handoff-trial-faults \
	$(addprefix handoff-trial-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
	@$(handoff_compare)
	@$(if $(filter full,$(QREC_OUTLINE)),$(MAKE) --no-print-directory handoff-shapes,$(MAKE) --no-print-directory handoff-pin-order)
	@$(MAKE) --no-print-directory handoff-trial
	@echo "handoff: PASS, views in $(HANDOFF_DIR)"

# Constraints of the timing views, without the port environment
$(HANDOFF_VIEW_SDC): $(FLOW_SDC) flow/handoff/view_sdc.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/handoff/view_sdc.py $(FLOW_SDC) --output $@

# Views of one revision, from its final database
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: $(HANDOFF_VIEW_SDC)
	@variant=$(HANDOFF_VARIANT_$*); \
	results=$(FLOW_WORK)/results/ihp-sg13g2/qrec/$$variant; \
	logs=$(FLOW_WORK)/logs/ihp-sg13g2/qrec/$$variant; \
	out=$(HANDOFF_DIR)/$*; \
	for file in odb def v gds; do \
	  test -s $$results/6_final.$$file || { echo "handoff $*: FAIL no $$results/6_final.$$file"; exit 1; }; \
	done; \
	echo "handoff $*: views of $$results into $$out"; \
	rm -rf $$out; mkdir -p $$out; \
	cp $$results/6_final.gds $$out/qrec.gds; \
	cp $$results/6_final.v $$out/qrec.v; \
	run() { stem=$$1; shift; \
	  $(ORFS) run FLOW_VARIANT=$$variant RUN_LOG_NAME_STEM=$$stem HANDOFF_OUT=$$out "$$@" > /dev/null 2>&1; \
	  code=$$?; grep -h "^handoff\|^check\|^Error" $$logs/$$stem.log; \
	  [ $$code -eq 0 ] || { echo "handoff $*: FAIL $$stem, log in $$logs/$$stem.log"; exit 1; }; }; \
	run 8_handoff_abstract RUN_SCRIPT=$(abspath flow/handoff/abstract.tcl); \
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) scale=$(HANDOFF_CAP_SCALE_slow);; typ) scale=$(HANDOFF_CAP_SCALE_typ);; \
	    fast) scale=$(HANDOFF_CAP_SCALE_fast);; *) echo "handoff $*: FAIL no scale for $$corner"; exit 1;; esac; \
	  run 8_handoff_$$corner RUN_SCRIPT=$(abspath flow/handoff/corner_views.tcl) CORNERS=$$corner \
	    HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_CAP_SCALE=$$scale; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  run 8_handoff_$$mode RUN_SCRIPT=$(abspath flow/handoff/mode_sdc.tcl) CORNERS="$(HANDOFF_CORNERS)" \
	    HANDOFF_MODE_SDC=$(abspath flow/constraints/qrec_$$mode.sdc); \
	done; \
	status=0; \
	for view in lef $(HANDOFF_CORNERS); do \
	  HANDOFF_VIEW=$$view HANDOFF_OUT=$$out HANDOFF_DEF=$$results/6_final.def HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	    $(OPENROAD_EXE) -exit -no_init -no_splash $(abspath flow/handoff/check_views.tcl) > $$out/check_$$view.log 2>&1 \
	    || status=1; \
	  grep -h "^check\|^handoff\|^Error" $$out/check_$$view.log; \
	done; \
	$(PYTHON_EXE) flow/handoff/check_views.py --lef $$out/qrec.lef --gds $$out/qrec.gds \
	  --libs $(foreach corner,$(HANDOFF_CORNERS),$$out/qrec_$(corner).lib) || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff $*: FAIL"; exit 1; fi; \
	echo "handoff $*: PASS"

# The revisions share ports, pins and outline
# Their abstracts are compared without comment lines, which carry the writer's stamp.
define handoff_compare
status=0; \
	for file in qrec.lef qrec_pins.csv; do \
	  for revision in $(HANDOFF_REVISIONS); do \
	    test -s $(HANDOFF_DIR)/$$revision/$$file || { echo "check handoff_same_$$file: FAIL no $(HANDOFF_DIR)/$$revision/$$file"; status=1; }; \
	  done; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	set -- $(HANDOFF_REVISIONS); first=$$1; shift; \
	for revision in "$$@"; do \
	  grep -v '^ *#' $(HANDOFF_DIR)/$$first/qrec.lef > $(HANDOFF_DIR)/$$first.lef.bare; \
	  grep -v '^ *#' $(HANDOFF_DIR)/$$revision/qrec.lef > $(HANDOFF_DIR)/$$revision.lef.bare; \
	  if diff $(HANDOFF_DIR)/$$first.lef.bare $(HANDOFF_DIR)/$$revision.lef.bare \
	    > $(HANDOFF_DIR)/lef_$$first-$$revision.diff; then \
	    echo "check handoff_same_lef: PASS $$first and $$revision"; \
	  else \
	    echo "check handoff_same_lef: FAIL $$first and $$revision differ, $$(grep -c '^[<>]' $(HANDOFF_DIR)/lef_$$first-$$revision.diff) lines in $(HANDOFF_DIR)/lef_$$first-$$revision.diff"; \
	    status=1; \
	  fi; \
	  if diff $(HANDOFF_DIR)/$$first/qrec_pins.csv $(HANDOFF_DIR)/$$revision/qrec_pins.csv \
	    > $(HANDOFF_DIR)/pins_$$first-$$revision.diff; then \
	    echo "check handoff_same_pins: PASS $$first and $$revision"; \
	  else \
	    echo "check handoff_same_pins: FAIL $$first and $$revision differ, $$(grep -c '^[<>]' $(HANDOFF_DIR)/pins_$$first-$$revision.diff) lines in $(HANDOFF_DIR)/pins_$$first-$$revision.diff"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

handoff-compare:
	@$(handoff_compare)

# Keep-out trial of each revision's abstract
# The chip places the abstract with a stand-in monitor in the keep-out. Set
# HANDOFF_VIEWS to try the views of another build.
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_TRIAL_DIR = $(HANDOFF_DIR)/trial
HANDOFF_TRIAL_SCRIPT = $(abspath flow/handoff/keepout_trial.tcl)
HANDOFF_TRIAL_CASES = $(wildcard tests/cases/keepout_trial/*.lef)

handoff-trial: $(addprefix handoff-trial-,$(HANDOFF_REVISIONS)) handoff-trial-faults

$(addprefix handoff-trial-,$(HANDOFF_REVISIONS)): handoff-trial-%:
	@echo "handoff trial $*: $(abspath $(HANDOFF_VIEWS))/$*/qrec.lef"
	@log=$(FLOW_WORK)/logs/ihp-sg13g2/qrec/$(HANDOFF_VARIANT_$*)/8_handoff_trial.log; \
	HANDOFF_TRIAL_ABSTRACT=$(abspath $(HANDOFF_VIEWS))/$*/qrec.lef HANDOFF_TRIAL_OUT=$(HANDOFF_TRIAL_DIR)/$* \
	  $(ORFS) run FLOW_VARIANT=$(HANDOFF_VARIANT_$*) RUN_LOG_NAME_STEM=8_handoff_trial \
	  RUN_SCRIPT=$(HANDOFF_TRIAL_SCRIPT) > /dev/null 2>&1; \
	code=$$?; grep -h "^handoff\|^check\|^Error\| overlaps " $$log; \
	[ $$code -eq 0 ] || { echo "handoff trial $*: FAIL, log in $$log"; exit 1; }

# The trial must refuse each bad abstract, and a monitor one site wider or one row taller
# A case counts as refused only on the trial's own FAIL line, not on a crash.
handoff-trial-faults:
	@status=0; \
	logs=$(FLOW_WORK)/logs/ihp-sg13g2/qrec/$(ECO_VARIANT); \
	refuse() { name=$$1; abstract=$$2; grow=$$3; \
	  HANDOFF_TRIAL_ABSTRACT=$$abstract HANDOFF_TRIAL_OUT=$(HANDOFF_TRIAL_DIR)/$$name HANDOFF_TRIAL_GROW="$$grow" \
	    $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=8_handoff_trial_$$name \
	    RUN_SCRIPT=$(HANDOFF_TRIAL_SCRIPT) > /dev/null 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q "^handoff trial: FAIL$$" $$logs/8_handoff_trial_$$name.log; then \
	    grep -h "^check.*FAIL" $$logs/8_handoff_trial_$$name.log | sed 's/^/  /'; \
	    echo "check keepout_trial_refuses_$$name: PASS"; \
	  else \
	    echo "check keepout_trial_refuses_$$name: FAIL exit $$code, log in $$logs/8_handoff_trial_$$name.log"; \
	    status=1; \
	  fi; }; \
	for case in $(HANDOFF_TRIAL_CASES); do \
	  refuse $$(basename $$case .lef) $(abspath .)/$$case "0 0"; \
	done; \
	refuse wider_monitor $(abspath $(HANDOFF_VIEWS))/base/qrec.lef "1 0"; \
	refuse taller_monitor $(abspath $(HANDOFF_VIEWS))/base/qrec.lef "0 1"; \
	exit $$status

# The abstract of each revision against the shapes of release 1.0.1, so that
# the block stays a drop-in for the chip
HANDOFF_SHAPES = tests/cases/handoff_101/abstract_shapes.txt

.PHONY: handoff-shapes
handoff-shapes:
	@for revision in $(HANDOFF_REVISIONS); do \
	  $(PYTHON) flow/handoff/abstract_shapes.py --lef $(HANDOFF_DIR)/$$revision/qrec.lef \
	    --against $(HANDOFF_SHAPES) || exit 1; \
	done


# Another outline has its own outline and pin positions, so its abstract is
# not held to release 1.0.1's shapes. Its pins keep release 1.1's names,
# edges and order instead, and the check must refuse a list in which two
# pins have traded places.
RELEASE_PINS = flow/handoff/qrec_pins.csv

.PHONY: handoff-pin-order
handoff-pin-order:
	@status=0; \
	$(PYTHON) flow/handoff/pin_order.py --pins $(HANDOFF_DIR)/base/qrec_pins.csv --against $(RELEASE_PINS) || status=1; \
	$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  rows = [k for k, line in enumerate(lines) if line.split(",")[0] in ("ev0_data[0]", "ev0_data[1]")]; \
	  a, b = (lines[k].split(",") for k in rows); a[5], b[5] = b[5], a[5]; \
	  lines[rows[0]], lines[rows[1]] = ",".join(a), ",".join(b); print("\n".join(lines))' \
	  $(HANDOFF_DIR)/base/qrec_pins.csv > $(HANDOFF_DIR)/pins_swapped.csv; \
	$(PYTHON) flow/handoff/pin_order.py --pins $(HANDOFF_DIR)/pins_swapped.csv --against $(RELEASE_PINS) \
	  > $(HANDOFF_DIR)/pins_swapped.log; code=$$?; \
	grep "^check" $(HANDOFF_DIR)/pins_swapped.log | sed 's/^check /  two pins swapped: /'; \
	if [ $$code -ne 1 ]; then echo "check pin_order_refuses_swapped: FAIL exit $$code"; status=1; \
	else echo "check pin_order_refuses_swapped: PASS"; fi; \
	exit $$status
