# tkp_top: outline and settings
# The die is the four slices in a row with the center strip, the two channels, the north band
# and the south bus strip around them.
TOP_EDGE := 5.0
# The center strip at 850 um held the top's cells at 0.59 of its free area, 0.6 to 0.9 in 50 um
# bins, and global routing cleared its overflow only by detours that put up to 1.36 pF on nets
# whose placement estimate was 0.04 to 0.16 pF (run R9). At 1,050 um the cells take about 0.45.
CENTER_WIDTH := 1050.0
CHANNEL_WIDTH := 20.0
NORTH_BAND := 30.0
BUS_STRIP := 80.0
TOP_WIDTH := $(shell awk 'BEGIN { print 2 * $(TOP_EDGE) + 4 * $(SLICE_WIDTH) + 2 * $(CHANNEL_WIDTH) + $(CENTER_WIDTH) }')
TOP_HEIGHT := $(shell awk 'BEGIN { print 2 * $(TOP_EDGE) + $(NORTH_BAND) + $(SLICE_HEIGHT) + $(BUS_STRIP) }')

$(BUILD)/tkp_top/%: export DESIGN := tkp_top
$(BUILD)/tkp_top/%: export LEVEL_DIR := $(BUILD)/tkp_top
$(BUILD)/tkp_top/%: export SDC_FILE := constraints/tkp_top.func.sdc
$(BUILD)/tkp_top/%: export DIE_WIDTH := $(TOP_WIDTH)
$(BUILD)/tkp_top/%: export DIE_HEIGHT := $(TOP_HEIGHT)
$(BUILD)/tkp_top/%: export CORE_MARGIN := $(TOP_EDGE)
$(BUILD)/tkp_top/%: export CENTER_WIDTH := $(CENTER_WIDTH)
$(BUILD)/tkp_top/%: export CHANNEL_WIDTH := $(CHANNEL_WIDTH)
$(BUILD)/tkp_top/%: export BUS_STRIP := $(BUS_STRIP)
$(BUILD)/tkp_top/%: export MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
$(BUILD)/tkp_top/%: export BLOCKS := tkp_slice
$(BUILD)/tkp_top/%: export MAX_ROUTING_LAYER := TopMetal1
$(BUILD)/tkp_top/%: export MACRO_HALO := 10.0
# The placer's timing-driven rounds buffer long nets virtually, and its density rounds then
# counted 690,000 um2 of movable area for 543,500 um2 of cells, 0.55 of the strip's free area. At a
# target of 0.55 it never converged (37 m of wirelength); at 0.62, with the smaller step of
# max_phi_coef 1.03, it stops at an overflow of 0.18 and legalization takes it from there. The
# routability rounds are left out: with every layer over the slices blocked they counted half the
# die's tiles as overflowed and went back to a snapshot seventeen times (run R9). The
# timing-driven rounds stay virtual, since keeping their changes spread the logic (run R7).
$(BUILD)/tkp_top/%: export PLACE_DENSITY := 0.62
$(BUILD)/tkp_top/%: export GPL_ARGS := -timing_driven -keep_resize_below_overflow 0 -max_phi_coef 1.03
# Four-input NAND and NOR gates of the smallest size took 1.3 to 1.7 ns each on the matcher's
# lookup path, driving wires across the center strip that the repair buffered only after them
$(BUILD)/tkp_top/%: export SYNTH_DONT_USE_CELLS := $(SYNTH_DONT_USE_CELLS) sg13g2_nand4_1 sg13g2_nor4_1
# With the slice's reductions, cells at the bus corner and beside the likelihood table stayed over
# capacity after 50 rounds (run R8)
$(BUILD)/tkp_top/%: export GRT_ADJUSTMENTS := Metal2 0.5 Metal3 0.35 Metal4-TopMetal1 0.05
$(BUILD)/tkp_top/%: export RESET_TREES :=
$(BUILD)/tkp_top/%: export SCAN_CHAINS := clk:16,17,18 link_clk:19

$(BUILD)/tkp_top/%: export BLOCK_VIEWS := views
