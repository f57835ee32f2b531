# qrec build

BUILD ?= build
THREADS ?= 4

.PHONY: all cases model-test bench ci signoff

all: ci

# Tool commands and flow stages
-include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk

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

ci: model-test cases-check bench-check synth ci-flow equivalence early
