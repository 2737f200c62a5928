# Release 1.1 (layer mask): the patched copy of the sources, the change on the released top, and its final files

ECO_LEVEL_DIR := $(BUILD)/tkp_top_mask
ECO_SOURCE := $(ECO_LEVEL_DIR)/src
ECO_COPIED := rtl model tb tests designs doc
ECO_PATCHES := $(sort $(wildcard eco/layer_mask.*.patch))

.PHONY: eco-source eco-digest

eco-source: $(ECO_LEVEL_DIR)/src.stamp

# The digest is written only when the content of a copied file or a patch has changed, or a patch
# has come or gone, so that a fresh checkout's new dates alone do not redo the copy.
$(ECO_LEVEL_DIR)/src.digest: eco-digest
	@mkdir -p $(@D)
	@digest=$$(find $(ECO_COPIED) $(ECO_PATCHES) -type f ! -path '*/__pycache__/*' \
	  | LC_ALL=C sort | xargs -d '\n' sha256sum | sha256sum | cut -d' ' -f1); \
	if [ "$$digest" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$digest" > $@; fi

# A hunk that needs fuzz counts as a reject, and so does a patch that is already applied
$(ECO_LEVEL_DIR)/src.stamp: $(ECO_LEVEL_DIR)/src.digest
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -R $(ECO_COPIED) $(ECO_SOURCE)/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "$$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py --fit-entries $(FIT_ENTRIES) --out tests/cases
	cp $< $@

# The changed top is a variant of tkp_top, and its stages take the base top's settings (flow/tkp_top.mk)
$(ECO_LEVEL_DIR)/%: export DESIGN := tkp_top
$(ECO_LEVEL_DIR)/%: export LEVEL_DIR := $(ECO_LEVEL_DIR)
$(ECO_LEVEL_DIR)/%: export SDC_FILE := constraints/tkp_top.func.sdc
$(ECO_LEVEL_DIR)/%: export MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
$(ECO_LEVEL_DIR)/%: export BLOCKS := tkp_slice
$(ECO_LEVEL_DIR)/%: export BLOCK_VIEWS := views
$(ECO_LEVEL_DIR)/%: export MAX_ROUTING_LAYER := TopMetal1
$(ECO_LEVEL_DIR)/%: export MACRO_HALO := 10.0
$(ECO_LEVEL_DIR)/%: export SYNTH_DONT_USE_CELLS := $(SYNTH_DONT_USE_CELLS) sg13g2_nand4_1 sg13g2_nor4_1

# The patched RTL synthesized as the base top is, for the sign-off command's equivalence check and
# to read the new logic from. No tool derives the change from it: the ECO stage draws it by hand.
$(ECO_LEVEL_DIR)/1_synth.v: export RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(shell $(PYTHON) flow/scripts/rtl_files.py tkp_top))
$(ECO_LEVEL_DIR)/1_synth.v: $(ECO_LEVEL_DIR)/src.stamp flow/scripts/synth.tcl
	$(call stage,1_synth,$(YOSYS) -c flow/scripts/synth.tcl)

# The change on the released top's final database
# The chain report is written beside the chain stage's database, which stands for it here
$(ECO_LEVEL_DIR)/6_1_eco.odb: $(BUILD)/tkp_top/6_final.odb $(BUILD)/tkp_top/4_2_chains.odb eco/layer_mask.py
	$(call stage,eco_1_layer_mask,env ECO_START=$(BUILD)/tkp_top/6_final.odb \
	  ECO_CHAINS=$(BUILD)/tkp_top/reports/4_2_chains.txt $(OPENROAD_PYTHON) eco/layer_mask.py)

$(ECO_LEVEL_DIR)/6_2_route.odb: $(ECO_LEVEL_DIR)/6_1_eco.odb eco/layer_mask_route.tcl flow/scripts/markers.tcl
	$(call stage,eco_2_route,env STAGE_INPUT=6_1_eco.odb $(OPENROAD) eco/layer_mask_route.tcl)

# Metal fill again; the filler cells stay as released
$(ECO_LEVEL_DIR)/7_1_fill.odb: $(ECO_LEVEL_DIR)/6_2_route.odb flow/scripts/fill.tcl flow/fill_rules.json
	$(call stage,7_1_fill,env STAGE_INPUT=6_2_route.odb $(OPENROAD) flow/scripts/fill.tcl)

# The sign-off command's design file for the changed top
$(ECO_LEVEL_DIR)/design.json: $(ECO_LEVEL_DIR)/src.stamp eco/design.py
	$(PYTHON) eco/design.py $(ECO_SOURCE) $@

# Final files, GDS, timing and picture as for every level; the GDS holds the slice's
$(ECO_LEVEL_DIR)/6_final.odb $(ECO_LEVEL_DIR)/6_final.gds: $(BUILD)/tkp_slice/6_final.gds

.PHONY: eco-tkp_top_mask final-tkp_top_mask
eco-tkp_top_mask: $(ECO_LEVEL_DIR)/6_2_route.odb
final-tkp_top_mask: $(ECO_LEVEL_DIR)/6_final.gds $(ECO_LEVEL_DIR)/1_synth.v $(ECO_LEVEL_DIR)/design.json

# The project's checks on the changed top
# The top with the layer mask (release 1.1), judged on its own files. The slice's files stay those
# of build/tkp_slice.
MASK_DIR ?= build/tkp_top_mask
# Options for the script behind a -mask target, for example MASK_ARGS="--corner slow --mode func"
MASK_ARGS ?=

.PHONY: checks-mask check-scan-mask check-reset-mask check-flat-mask check-layout-mask check-antenna-mask layout-checks-mask

checks-mask: check-scan-mask check-reset-mask check-flat-mask check-layout-mask

# Chain lengths from the ECO stage's own report, since the ECO lengthens chain 18
check-scan-mask:
	$(PYTHON) scripts/checks/scan_shift.py --level tkp_top --netlist $(MASK_DIR)/6_final.v \
	  --chains $(MASK_DIR)/reports/4_2_chains.txt $(MASK_ARGS)

# The patched RTL and its synthesis, with register 1 read across a reset in mid-traffic
check-reset-mask:
	$(PYTHON) scripts/checks/reset_sim.py --level tkp_top --root $(MASK_DIR)/src --netlist $(MASK_DIR)/1_synth.v \
	  --layer-mask $(MASK_ARGS)

# The sign-off SPEF, if any, comes from build/signoff/tkp_top_mask
check-flat-mask:
	$(PYTHON) scripts/checks/flat_timing.py --top-dir $(MASK_DIR) $(MASK_ARGS) $(FLAT_ARGS)

check-layout-mask:
	$(PYTHON) scripts/checks/layout_figures.py --level tkp_top --odb $(MASK_DIR)/6_final.odb \
	  --used-spares $(MASK_DIR)/used_spares.txt $(MASK_ARGS)

check-antenna-mask:
	$(PYTHON) scripts/checks/antenna_strict.py --gds $(MASK_DIR)/6_final.gds $(MASK_ARGS)

# As layout-checks in the Makefile, with each log in build/check-NAME-mask.log
layout-checks-mask:
	status=0; \
	for check in scan reset layout antenna; do \
	  $(MAKE) logged-check-$$check-mask || status=1; \
	done; \
	exit $$status
