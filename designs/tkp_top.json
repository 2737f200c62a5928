{
  "top": "tkp_top",
  "files": [
    "rtl/common/tkp_clock_gate.sv",
    "rtl/common/tkp_sram_512x32.sv",
    "rtl/common/tkp_table_512x32.sv",
    "rtl/common/tkp_table_256x16.sv",
    "rtl/common/tkp_sync2.sv",
    "rtl/common/tkp_reset_sync.sv",
    "rtl/slice/tkp_event_buffer.sv",
    "rtl/slice/tkp_fit_entries.sv",
    "rtl/slice/tkp_fit_entry.sv",
    "rtl/slice/tkp_hit_finder.sv",
    "rtl/slice/tkp_input_lane.sv",
    "rtl/slice/tkp_readout_reader.sv",
    "rtl/slice/tkp_selector.sv",
    "rtl/slice/tkp_slice_registers.sv",
    "rtl/slice/tkp_slot_manager.sv",
    "rtl/slice/tkp_solver.sv",
    "rtl/slice/tkp_tracklet_unit.sv",
    "rtl/slice/tkp_slice.sv",
    "rtl/top/tkp_config_decoder.sv",
    "rtl/top/tkp_group_finder.sv",
    "rtl/top/tkp_matcher.sv",
    "rtl/top/tkp_readout_fifo.sv",
    "rtl/top/tkp_readout_merger.sv",
    "rtl/top/tkp_reply_queue.sv",
    "rtl/top/tkp_reset_distribution.sv",
    "rtl/top/tkp_table_queue.sv",
    "rtl/top/tkp_top_registers.sv",
    "rtl/top/tkp_tracklet_collector.sv",
    "rtl/top/tkp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tkp_top_tb",
    "files": [
      "tb/tkp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=match",
      "+test=commands",
      "+test=resets",
      "+test=fits",
      "+test=fits +test_mode=1",
      "+test=handover",
      "+test=tables +table_drops",
      "+test=mask",
      "+test=mask_traffic",
      "+test=queue_agreement",
      "+test=queue_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tkp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "tkp_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tkp_top.mk",
    "sdc": [
      "constraints/tkp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Data Processing in ALICE TRD FEE & GTU"
    ]
  }
}
