# Pixel mask revision: metal-only layout

MASK_VARIANT = mask
MASK_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/qrec/$(MASK_VARIANT)
MASK_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/qrec/$(MASK_VARIANT)
MASK_NETLIST ?= $(BUILD)/mask/synth/qrec.v
# The routed base, the post-route repair's final database
QREC_MASK_SOURCE ?= $(FLOW_FINAL)
MASK_SCRIPTS = eco/layout/netlist.tcl eco/layout/cones.tcl eco/layout/mask_cut.tcl eco/layout/mask.tcl \
	eco/layout/metal_route.tcl eco/layout/splice_def.py eco/layout/mask_final.tcl \
	flow/config.mk $(OUTLINE_CONFIG)

# Spare gate types that the new logic may be mapped onto: those of the
# outline's spare module, flops and delay cells aside
MASK_SPARE_MODULE = $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' $(OUTLINE_CONFIG) | sed -n 's/^export QREC_SPARE_MODULE = //p')
MASK_SPARE_GATES = $(filter-out sg13g2_sdf% sg13g2_dlygate%,$(foreach item,$(MASK_SPARE_MODULE),$(firstword $(subst :, ,$(item)))))

# The cut, the mapping and the edit draw random patterns from this seed
export QREC_MASK_SEED = 1
# Scan outputs are stitched in the layout, so the patched netlist ties them off
export QREC_MASK_INSERTED_PORTS = scan_out*
# Changed paths must keep this much slack (ns) at the slow and fast corners
# on the stage's own extraction
export QREC_MASK_SETUP_MARGIN = 0.0
export QREC_MASK_HOLD_MARGIN = 0.0

MASK_RUN = $(ORFS) run FLOW_VARIANT=$(MASK_VARIANT) QREC_MASK_SOURCE=$(abspath $(QREC_MASK_SOURCE))

.PHONY: mask-layout mask-gds mask-cut

# Each step is redone when the content of its inputs changes, whatever their
# dates: a digest of the base, the patched netlist, the scripts and the
# settings is kept beside the results.
$(FLOW_WORK)/mask.inputs: FORCE
	@mkdir -p $(@D); digest=$$({ cat $(MASK_SCRIPTS) $(MASK_NETLIST) $(QREC_MASK_SOURCE)/6_final.odb \
	  $(QREC_MASK_SOURCE)/6_final.sdc $(QREC_MASK_SOURCE)/6_final.spef 2>&1; \
	  env | grep '^QREC_MASK_' | sort; echo "$(MASK_SPARE_GATES)"; } | sha256sum | cut -d' ' -f1); \
	[ "$$(cat $@ 2>/dev/null)" = "$$digest" ] || echo $$digest > $@

# Find the changed endpoints and the logic above the cut
# The base is built first where it is this outline's own final database.
MASK_BASE = $(if $(filter $(FLOW_FINAL),$(QREC_MASK_SOURCE)),$(FLOW_FINAL)/6_final.gds)

$(MASK_RESULTS)/8_mask_cut.v: $(MASK_BASE) $(MASK_SYNTH_DIR)/synth.stamp $(FLOW_WORK)/mask.inputs
	@test -e $(MASK_NETLIST) || { echo "mask: no patched netlist at $(MASK_NETLIST)"; exit 1; }
	rm -f $(MASK_RESULTS)/8_mask_* $(MASK_RESULTS)/6_* $(MASK_REPORTS)/8_mask*
	$(MASK_RUN) RUN_SCRIPT=$(abspath eco/layout/mask_cut.tcl) RUN_LOG_NAME_STEM=8_mask_cut \
	  QREC_MASK_NETLIST=$(abspath $(MASK_NETLIST))
	@test -e $@

mask-cut: $(MASK_RESULTS)/8_mask_cut.v

# Map it onto the spare gates' types
$(MASK_RESULTS)/8_mask_mapped.v: $(MASK_RESULTS)/8_mask_cut.v
	$(MAKE) --no-print-directory spare-map SPARE_MAP_IN=$< SPARE_MAP_OUT=$@ \
	  SPARE_MAP_CELLS="$(MASK_SPARE_GATES)" SPARE_MAP_TOP=qrec_mask_cut

# Take the spares, rewire them and write the patched layout
$(MASK_RESULTS)/8_mask_patched.def: $(MASK_RESULTS)/8_mask_mapped.v
	$(MASK_RUN) RUN_SCRIPT=$(abspath eco/layout/mask.tcl) RUN_LOG_NAME_STEM=8_mask
	@test -e $@

# Route the changed nets with every other net held
$(MASK_RESULTS)/8_mask_routed.def: $(MASK_RESULTS)/8_mask_patched.def
	$(MASK_RUN) RUN_SCRIPT=$(abspath eco/layout/metal_route.tcl) RUN_LOG_NAME_STEM=8_mask_route
	@test -e $@

# Splice their wiring into the patched layout and make the final database
$(MASK_RESULTS)/6_1_fill.odb: $(MASK_RESULTS)/8_mask_routed.def
	$(PYTHON) eco/layout/splice_def.py --patched $(MASK_RESULTS)/8_mask_patched.def \
	  --routed $(MASK_RESULTS)/8_mask_routed.def --nets $(MASK_RESULTS)/8_mask_nets.txt \
	  --output $(MASK_RESULTS)/8_mask_spliced.def
	$(MASK_RUN) RUN_SCRIPT=$(abspath eco/layout/mask_final.tcl) RUN_LOG_NAME_STEM=8_mask_final
	@test -e $@

$(MASK_RESULTS)/6_final.gds: $(MASK_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(MASK_VARIANT) do-6_report
	$(call write_final_def,$(MASK_VARIANT))
	$(ORFS) FLOW_VARIANT=$(MASK_VARIANT) do-gds

$(FLOW_WORK)/mask.png: $(MASK_RESULTS)/6_final.gds flow/place/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(MASK_RESULTS)/6_final.def IMAGE_FILE=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(IMAGE_EXE) -no_init -exit flow/place/image.tcl

mask-layout: $(MASK_RESULTS)/6_1_fill.odb

mask-gds: $(MASK_RESULTS)/6_final.gds $(FLOW_WORK)/mask.png

# Own checks of the revision's layout
MASK_NETS = $(MASK_RESULTS)/mask_nets.txt
MASK_CONFIG = signoff/qrec_mask.toml
MASK_WORK = $(LAYOUT_BUILD)/mask

.PHONY: mask-nets-goal mask-nets-goal-check mask-floorplan-check mask-tm2-check mask-gds-check mask-gds-fault-check \
	mask-final-checks mask-gate-checks

# The goal on nets_rerouted allows exactly the nets that the stage lists
# make mask-nets-goal writes the count into the configuration. The check is
# seen to fail on a list with one net more.
mask-nets-goal: $(MASK_RESULTS)/6_1_fill.odb
	$(PYTHON) eco/nets_goal.py --nets $(MASK_NETS) --config $(MASK_CONFIG) --write

mask-nets-goal-check: $(MASK_RESULTS)/6_1_fill.odb
	@status=0; \
	$(PYTHON) eco/nets_goal.py --nets $(MASK_NETS) --config $(MASK_CONFIG) || status=1; \
	mkdir -p $(MASK_WORK); \
	{ cat $(MASK_NETS); echo mask_extra_net; } > $(MASK_WORK)/nets_long.txt; \
	$(PYTHON) eco/nets_goal.py --nets $(MASK_WORK)/nets_long.txt --config $(MASK_CONFIG) \
	  > $(MASK_WORK)/nets_long.log && status=1; \
	sed 's/^check mask_nets_goal:/  one net more:/' $(MASK_WORK)/nets_long.log; \
	exit $$status

mask-tm2-check: $(MASK_RESULTS)/6_final.gds
	$(PYTHON) flow/checks/tm2_spacing.py $< --report $(MASK_REPORTS)/6_tm2_spacing.lyrdb

# The revision keeps the base's cells and chains
mask-floorplan-check: $(MASK_RESULTS)/6_final.gds
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --outline $(QREC_OUTLINE) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(MASK_RESULTS)/6_final.def \
	  --size $(FLOW_REPORTS)/2_floorplan_size.rpt --chains $(FLOW_REPORTS)/3_scan_chains.rpt \
	  --gds $(MASK_RESULTS)/6_final.gds

mask-final-checks:
	@status=0; \
	$(MAKE) --no-print-directory mask-nets-goal-check || status=1; \
	$(MAKE) --no-print-directory mask-gds-check || status=1; \
	$(MAKE) --no-print-directory mask-gds-fault-check || status=1; \
	$(MAKE) --no-print-directory mask-tm2-check || status=1; \
	$(MAKE) --no-print-directory mask-floorplan-check || status=1; \
	exit $$status

# Scan shift and four-state reset on the revision's final netlist
mask-gate-checks:
	@status=0; \
	for target in $(SIGNOFF_SIMS); do \
	  $(MAKE) --no-print-directory $$target GATE_NETLIST=$(MASK_RESULTS)/6_final.v \
	    GATE_CHAINS=$(FLOW_REPORTS)/3_scan_chains.rpt GATE_DIR=$(MASK_WORK)/gate || status=1; \
	done; \
	exit $$status

# Layers of the revision's GDS against the base's
mask-gds-check: $(MASK_RESULTS)/6_final.gds
	$(PYTHON) flow/checks/gds_layers.py --base $(FLOW_FINAL)/6_final.gds \
	  --revision $(MASK_RESULTS)/6_final.gds --report $(MASK_REPORTS)/6_gds_layers.lyrdb

# The comparison must fail on a Metal1 shape away from every Via1 and on the
# holdoff revision, which adds cells, and pass on metal alone
mask-gds-fault-check: $(FLOW_FINAL)/6_final.gds $(HOLDOFF_RESULTS)/6_final.gds
	@status=0; mkdir -p $(MASK_WORK)/fault; \
	$(PYTHON) tests/faults/gds_layers_fault.py --input $(FLOW_FINAL)/6_final.gds --output $(MASK_WORK)/fault/metal.gds || status=1; \
	$(PYTHON) flow/checks/gds_layers.py --base $(FLOW_FINAL)/6_final.gds --revision $(MASK_WORK)/fault/metal.gds \
	  > $(MASK_WORK)/fault/metal.log || status=1; \
	$(PYTHON) tests/faults/gds_layers_fault.py --input $(FLOW_FINAL)/6_final.gds --output $(MASK_WORK)/fault/stray.gds \
	  --stray-metal1 || status=1; \
	$(PYTHON) flow/checks/gds_layers.py --base $(FLOW_FINAL)/6_final.gds --revision $(MASK_WORK)/fault/stray.gds \
	  > $(MASK_WORK)/fault/stray.log; \
	grep -q "^check gds_layers: FAIL .*away from every Via1" $(MASK_WORK)/fault/stray.log || status=1; \
	$(PYTHON) flow/checks/gds_layers.py --base $(FLOW_FINAL)/6_final.gds --revision $(HOLDOFF_RESULTS)/6_final.gds \
	  > $(MASK_WORK)/fault/holdoff.log; \
	grep -q "^check gds_layers: FAIL .*Activ.drawing changed" $(MASK_WORK)/fault/holdoff.log || status=1; \
	for case in metal stray holdoff; do sed -n "s/^check gds_layers:/  $$case:/p" $(MASK_WORK)/fault/$$case.log; done; \
	if [ $$status -ne 0 ]; then echo "check gds_layers_faults: FAIL"; exit 1; fi; \
	echo "check gds_layers_faults: PASS metal alone passes, a stray Metal1 shape and the holdoff revision fail"

# Map of the spare modules, with the spares that the change takes
$(FLOW_WORK)/spares.png: $(MASK_RESULTS)/6_final.gds flow/place/spare_map.py flow/place/qrec_spares.csv
	$(PYTHON_EXE) flow/place/spare_map.py --def $(MASK_RESULTS)/6_final.def \
	  --size $(FLOW_REPORTS)/2_floorplan_size.rpt --plan flow/place/qrec_spares.csv \
	  --taken $(MASK_REPORTS)/8_mask.rpt --output $@

mask-gds: $(FLOW_WORK)/spares.png
