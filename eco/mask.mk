# Pixel mask revision

MASK_DIR = $(BUILD)/mask
MASK_SRC = $(MASK_DIR)/src
MASK_SYNTH_DIR = $(MASK_DIR)/synth
MASK_NETLIST = $(MASK_SYNTH_DIR)/qrec.v
MASK_PATCHES = $(wildcard eco/mask.patch eco/mask_bench.patch)

.PHONY: mask-src mask-synth

# Copy the base sources and apply the patches
# The copy is redone only when a digest of its inputs changes, as for the
# holdoff revision, and its design description names the copy's files.
MASK_SOURCES = design.json $(MASK_PATCHES) $(sort $(shell find rtl tb tests -type f))

$(MASK_DIR)/src.inputs: FORCE
	@mkdir -p $(@D); digest=$$(cat $(MASK_SOURCES) | sha256sum | cut -d' ' -f1); \
	[ "$$(cat $@ 2>/dev/null)" = "$$digest" ] || echo $$digest > $@

$(MASK_SRC)/design.json: $(MASK_DIR)/src.inputs
	@test -f eco/mask.patch || { echo "mask: eco/mask.patch is missing"; exit 1; }
	rm -rf $(MASK_SRC)
	mkdir -p $(MASK_SRC)
	cp -r rtl tb tests $(MASK_SRC)/
	for patch in $(MASK_PATCHES); do \
	  echo "mask: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(MASK_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  source, copy = sys.argv[1], sys.argv[2]; \
	  design = json.load(open(source)); \
	  move = lambda paths: [path if path.startswith(("$$", "/")) else copy + "/" + path for path in paths]; \
	  design["files"] = move(design["files"]); \
	  design["inc"] = move(design["inc"]); \
	  design["bench"]["files"] = move(design["bench"]["files"]); \
	  design["bench"]["inc"] = move(design["bench"]["inc"]); \
	  design["bench"]["data"] = move(design["bench"]["data"]); \
	  json.dump(design, open(copy + "/design.json", "w"), indent=2)' design.json $(MASK_SRC)

mask-src: $(MASK_SRC)/design.json

# Synthesize the patched sources
MASK_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MASK_SRC)/design.json"))["files"]))' 2>/dev/null)

# The synthesis target owns the netlist's own rule, so this one keeps a stamp.
$(MASK_SYNTH_DIR)/synth.stamp: $(MASK_SRC)/design.json
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(MASK_SRC)/design.json \
	  RTL_FILES="$(MASK_RTL_FILES)" SYNTH_DIR=$(MASK_SYNTH_DIR) SYNTH_NETLIST=$(MASK_NETLIST)
	touch $@

mask-synth: $(MASK_SYNTH_DIR)/synth.stamp
