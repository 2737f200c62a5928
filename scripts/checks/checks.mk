# The project's own checks beside the sign-off command

PYTHON ?= python3
# Options for the script, for example CHECK_ARGS="--level tkp_slice"
CHECK_ARGS ?=
# check-flat beside the top's sign-off run takes no parasitics from it: FLAT_ARGS=--own-parasitics
FLAT_ARGS ?=

.PHONY: checks check-scan check-reset check-flat check-layout check-antenna

checks: check-scan check-reset check-flat check-layout

# Shift through every chain of each level's stitched netlist
check-scan:
	$(PYTHON) scripts/checks/scan_shift.py $(CHECK_ARGS)

# Four-state reset in Icarus, on the RTL and the synthesized netlists
check-reset:
	$(PYTHON) scripts/checks/reset_sim.py $(CHECK_ARGS)

# The top with its slices as netlists, every corner and mode
check-flat:
	$(PYTHON) scripts/checks/flat_timing.py $(CHECK_ARGS) $(FLAT_ARGS)

# Utilization, channels, decap and spares on each level's database
check-layout:
	$(PYTHON) scripts/checks/layout_figures.py $(CHECK_ARGS)

# Strict antenna deck on the top's final GDS; it takes half an hour or more
check-antenna:
	$(PYTHON) scripts/checks/antenna_strict.py $(CHECK_ARGS)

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
