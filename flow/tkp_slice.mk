# tkp_slice: outline and settings
# The outline holds 52% utilization by the plan's definition on the routed database: 3,401 sites by
# 362 rows. At 3,334 by 354 the routed slice read 54.8% (run R6).
SLICE_WIDTH := 1632.48
SLICE_HEIGHT := 1368.36

$(BUILD)/tkp_slice/%: export DESIGN := tkp_slice
$(BUILD)/tkp_slice/%: export LEVEL_DIR := $(BUILD)/tkp_slice
$(BUILD)/tkp_slice/%: export SDC_FILE := constraints/tkp_slice.func.sdc
$(BUILD)/tkp_slice/%: export DIE_WIDTH := $(SLICE_WIDTH)
$(BUILD)/tkp_slice/%: export DIE_HEIGHT := $(SLICE_HEIGHT)
$(BUILD)/tkp_slice/%: export CORE_MARGIN := 4.8
$(BUILD)/tkp_slice/%: export MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist
$(BUILD)/tkp_slice/%: export BLOCKS :=
$(BUILD)/tkp_slice/%: export MAX_ROUTING_LAYER := Metal5
$(BUILD)/tkp_slice/%: export MACRO_HALO := 25.0
$(BUILD)/tkp_slice/%: export PLACE_DENSITY := 0.60
$(BUILD)/tkp_slice/%: export GRT_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15
$(BUILD)/tkp_slice/%: export RESET_TREES := rst_n
$(BUILD)/tkp_slice/%: export SCAN_CHAINS := clk:0,1,2,3
$(BUILD)/tkp_slice/%: export BLOCK_VIEWS := views
