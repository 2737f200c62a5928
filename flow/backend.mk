# Stages after placement: clock tree, spares, routing, fill, final files and views
# A level's own steps for a stage stand in flow/scripts/STAGE_LEVEL.tcl, which the stage sources.

KLAYOUT := klayout -zz -nc

# An ECO round goes between detailed routing and fill: make eco-LEVEL, then
# make ROUTED=6_3_eco.odb final-LEVEL
ROUTED ?= 6_2_drt.odb

REPAIR_SCRIPTS := flow/scripts/corner_rc.tcl flow/scripts/slack.tcl flow/scripts/rebuffer_chains.tcl

$(BUILD)/%/5_1_cts.odb: $(BUILD)/%/4_place.odb flow/scripts/cts.tcl $(REPAIR_SCRIPTS) $$(wildcard flow/scripts/cts_$$*.tcl)
	$(call stage,5_1_cts,env STAGE_INPUT=4_place.odb $(OPENROAD) flow/scripts/cts.tcl)

$(BUILD)/%/5_2_spares.odb: $(BUILD)/%/5_1_cts.odb flow/scripts/spares.tcl
	$(call stage,5_2_spares,env STAGE_INPUT=5_1_cts.odb $(OPENROAD) flow/scripts/spares.tcl)

$(BUILD)/%/6_1_grt.odb: $(BUILD)/%/5_2_spares.odb flow/scripts/grt.tcl $(REPAIR_SCRIPTS) $$(wildcard flow/scripts/grt_$$*.tcl)
	$(call stage,6_1_grt,env STAGE_INPUT=5_2_spares.odb $(OPENROAD) flow/scripts/grt.tcl)

$(BUILD)/%/6_2_drt.odb: $(BUILD)/%/6_1_grt.odb flow/scripts/drt.tcl flow/scripts/markers.tcl $$(wildcard flow/scripts/drt_$$*.tcl)
	$(call stage,6_2_drt,env STAGE_INPUT=6_1_grt.odb $(OPENROAD) flow/scripts/drt.tcl)

ECO_SCRIPTS := flow/scripts/eco_nets.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl \
  flow/scripts/extract.tcl flow/scripts/markers.tcl $(REPAIR_SCRIPTS)

# Repair, then detailed routing of the changed nets in a session of its own
$(BUILD)/%/6_3_eco.odb: $(BUILD)/%/6_2_drt.odb flow/scripts/eco.tcl $(ECO_SCRIPTS)
	$(call stage,6_3_eco,env STAGE_INPUT=6_2_drt.odb $(OPENROAD) flow/scripts/eco.tcl)
	$(call stage,6_3_eco_route,env STAGE_INPUT=6_3_eco_repaired.odb STAGE_OUTPUT=6_3_eco $(OPENROAD) flow/scripts/eco_route.tcl)

$(BUILD)/%/7_1_fill.odb: $(BUILD)/%/$(ROUTED) flow/scripts/fill.tcl flow/fill_rules.json
	$(call stage,7_1_fill,env STAGE_INPUT=$(ROUTED) $(OPENROAD) flow/scripts/fill.tcl)

# Final files, the GDS, the timing of each mode at both corners, and a picture
$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.gds: $(BUILD)/%/7_1_fill.odb flow/scripts/final.tcl \
  flow/scripts/extract.tcl flow/scripts/final_timing.tcl flow/scripts/gds.py flow/scripts/picture.py
	$(call stage,7_2_final,$(OPENROAD) flow/scripts/final.tcl)
	$(call stage,7_3_gds,$(KLAYOUT) -r flow/scripts/gds.py)
	$(call stage,7_4_timing_func_slow,env CORNERS=slow MODE=func $(OPENROAD) flow/scripts/final_timing.tcl)
	$(call stage,7_4_timing_func_fast,env CORNERS=fast MODE=func $(OPENROAD) flow/scripts/final_timing.tcl)
	$(call stage,7_4_timing_shift_slow,env CORNERS=slow MODE=shift $(OPENROAD) flow/scripts/final_timing.tcl)
	$(call stage,7_4_timing_shift_fast,env CORNERS=fast MODE=shift $(OPENROAD) flow/scripts/final_timing.tcl)
	@for log in $(LEVEL_DIR)/logs/7_4_timing_*.log; do cp $$log $(LEVEL_DIR)/reports/$$(basename $$log .log).txt; done
	$(call stage,7_5_picture,$(KLAYOUT) -r flow/scripts/picture.py)

# Abstract and Liberty views of the final database, one corner a session. The stamp holds the
# views' digest, so that the top's stages see a change of the views and nothing else.
$(BUILD)/%/views/final.stamp: $(BUILD)/%/6_final.odb flow/scripts/final_views.tcl flow/scripts/abstract_antenna.tcl
	$(call stage,8_views_slow,env CORNERS=slow $(OPENROAD) flow/scripts/final_views.tcl)
	$(call stage,8_views_typ,env CORNERS=typ $(OPENROAD) flow/scripts/final_views.tcl)
	$(call stage,8_views_fast,env CORNERS=fast $(OPENROAD) flow/scripts/final_views.tcl)
	@cat $(LEVEL_DIR)/views/$(DESIGN).lef $(LEVEL_DIR)/views/$(DESIGN)_*.lib | sha256sum > $@

# The top's GDS holds the slice's
$(BUILD)/tkp_top/6_final.odb $(BUILD)/tkp_top/6_final.gds: $(BUILD)/tkp_slice/6_final.gds

.PHONY: cts-tkp_slice route-tkp_slice eco-tkp_slice final-tkp_slice views-final-tkp_slice
.PHONY: cts-tkp_top route-tkp_top eco-tkp_top final-tkp_top views-final-tkp_top

cts-tkp_slice: $(BUILD)/tkp_slice/5_1_cts.odb
route-tkp_slice: $(BUILD)/tkp_slice/6_2_drt.odb
eco-tkp_slice: $(BUILD)/tkp_slice/6_3_eco.odb
final-tkp_slice: $(BUILD)/tkp_slice/6_final.gds
views-final-tkp_slice: $(BUILD)/tkp_slice/views/final.stamp

cts-tkp_top: $(BUILD)/tkp_top/5_1_cts.odb
route-tkp_top: $(BUILD)/tkp_top/6_2_drt.odb
eco-tkp_top: $(BUILD)/tkp_top/6_3_eco.odb
final-tkp_top: $(BUILD)/tkp_top/6_final.gds
views-final-tkp_top: $(BUILD)/tkp_top/views/final.stamp
