# qrec build

BUILD ?= build
THREADS ?= 4

# Outline of the layout: full (releases 1.0 to 1.1) or compact (release 1.2's
# derivative). The compact outline lays out the same netlist in build/compact,
# and its sign-off levels are qrec-compact and qrec-compact-holdoff.
QREC_OUTLINE ?= full
export QREC_OUTLINE
LAYOUT_BUILD = $(if $(filter full,$(QREC_OUTLINE)),$(BUILD),$(BUILD)/$(QREC_OUTLINE))
LEVEL_full = qrec
LEVEL_compact = qrec-compact
LEVEL = $(LEVEL_$(QREC_OUTLINE))
SIGNOFF_CONFIG = signoff/$(subst -,_,$(LEVEL)).toml
HOLDOFF_LEVEL = $(LEVEL)-holdoff
HOLDOFF_CONFIG = signoff/$(subst -,_,$(HOLDOFF_LEVEL)).toml

.PHONY: all cases model-test bench ci signoff

all: ci

# Tool commands and flow stages
-include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/mask.mk
-include eco/mask_layout.mk

# Generate test cases from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/qrec_model.py --self-test

# Early sign-off of the constraints, on the placed design once the flow sets EARLY_DESIGN
EARLY_DESIGN ?= $(SYNTH_NETLIST)

.PHONY: early
early: $(EARLY_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN) --out $(LAYOUT_BUILD)/signoff-early -j $(THREADS)

# Own gate-level checks
-include tests/tests.mk

# Checks that run on every landing
.PHONY: cases-check bench-check
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

bench-check:
	signoff run signoff/qrec.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)

ci: model-test cases-check bench-check rtl-equiv synth ci-flow equivalence early ci-compact

# The compact outline's floorplan through global placement, with the same
# checks, its floorplan check and the early sign-off of its level
.PHONY: ci-compact
ci-compact:
	$(MAKE) --no-print-directory ci-flow early QREC_OUTLINE=compact

# Sign-off of all five levels from a clean build
# Each outline's holdoff revision is made from that outline's base final
# database, and the full outline's mask revision from its base too. The two
# outlines are laid out side by side, each with FLOW_CORES jobs a stage. The
# whole DRC deck then starts first on the full outline's three new GDS, with
# DRC_FULL_THREADS jobs each. Beside it the sign-off runs go one at a time,
# each with THREADS jobs, in the order of SIGNOFF_LEVELS, and the project's
# own checks follow on all five layouts. A sign-off's own process takes up to
# 7 GB and a rule set of the deck up to 3.5 GB, and three sign-offs beside one
# deck ran out of the machine's 47 GB (run 20). At one or two jobs a GDS the
# extra rules are the kit's maximal rule set in one process of 5.1 to 7.1 GB,
# which took 6 h 36 min at two jobs beside the sign-offs (run 22). At three
# jobs they run in sets, and the latch-up set, on one core, set the time of
# two decks to 3 h 47 min (run 14). The derivative's two
# layouts are compared with the digests of release run 18, which stands in
# for a second run of their whole deck. The scan shift and four-state
# simulations are make targets of their own, named in SIGNOFF_SIMS, so
# sign-off fails while either is missing.
SIGNOFF_SIMS ?= scan-check xcheck
SIGNOFF_FLAGS ?=
HOLDOFF_SIGNOFF_OUT ?= $(BUILD)/signoff/$(HOLDOFF_LEVEL)
SIGNOFF_OUTLINES = full compact
SIGNOFF_LEVELS = qrec qrec-holdoff qrec-mask qrec-compact qrec-compact-holdoff
SIGNOFF_LOGS = $(BUILD)/signoff

.PHONY: signoff layouts own-checks release-compare

# Every revision of one outline to GDS, with their hand-off views
# The full outline's mask revision is a metal-only change on its base.
MASK_LEVELS = $(if $(filter full,$(QREC_OUTLINE)),qrec-mask)

layouts:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory holdoff-gds
	$(if $(MASK_LEVELS),$(MAKE) --no-print-directory mask-gds)
	$(MAKE) --no-print-directory handoff

# The project's own checks on both revisions of one outline
own-checks:
	@status=0; \
	echo "signoff: own checks of $(LEVEL)"; \
	for target in $(SIGNOFF_SIMS); do \
	  $(MAKE) --no-print-directory $$target GATE_NETLIST=$(FLOW_FINAL)/6_final.v || status=1; \
	done; \
	$(MAKE) --no-print-directory flow-final-checks || status=1; \
	echo "signoff: own checks of $(HOLDOFF_LEVEL)"; \
	$(MAKE) --no-print-directory holdoff-gate-checks || status=1; \
	$(MAKE) --no-print-directory holdoff-final-checks || status=1; \
	for level in $(MASK_LEVELS); do \
	  echo "signoff: own checks of $$level"; \
	  $(MAKE) --no-print-directory mask-gate-checks || status=1; \
	  $(MAKE) --no-print-directory mask-final-checks || status=1; \
	done; \
	exit $$status

# Release 1.2's derivative, rebuilt, against the digests of release run 18
# The check must also refuse the holdoff revision's files as the base's.
RELEASE_DIGESTS = tests/cases/release_12/layout_digests.txt

release-compare:
	@status=0; \
	$(PYTHON) flow/checks/same_layout.py --revision base --def $(FLOW_WORK)/final.def \
	  --gds $(FLOW_WORK)/final.gds --against $(RELEASE_DIGESTS) || status=1; \
	$(PYTHON) flow/checks/same_layout.py --revision holdoff --def $(HOLDOFF_RESULTS)/6_final.def \
	  --gds $(HOLDOFF_RESULTS)/6_final.gds --against $(RELEASE_DIGESTS) || status=1; \
	mkdir -p $(HOLDOFF_WORK); \
	$(PYTHON) flow/checks/same_layout.py --revision base --def $(HOLDOFF_RESULTS)/6_final.def \
	  --gds $(HOLDOFF_RESULTS)/6_final.gds --against $(RELEASE_DIGESTS) > $(HOLDOFF_WORK)/same_layout_swapped.log; \
	code=$$?; grep "^check" $(HOLDOFF_WORK)/same_layout_swapped.log | sed 's/^check /  holdoff as base: /'; \
	if [ $$code -ne 1 ]; then echo "check same_layout_refuses_swapped: FAIL exit $$code"; status=1; \
	else echo "check same_layout_refuses_swapped: PASS"; fi; \
	if [ $$status -ne 0 ]; then echo "release-compare: FAIL"; exit 1; fi; \
	echo "release-compare: PASS release 1.2's derivative layouts rebuild equal to release run 18's"

.PHONY: signoff
signoff:
	rm -rf $(SYNTH_DIR) $(BUILD)/flow $(BUILD)/compact $(HOLDOFF_DIR) $(MASK_DIR) $(BUILD)/handoff $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory holdoff-synth
	$(MAKE) --no-print-directory mask-synth
	@mkdir -p $(SIGNOFF_LOGS); status=0; pids=""; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  echo "signoff: layouts of the $$outline outline, log in $(SIGNOFF_LOGS)/layouts-$$outline.log"; \
	  $(MAKE) --no-print-directory layouts QREC_OUTLINE=$$outline > $(SIGNOFF_LOGS)/layouts-$$outline.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for outline in $(SIGNOFF_OUTLINES); do grep "^handoff.*PASS\|^handoff.*FAIL\|^check" $(SIGNOFF_LOGS)/layouts-$$outline.log; done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, a layout was not built"; exit 1; fi; \
	$(MAKE) --no-print-directory drc-full QREC_OUTLINE=full THREADS=$(DRC_FULL_THREADS) \
	  > $(SIGNOFF_LOGS)/drc-full.log 2>&1 & deck=$$!; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-levels LEVELS=$$level || status=1; \
	done; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  $(MAKE) --no-print-directory own-checks QREC_OUTLINE=$$outline || status=1; \
	done; \
	$(MAKE) --no-print-directory release-compare QREC_OUTLINE=compact || status=1; \
	wait $$deck || status=1; \
	cat $(SIGNOFF_LOGS)/drc-full.log; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; else echo "signoff: PASS"; fi; \
	exit $$status

# Sign-off of the levels named in LEVELS, side by side
# Each level's configuration is signoff/NAME.toml with - written as _, and
# its results go to $(SIGNOFF_LOGS)/NAME.
.PHONY: signoff-levels
signoff-levels:
	@mkdir -p $(SIGNOFF_LOGS); status=0; pids=""; \
	for level in $(LEVELS); do \
	  config=signoff/$$(echo $$level | tr - _).toml; \
	  signoff run $$config --out $(SIGNOFF_LOGS)/$$level -j $(THREADS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do cat $(SIGNOFF_LOGS)/$$level.log; done; \
	exit $$status

# Sign-off of one outline's two revisions, side by side
.PHONY: signoff-pair
signoff-pair:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOGS)/$(LEVEL).log 2>&1 & base=$$!; \
	signoff run $(HOLDOFF_CONFIG) --out $(HOLDOFF_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOGS)/$(HOLDOFF_LEVEL).log 2>&1 & revision=$$!; \
	wait $$base || status=1; \
	wait $$revision || status=1; \
	cat $(SIGNOFF_LOGS)/$(LEVEL).log $(SIGNOFF_LOGS)/$(HOLDOFF_LEVEL).log; \
	exit $$status

# The kit's whole DRC deck on every revision's final GDS, of one outline
# A release run of over 10,000 cells leaves the kit's extra rules out, so the
# drc check runs again without the release bars, on the same layouts. Each
# run must end with its drc check passed, every rule set read and no other
# check failed.
DRC_FULL_OUT ?= $(BUILD)/signoff/drc-full
DRC_FULL_THREADS ?= 2
DRC_FULL_LEVELS = $(LEVEL) $(HOLDOFF_LEVEL) $(MASK_LEVELS)

.PHONY: drc-full
drc-full:
	@mkdir -p $(DRC_FULL_OUT); status=0; pids=""; \
	echo "drc-full: the whole deck on $(DRC_FULL_LEVELS), logs in $(DRC_FULL_OUT)"; \
	for name in $(DRC_FULL_LEVELS); do \
	  config=signoff/$$(echo $$name | tr - _).toml; \
	  signoff run $$config --only drc --out $(DRC_FULL_OUT)/$$name -j $(THREADS) \
	    > $(DRC_FULL_OUT)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(DRC_FULL_LEVELS); do \
	  log=$(DRC_FULL_OUT)/$$name.log; \
	  cat $$log; \
	  if ! grep -q "^ *PASS  *drc " $$log; then echo "drc-full $$name: FAIL, no passed drc check"; status=1; \
	  elif grep -q "extra rules were not run" $$log; then echo "drc-full $$name: FAIL, the extra rules were left out"; status=1; \
	  elif ! tail -1 $$log | grep -q "^SIGNOFF PARTIAL"; then echo "drc-full $$name: FAIL, $$(tail -1 $$log)"; status=1; \
	  else echo "drc-full $$name: PASS"; fi; \
	done; \
	exit $$status
