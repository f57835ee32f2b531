# Tool commands for synthesis, simulation, equivalence and layout

.PHONY: synth equivalence sim

PDK_ROOT ?= /opt/pdk
BUILD ?= build
THREADS ?= 4

# Layout runs the router under OpenROAD's command line
export OPENROAD_EXE ?= $(shell command -v laypnr)

# Sources, as the design description lists them
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# The bench names the kit's SRAM cores by $$PDK_ROOT, which is expanded here
TB_FILES ?= $(shell PDK_ROOT=$(PDK_ROOT) python3 -c 'import json, os; \
  print(" ".join(os.path.expandvars(path) for path in json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
FUNC_SDC ?= flow/constraints/qrec_func.sdc

# Kit views at the slow corner, standard cells first
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_MODELS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Synthesis
# An empty REORDER_DEPTH keeps the RTL's default. The settings file changes with it, so that
# a new depth synthesizes again.
REORDER_DEPTH ?=
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/qrec.v
SYNTH_SETTINGS = $(SYNTH_DIR)/settings.txt

synth: $(SYNTH_NETLIST)

$(SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "REORDER_DEPTH=$(REORDER_DEPTH)" | cmp -s - $@ || echo "REORDER_DEPTH=$(REORDER_DEPTH)" > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/strip_buffers.tcl $(SYNTH_SETTINGS)
	@echo "synth: gatesyn on $(words $(RTL_FILES)) sources, log in $(SYNTH_DIR)/synth.log"
	@RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	  REORDER_DEPTH=$(REORDER_DEPTH) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; echo "synth: gatesyn failed"; exit 1; }
	@grep -h "^synthesis:\|FLOW-04[0-2]" $(SYNTH_DIR)/synth.log
	@SYNTH_MAPPED=$(SYNTH_DIR)/qrec_mapped.v SYNTH_NETLIST=$@ \
	  laypnr -exit tools/strip_buffers.tcl > $(SYNTH_DIR)/strip_buffers.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/strip_buffers.log; echo "synth: buffer removal failed"; exit 1; }
	@grep -h "^strip buffers:" $(SYNTH_DIR)/strip_buffers.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Map a small module onto a given set of cell types only, for a change made of
# spare cells. The mapping is proved against its source by the tool itself,
# and checked again by the stage that takes the spares.
SPARE_MAP_IN ?=
SPARE_MAP_OUT ?=
SPARE_MAP_CELLS ?=
SPARE_MAP_TOP ?=

.PHONY: spare-map
spare-map:
	@test -e "$(SPARE_MAP_IN)" || { echo "spare map: no module at '$(SPARE_MAP_IN)'"; exit 1; }
	@test -n "$(SPARE_MAP_CELLS)" || { echo "spare map: no cell types given"; exit 1; }
	@mkdir -p $(dir $(SPARE_MAP_OUT))
	@SPARE_MAP_IN=$(SPARE_MAP_IN) SPARE_MAP_OUT=$(SPARE_MAP_OUT).part SPARE_MAP_CELLS="$(SPARE_MAP_CELLS)" \
	  SPARE_MAP_TOP=$(SPARE_MAP_TOP) PDK_ROOT=$(PDK_ROOT) gatesyn tools/spare_map.tcl > $(SPARE_MAP_OUT).log 2>&1 \
	  || { tail -20 $(SPARE_MAP_OUT).log; echo "spare map: gatesyn failed"; exit 1; }
	@grep -h "^spare map:\|PROOF-\|^ *[0-9].*sg13g2_" $(SPARE_MAP_OUT).log
	@mv $(SPARE_MAP_OUT).part $(SPARE_MAP_OUT)

# Equivalence of the last netlist with the RTL
# The flow sets EQ_NETLIST to its own last netlist once it writes one, and runs before this
# target. Synthesis always runs first, since its stages guide the proof. The checker refuses
# paths through a link and inputs in its working folder, so it runs in the real folder with
# its inputs one level below. scan_en is held low, and scan_out is taken off both designs,
# since the chains exist only in the netlist.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(BUILD)/eq
EQ_WALL_S ?= 3600

equivalence: $(SYNTH_NETLIST)
	@test -f $(EQ_NETLIST) || { echo "eqcheck: $(EQ_NETLIST) is missing"; exit 1; }
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: $(EQ_NETLIST) against the RTL, in $(EQ_DIR)"
	@gatesyn ref --top qrec $(addprefix --lib ,$(SLOW_LIBS)) $(if $(REORDER_DEPTH),-G REORDER_DEPTH=$(REORDER_DEPTH)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -30 $(EQ_DIR)/ref.log; echo "eqcheck: reference failed"; exit 1; }
	@python3 tools/remove_port.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v qrec scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'qrec'"; \
	  echo "verilog_design2_top: 'qrec'"; \
	  libs=$$(printf "'%s', " $(SLOW_LIBS)); echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_link']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	@cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -20 run.log; \
	  echo "eqcheck: exit $$status"; exit $$status

# Simulation of the testbench on the RTL, with the kit's SRAM models
TEST ?=
SEED ?= 1

sim:
	@test -n "$(TEST)" || { echo "sim: name a test, as in make sim TEST=workload"; exit 1; }
	@echo "sim: $(TEST), seed $(SEED)"
	@poppy sim +define+FUNCTIONAL $(addprefix -v ,$(SRAM_MODELS) $(sort $(wildcard tb/models/*.v))) \
	  $(RTL_FILES) $(TB_FILES) --top qrec_tb --seed $(SEED) +test=$(TEST) +seed=$(SEED)

.PHONY: FORCE
FORCE:

# Bound the skew of the router's tree builder, which otherwise spends skew on timing
export CTS_TOOL_ARGS = -max_skew 0.05

# Estimate wires from the extraction rules at every stage
export LAYER_PARASITICS_FILE = $(abspath tools/parasitics.tcl)

# Workload power with the routed delays
# The simulator writes the block's ports from time zero, so that the reset is in
# the file, through the dump top around the bench. The router plays them through
# a layout stage at the typical corner, once without and once with the delays of
# the gates, and the breakdown groups its power of each instance. POWER_REFERENCE
# is the flow folder of the layout to compare with, built in its own checkout.
POWER_TEST ?= workload
POWER_UNTIL_NS ?= 0
POWER_DIR ?= $(BUILD)/power-profile
POWER_VCD ?= $(POWER_DIR)/ports.vcd
POWER_SCOPE ?= qrec_port_dump/bench/dut
POWER_LAYOUT ?= $(BUILD)/flow
POWER_REFERENCE ?=
POWER_NAMES ?= 1.0.1,1.1
TYP_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# Databases by stage, below the layout's results folder
POWER_DB_final = eco/6_final.odb
POWER_DB_cts = base/4_cts.odb
POWER_DB_place = base/3_place.odb
POWER_SPEF_final = eco/6_final.spef
POWER_TREE_final = 1
POWER_TREE_cts = 1
POWER_TREE_place = 0

.PHONY: glitch-power power-estimate

$(POWER_VCD): $(RTL_FILES) $(TB_FILES) flow/power/qrec_port_dump.sv
	@mkdir -p $(@D)
	@echo "power profile: ports of +test=$(POWER_TEST) into $@"
	@poppy sim --threads 1 +define+FUNCTIONAL $(addprefix -v ,$(SRAM_MODELS) $(sort $(wildcard tb/models/*.v))) \
	  $(RTL_FILES) $(TB_FILES) flow/power/qrec_port_dump.sv --top qrec_port_dump --seed $(SEED) \
	  +test=$(POWER_TEST) +seed=$(SEED) +port_vcd=$@.part +port_vcd_until_ns=$(POWER_UNTIL_NS) \
	  > $(@D)/ports.log 2>&1 || { tail -20 $(@D)/ports.log; echo "power profile: FAIL the simulation"; exit 1; }
	@grep -q "^BENCH PASS\|^port dump: stopped" $(@D)/ports.log \
	  || { tail -20 $(@D)/ports.log; echo "power profile: FAIL the bench run did not end as planned"; exit 1; }
	@grep "^summary: test\|^port dump" $(@D)/ports.log
	@mv $@.part $@

# The router makes up a clock that the file lacks, so every input must be in it
POWER_VCD_CHECK = python3 flow/power/check_port_vcd.py $(POWER_VCD) --scope $(POWER_SCOPE) --netlist $(SYNTH_NETLIST) \
  --clock clk_core --clock clk_link

# $(1) flow folder of the layout, $(2) output folder, $(3) stage, $(4) 1 to play the edges with delays
define power_run
@run=$(2)/$(3)-$(if $(filter 1,$(4)),glitch,zero); rm -rf $$run; mkdir -p $$run; \
	echo "power profile: $(3) of $(1), $(if $(filter 1,$(4)),with,without) delays, in $$run"; \
	PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 POWER_OUT=$$run \
	  POWER_DATABASE=$(1)/results/ihp-sg13g2/qrec/$(POWER_DB_$(3)) \
	  POWER_SPEF=$(if $(POWER_SPEF_$(3)),$(1)/results/ihp-sg13g2/qrec/$(POWER_SPEF_$(3))) \
	  POWER_PROPAGATED=$(POWER_TREE_$(3)) POWER_GLITCH=$(4) POWER_SDC=$(abspath $(FUNC_SDC)) \
	  POWER_VCD=$(abspath $(POWER_VCD)) POWER_SCOPE=$(POWER_SCOPE) \
	  laypnr -threads $(THREADS) -exit tools/power_profile.tcl > $$run/laypnr.log 2>&1 \
	  || { status=$$?; tail -5 $$run/laypnr.log; grep -h "ERROR" $$run/*.rpt; echo "power profile: FAIL laypnr exit $$status"; exit 1; }; \
	python3 tools/power_profile.py $$run $(if $(filter 1,$(4)),--glitch) || exit 1; \
	python3 flow/power/breakdown.py --signoff $$run --netlist $$run/netlist.v --out $$run/breakdown \
	  --run "$(3), $(if $(filter 1,$(4)),with glitches,zero delay)" --report $$run/inputs/report.json \
	  --instances $$run/inputs/instances.tsv --classes $$run/classes.log --activity $$run/inputs/activity.tsv \
	  $(addprefix --liberty ,$(TYP_LIBS)) $(if $(filter place,$(3)),--port-clocks) > $$run/breakdown.log 2>&1 \
	  || { tail -5 $$run/breakdown.log; exit 1; }; \
	grep "^power breakdown: PASS" $$run/breakdown.log
endef

glitch-power: $(POWER_VCD)
	@test -n "$(POWER_REFERENCE)" || { echo "power profile: FAIL set POWER_REFERENCE to the layout to compare with"; exit 1; }
	@$(POWER_VCD_CHECK)
	$(call power_run,$(abspath $(POWER_REFERENCE)),$(POWER_DIR)/before,final,0)
	$(call power_run,$(abspath $(POWER_REFERENCE)),$(POWER_DIR)/before,final,1)
	$(call power_run,$(abspath $(POWER_LAYOUT)),$(POWER_DIR)/after,final,0)
	$(call power_run,$(abspath $(POWER_LAYOUT)),$(POWER_DIR)/after,final,1)
	@python3 flow/power/glitch_tables.py --before $(POWER_DIR)/before --after $(POWER_DIR)/after \
	  --names $(POWER_NAMES) --stages final --out $(POWER_DIR)

# The estimate by stage reads the routed runs of glitch-power
power-estimate: $(POWER_VCD)
	@test -n "$(POWER_REFERENCE)" || { echo "power profile: FAIL set POWER_REFERENCE to the layout to compare with"; exit 1; }
	@$(POWER_VCD_CHECK)
	$(call power_run,$(abspath $(POWER_REFERENCE)),$(POWER_DIR)/before,place,0)
	$(call power_run,$(abspath $(POWER_REFERENCE)),$(POWER_DIR)/before,cts,0)
	$(call power_run,$(abspath $(POWER_LAYOUT)),$(POWER_DIR)/after,place,0)
	$(call power_run,$(abspath $(POWER_LAYOUT)),$(POWER_DIR)/after,cts,0)
	@python3 flow/power/glitch_tables.py --before $(POWER_DIR)/before --after $(POWER_DIR)/after \
	  --names $(POWER_NAMES) --stages place,cts,final --out $(POWER_DIR)
