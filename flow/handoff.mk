# Hand-off views of both revisions

HANDOFF_DIR := $(abspath $(BUILD)/handoff)
HANDOFF_REVISIONS = base holdoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_VARIANT_base = $(ECO_VARIANT)
HANDOFF_VARIANT_holdoff = holdoff
HANDOFF_VIEW_SDC = $(HANDOFF_DIR)/qrec_views.sdc
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PYTHON_EXE ?= python3

# The platform has one set of extraction rules, at nominal. Sign-off times the slow corner
# with 12% more capacitance and the fast corner with 12% less, so the views do the same.
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_typ = 1
HANDOFF_CAP_SCALE_fast = 0.88

.PHONY: handoff handoff-compare $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
	@$(handoff_compare)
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
