# Own gate-level checks

# Simulator commands
-include tools/gate_sim.mk

PDK_ROOT ?= /opt/pdk
GATE_DIR ?= $(LAYOUT_BUILD)/gate
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Check the flow's latest netlist, or the placed one without the flow
ifdef FLOW_RESULTS
GATE_NETLIST ?= $(EQ_NETLIST)
GATE_CHAINS ?= $(FLOW_REPORTS)/3_scan_chains.rpt
else
GATE_NETLIST ?= $(BUILD)/flow/results/ihp-sg13g2/qrec/base/3_place.v
GATE_CHAINS ?= $(BUILD)/flow/reports/ihp-sg13g2/qrec/base/3_scan_chains.rpt
endif

.PHONY: gate-checks scan-bench scan-check xcheck-files xcheck

gate-checks: scan-check xcheck

# Scan shift through every chain
SCAN_DIR = $(GATE_DIR)/scan

scan-bench: $(GATE_NETLIST)
	@rm -rf $(SCAN_DIR)
	@echo "scan: $(GATE_NETLIST), chains from $(GATE_CHAINS)"
	@python3 tests/scan/gen_scan_bench.py --netlist $(GATE_NETLIST) --chains $(GATE_CHAINS) \
	  --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --macro-liberty $(foreach macro,$(GATE_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	  --models tests/scan/sg13g2_slgcp_1.v --out $(SCAN_DIR)

scan-sim: scan-bench

# Pass only on the bench's own PASS line, so that a missing simulator rule fails
scan-check: scan-sim
	@grep -q "^scan: PASS" $(SCAN_DIR)/sim.log 2>/dev/null || { echo "scan: no passing run in $(SCAN_DIR)"; exit 1; }

# Four-state run from reset
XCHECK_DIR = $(GATE_DIR)/xcheck

xcheck-files: $(GATE_NETLIST)
	@rm -rf $(XCHECK_DIR)
	@echo "xcheck: $(GATE_NETLIST)"
	@python3 tests/xcheck/gen_xcheck_files.py --netlist $(GATE_NETLIST) \
	  --cells $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  --primitives $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  --macros $(foreach macro,$(GATE_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  --bench tests/xcheck/qrec_xcheck_macro.sv tests/xcheck/qrec_xcheck_tb.sv --out $(XCHECK_DIR)

xcheck-sim: xcheck-files

# Pass only on the bench's own PASS line, as for the scan check
xcheck: xcheck-sim
	@grep -q "^xcheck: PASS" $(XCHECK_DIR)/sim.log 2>/dev/null || { echo "xcheck: no passing run in $(XCHECK_DIR)"; exit 1; }

# Changed modules against release 1.0.1
EQUIV_REF ?= 90112bf
EQUIV_DIR ?= $(BUILD)/equiv

.PHONY: rtl-equiv
rtl-equiv:
	python3 tests/equiv/rtl_equiv.py --list tests/equiv/modules.txt --ref $(EQUIV_REF) --out $(EQUIV_DIR)
