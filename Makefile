# Spurwing-TKP build and checks
# build/ may be a link to a cache folder; every path here is relative to the repository root.

SHELL := /bin/bash
PYTHON ?= python3
FIT_ENTRIES ?= 8
LEVELS := tkp_slice tkp_top

.PHONY: all cases model-test bench bench-fifo ci early signoff clean

all: cases bench

# Reference model and test cases
cases:
	$(PYTHON) model/gen_cases.py --fit-entries $(FIT_ENTRIES) --out tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/model

# Testbenches on RTL, through the sign-off command
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# Unit bench of the readout FIFO on Icarus, with a behavioural clock gate cell in the bench
FIFO_BENCH_FILES := tb/tkp_readout_fifo_tb.sv rtl/top/tkp_readout_fifo.sv rtl/common/tkp_sync2.sv \
  rtl/common/tkp_clock_gate.sv

bench-fifo:
	@mkdir -p $(BUILD)/bench-fifo
	iverilog -g2012 -o $(BUILD)/bench-fifo/tkp_readout_fifo_tb.vvp $(FIFO_BENCH_FILES)
	vvp -n $(BUILD)/bench-fifo/tkp_readout_fifo_tb.vvp | tee $(BUILD)/bench-fifo/run.log
	tail -n 1 $(BUILD)/bench-fifo/run.log | grep -qx 'BENCH PASS'

-include flow/flow.mk
-include flow/backend.mk

# Continuous integration: the README's test command
ci: model-test
	signoff run signoff/tkp_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/tkp_slice.ci
	signoff run signoff/tkp_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/tkp_top.ci
	$(MAKE) bench-fifo
	$(MAKE) place-tkp_slice synth-tkp_top
	signoff run signoff/tkp_slice.toml --early $(BUILD)/tkp_slice/4_place.odb
	signoff run signoff/tkp_top.toml --early $(BUILD)/tkp_top/1_synth.v
	$(MAKE) $(BUILD)/tkp_slice/reports/floorplan_check.txt
-include scripts/checks/checks.mk
-include flow/handoff.mk

# Both levels from a clean checkout to filled GDS, then the sign-off command and the project's own
# checks. Every check runs even when an earlier one fails, so that each miss is measured; the target
# fails if any of them did. The top is synthesized while the slice is built, and the slice's sign-off
# runs while the top is built on its views. The top's starts once both have ended, since its lvs
# takes the slices from the slice's report. The project's checks on the top's files run beside it,
# check-flat with its own extraction, since the run's parasitics are written while it reads. Each
# full run writes its figures to runs/signoff.csv (--record), so that the figures of record are those
# of the last full build. RELEASE=1 runs the sign-off command with the release bars at every level
# instead. A release run compares its figures with the committed record, within 2%, and cannot write
# one.
SIGNOFF_ARGS := $(if $(RELEASE),--release,--record)
signoff:
	status=0; \
	$(MAKE) -k -j 2 signoff-tkp_slice final-tkp_top || status=1; \
	$(MAKE) -k -j 3 signoff-tkp_top layout-checks logged-check-flat FLAT_ARGS=--own-parasitics || status=1; \
	exit $$status

.PHONY: signoff-tkp_slice signoff-tkp_top layout-checks
# Three cores while the top is built beside it; more where the top is already built.
SLICE_JOBS ?= 3
signoff-tkp_slice: final-tkp_slice views-final-tkp_slice $(BUILD)/tkp_slice/6_final.cdl
	signoff run signoff/tkp_slice.toml -j $(SLICE_JOBS) $(SIGNOFF_ARGS)

signoff-tkp_top:
	signoff run signoff/tkp_top.toml -j 12 $(SIGNOFF_ARGS)

layout-checks:
	status=0; \
	for check in scan reset layout antenna; do \
	  $(MAKE) logged-check-$$check || status=1; \
	done; \
	exit $$status

# A project check run by make signoff keeps its output and exit status in build/check-NAME.log,
# which the hand-off checklist reads.
logged-check-%:
	@mkdir -p $(BUILD)
	@status=0; $(MAKE) --no-print-directory check-$* > $(BUILD)/check-$*.log 2>&1 || status=$$?; \
	cat $(BUILD)/check-$*.log; echo "check-$*: exit $$status" | tee -a $(BUILD)/check-$*.log; \
	exit $$status

$(BUILD)/tkp_top/4_place.odb: flow/scripts/read_registers.tcl

# The top takes an ECO round on its extracted wiring before fill: setup read -0.88 ns and hold
# -0.19 ns after extraction where the global route's estimate had -0.005 ns (run R10). A patch
# round follows on the ECO round's own extracted wiring. Each round routes only the nets that it
# changes.
$(BUILD)/tkp_top/6_4_patch.odb: $(BUILD)/tkp_top/6_3_eco.odb flow/scripts/eco_patch.tcl flow/scripts/read_registers.tcl $(ECO_SCRIPTS)
	$(call stage,6_4_patch,env STAGE_INPUT=6_3_eco.odb $(OPENROAD) flow/scripts/eco_patch.tcl)

$(BUILD)/tkp_top/6_5_reroute.odb: $(BUILD)/tkp_top/6_4_patch.odb flow/scripts/eco_route.tcl \
  flow/scripts/extract.tcl flow/scripts/markers.tcl flow/scripts/slack.tcl
	$(call stage,6_5_reroute,env STAGE_INPUT=6_4_patch.odb STAGE_OUTPUT=6_5_reroute $(OPENROAD) flow/scripts/eco_route.tcl)

# The last setup misses after the patch round's reroute are mended by sizing alone (run R19)
$(BUILD)/tkp_top/6_6_sizing.odb: $(BUILD)/tkp_top/6_5_reroute.odb flow/scripts/eco_sizing.tcl $(ECO_SCRIPTS)
	$(call stage,6_6_sizing,env STAGE_INPUT=6_5_reroute.odb $(OPENROAD) flow/scripts/eco_sizing.tcl)
	$(call stage,6_6_sizing_route,env STAGE_INPUT=6_6_sizing_repaired.odb STAGE_OUTPUT=6_6_sizing $(OPENROAD) flow/scripts/eco_route.tcl)

# Last round: a delay cell in front of each slice's rst_n pin, where flat timing read less hold than
# the slice's timing view gives the top, and the loads of the extracted wires (run R26)
$(BUILD)/tkp_top/6_7_last.odb: $(BUILD)/tkp_top/6_6_sizing.odb flow/scripts/eco_last.tcl $(ECO_SCRIPTS)
	$(call stage,6_7_last,env STAGE_INPUT=6_6_sizing.odb $(OPENROAD) flow/scripts/eco_last.tcl)
	$(call stage,6_7_last_route,env STAGE_INPUT=6_7_last_repaired.odb STAGE_OUTPUT=6_7_last $(OPENROAD) flow/scripts/eco_route.tcl)

$(BUILD)/tkp_top/7_1_fill.odb: ROUTED := 6_7_last.odb
$(BUILD)/tkp_top/7_1_fill.odb: $(BUILD)/tkp_top/6_7_last.odb

.PHONY: patch-tkp_top
patch-tkp_top: $(BUILD)/tkp_top/6_7_last.odb

# The slice's SPICE netlist, against which LVS of the top compares each slice
$(BUILD)/tkp_slice/6_final.cdl: $(BUILD)/tkp_slice/6_final.odb flow/scripts/cdl.tcl
	$(call stage,8_cdl,$(OPENROAD) flow/scripts/cdl.tcl)
