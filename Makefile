# qrec build

BUILD ?= build
THREADS ?= 4

.PHONY: all cases model-test bench ci signoff

all: ci

# Tool commands and flow stages
-include tools/tools.mk
-include flow/flow.mk

# Generate test cases from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/qrec_model.py --self-test
