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
