# qrec build

BUILD ?= build
THREADS ?= 4

.PHONY: all cases model-test bench ci signoff

all: ci

# Tool commands and flow stages
-include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include eco/eco.mk

# Generate test cases from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/qrec_model.py --self-test

# Early sign-off of the constraints, on the placed design once the flow sets EARLY_DESIGN
EARLY_DESIGN ?= $(SYNTH_NETLIST)

.PHONY: early
early: $(EARLY_DESIGN)
	signoff run signoff/qrec.toml --early $(EARLY_DESIGN) --out $(BUILD)/signoff-early -j $(THREADS)

# Own gate-level checks
-include tests/tests.mk

# Checks that run on every landing
.PHONY: cases-check bench-check
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

bench-check:
	signoff run signoff/qrec.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)

ci: model-test cases-check bench-check rtl-equiv synth ci-flow equivalence early

# Sign-off of both revisions from a clean build
# The holdoff revision is made from the base's final database. Both sign-off
# runs go side by side, each with THREADS jobs, and the project's own checks
# follow on both layouts. The whole DRC deck starts beside them, with
# DRC_FULL_THREADS jobs a revision, since its latch-up rule set runs on one
# core for hours and each other rule set takes up to 4.3 GB. The scan shift and four-state simulations are make
# targets of their own, named in SIGNOFF_SIMS, so sign-off fails while either
# is missing.
SIGNOFF_SIMS ?= scan-check xcheck
SIGNOFF_FLAGS ?=
HOLDOFF_SIGNOFF_OUT ?= $(BUILD)/signoff/qrec-holdoff

.PHONY: signoff
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(HOLDOFF_DIR) $(HANDOFF_DIR) $(BUILD)/signoff
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory holdoff-gds
	$(MAKE) --no-print-directory handoff
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(MAKE) --no-print-directory drc-full THREADS=$(DRC_FULL_THREADS) > $(BUILD)/signoff/drc-full.log 2>&1 & deck=$$!; \
	signoff run signoff/qrec.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  > $(BUILD)/signoff/qrec.log 2>&1 & base=$$!; \
	signoff run signoff/qrec_holdoff.toml --out $(HOLDOFF_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  > $(BUILD)/signoff/qrec-holdoff.log 2>&1 & revision=$$!; \
	wait $$base || status=1; \
	wait $$revision || status=1; \
	cat $(BUILD)/signoff/qrec.log $(BUILD)/signoff/qrec-holdoff.log; \
	echo "signoff: own checks of the base revision"; \
	for target in $(SIGNOFF_SIMS); do \
	  $(MAKE) --no-print-directory $$target GATE_NETLIST=$(FLOW_FINAL)/6_final.v || status=1; \
	done; \
	$(MAKE) --no-print-directory flow-final-checks || status=1; \
	echo "signoff: own checks of the holdoff revision"; \
	$(MAKE) --no-print-directory holdoff-gate-checks || status=1; \
	$(MAKE) --no-print-directory holdoff-final-checks || status=1; \
	wait $$deck || status=1; \
	cat $(BUILD)/signoff/drc-full.log; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; else echo "signoff: PASS"; fi; \
	exit $$status

# The kit's whole DRC deck on both revisions' final GDS
# A release run of over 10,000 cells leaves the kit's extra rules out, so the
# drc check runs again without the release bars, on the same layouts. Its
# latch-up rule set runs on one core for about three hours. Each run must end
# with its drc check passed, every rule set read and no other check failed.
DRC_FULL_OUT ?= $(BUILD)/signoff/drc-full
DRC_FULL_THREADS ?= 3

.PHONY: drc-full
drc-full:
	@mkdir -p $(DRC_FULL_OUT); status=0; \
	echo "drc-full: the whole deck on both revisions, logs in $(DRC_FULL_OUT)"; \
	signoff run signoff/qrec.toml --only drc --out $(DRC_FULL_OUT)/qrec -j $(THREADS) \
	  > $(DRC_FULL_OUT)/qrec.log 2>&1 & base=$$!; \
	signoff run signoff/qrec_holdoff.toml --only drc --out $(DRC_FULL_OUT)/qrec-holdoff -j $(THREADS) \
	  > $(DRC_FULL_OUT)/qrec-holdoff.log 2>&1 & revision=$$!; \
	wait $$base || status=1; \
	wait $$revision || status=1; \
	for name in qrec qrec-holdoff; do \
	  log=$(DRC_FULL_OUT)/$$name.log; \
	  cat $$log; \
	  if ! grep -q "^ *PASS  *drc " $$log; then echo "drc-full $$name: FAIL, no passed drc check"; status=1; \
	  elif grep -q "extra rules were not run" $$log; then echo "drc-full $$name: FAIL, the extra rules were left out"; status=1; \
	  elif ! tail -1 $$log | grep -q "^SIGNOFF PARTIAL"; then echo "drc-full $$name: FAIL, $$(tail -1 $$log)"; status=1; \
	  else echo "drc-full $$name: PASS"; fi; \
	done; \
	exit $$status
