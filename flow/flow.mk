# Own OpenROAD flow for tkp_slice and tkp_top, through placement

BUILD ?= build
PYTHON ?= python3
# Every OpenROAD stage runs at this count, since its results repeat exactly only at a fixed one.
# Twelve leave three cores to the slice's sign-off while the top is built.
THREADS := 12

export BUILD THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS := slow fast
export GPL_ARGS := -timing_driven -routability_driven

# Synthesis
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
export ABC_PERIOD_PS := 8333
# Clock gates only from the RTL's wrapper, no latches, and in synthesis only flops with a scan twin
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
export SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) \
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit

include flow/tkp_slice.mk
include flow/tkp_top.mk

# One stage: log, time, and show the log's end on failure. A fresh checkout gives every source a
# new date, so a stage whose inputs (prerequisites and flow settings) have the same content as at
# its last run only has its outputs touched. Most stages read the level's SDC, which leaves the
# floorplan's database as it was, so it counts as a setting: a changed scan_en budget left the
# clock tree's database standing (run R22).
STAGE_SETTINGS = flow/flow.mk flow/$(DESIGN).mk $(wildcard flow/backend.mk) $(wildcard constraints/$(DESIGN).func.sdc)
define stage
	@mkdir -p $(LEVEL_DIR)/logs $(LEVEL_DIR)/reports
	@digest=$$(cat $(filter-out FORCE,$^) $(STAGE_SETTINGS) | sha256sum | cut -d' ' -f1); \
	if [ -e $@ ] && [ "$$digest" = "$$(cat $(LEVEL_DIR)/logs/$(1).digest 2>/dev/null)" ]; then \
	  echo "$(DESIGN): $(1) unchanged"; touch $@; \
	else \
	  echo "$(DESIGN): $(1)"; \
	  start=$$(date +%s); \
	  if ! $(2) > $(LEVEL_DIR)/logs/$(1).log 2>&1; then tail -40 $(LEVEL_DIR)/logs/$(1).log; exit 1; fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LEVEL_DIR)/logs/times.txt; \
	  echo "$$digest" > $(LEVEL_DIR)/logs/$(1).digest; \
	fi
endef

.SECONDEXPANSION:
.SECONDARY:

$(BUILD)/%/1_synth.v: export RTL_FILES = $(shell $(PYTHON) flow/scripts/rtl_files.py $*)
$(BUILD)/%/1_synth.v: flow/scripts/synth.tcl $$(shell $(PYTHON) flow/scripts/rtl_files.py $$*)
	$(call stage,1_synth,$(YOSYS) -c flow/scripts/synth.tcl)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v flow/scripts/floorplan.tcl constraints/%.func.sdc flow/%.mk
	$(call stage,2_1_floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_1_floorplan.odb flow/scripts/floorplan_%.py flow/scripts/plan.py
	$(call stage,2_2_floorplan,$(OPENROAD_PYTHON) flow/scripts/floorplan_$*.py)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/2_floorplan.odb flow/scripts/scan.tcl
	$(call stage,2_scan,$(OPENROAD) flow/scripts/scan.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_scan.odb flow/scripts/pdn_%.tcl
	$(call stage,3_pdn,$(OPENROAD) flow/scripts/pdn_$*.tcl)

$(BUILD)/%/4_1_gpl.odb: $(BUILD)/%/3_pdn.odb flow/scripts/global_place.tcl
	$(call stage,4_1_gpl,$(OPENROAD) flow/scripts/global_place.tcl)

$(BUILD)/%/4_2_chains.odb: $(BUILD)/%/4_1_gpl.odb flow/scripts/scan_chains.py
	$(call stage,4_2_chains,$(OPENROAD_PYTHON) flow/scripts/scan_chains.py)

$(BUILD)/%/4_3_reset_tree.odb: $(BUILD)/%/4_2_chains.odb flow/scripts/reset_tree.py
	$(call stage,4_3_reset_tree,$(OPENROAD_PYTHON) flow/scripts/reset_tree.py)

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_3_reset_tree.odb flow/scripts/place.tcl $$(wildcard flow/scripts/place_$$*.tcl)
	$(call stage,4_4_place,$(OPENROAD) flow/scripts/place.tcl)
	$(call stage,4_5_report,env CORNERS=slow $(OPENROAD) flow/scripts/report.tcl)
	@cp $(LEVEL_DIR)/logs/4_5_report.log $(LEVEL_DIR)/reports/4_place_timing.txt

# The top is floorplanned and placed on the routed slice's abstract and timing views. The
# abstract's obstructions follow the slice's wiring, and the top's layout must be made with the
# LEF that is handed off with it.
$(BUILD)/tkp_top/2_1_floorplan.odb: $(BUILD)/tkp_slice/views/final.stamp

.PHONY: synth-tkp_slice floorplan-tkp_slice gpl-tkp_slice place-tkp_slice
.PHONY: synth-tkp_top floorplan-tkp_top place-tkp_top floorplan-check

synth-tkp_slice: $(BUILD)/tkp_slice/1_synth.v
floorplan-tkp_slice: $(BUILD)/tkp_slice/2_floorplan.odb
gpl-tkp_slice: $(BUILD)/tkp_slice/4_1_gpl.odb
place-tkp_slice: $(BUILD)/tkp_slice/4_place.odb

synth-tkp_top: $(BUILD)/tkp_top/1_synth.v
floorplan-tkp_top: $(BUILD)/tkp_top/2_floorplan.odb
place-tkp_top: $(BUILD)/tkp_top/4_place.odb

floorplan-check: $(BUILD)/tkp_slice/reports/floorplan_check.txt $(BUILD)/tkp_top/reports/floorplan_check.txt

# Always rerun, and keep no report of a failed check
$(BUILD)/%/reports/floorplan_check.txt: $(BUILD)/%/4_place.odb flow/scripts/check_floorplan.py FORCE
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan.py > $@.partial || { cat $@.partial; rm $@.partial; exit 1; }
	@mv $@.partial $@
	@cat $@

.PHONY: FORCE
FORCE:
