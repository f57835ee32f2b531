# Simulator commands of the scan and reset checks

GATE_SIM_THREADS ?= 4

.PHONY: scan-sim xcheck-sim

# Scan shift on the Liberty cell models that the bench generator wrote
scan-sim:
	@echo "scan: poppy, $(GATE_SIM_THREADS) threads, log in $(SCAN_DIR)/sim.log"
	@poppy sim -f $(SCAN_DIR)/files.f --top qrec_scan_tb --timescale 1ns/1ps \
	  --threads $(GATE_SIM_THREADS) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -v ": warning:" $(SCAN_DIR)/sim.log; \
	  test $$status -eq 0 || echo "scan: poppy exit $$status"; exit $$status

# Reset check on the kit's cell models, without timing
# Registers start unknown, which is the simulator's default, so -initreg is
# left out on purpose.
xcheck-sim:
	@echo "xcheck: poppy, $(GATE_SIM_THREADS) threads, log in $(XCHECK_DIR)/sim.log"
	@poppy sim -f $(XCHECK_DIR)/files.f +define+FUNCTIONAL -nospecify --top qrec_xcheck_tb \
	  --threads $(GATE_SIM_THREADS) > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	  grep -v ": warning:" $(XCHECK_DIR)/sim.log; \
	  test $$status -eq 0 || echo "xcheck: poppy exit $$status"; exit $$status
