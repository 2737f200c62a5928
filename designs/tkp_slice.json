{
  "top": "tkp_slice",
  "files": [
    "rtl/common/tkp_clock_gate.sv",
    "rtl/common/tkp_sram_512x32.sv",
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
    "rtl/slice/tkp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tkp_slice_tb",
    "files": [
      "tb/tkp_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracks",
      "+test=slots",
      "+test=queue",
      "+test=queue_saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tkp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tkp_slice.mk",
    "sdc": [
      "constraints/tkp_slice.func.sdc"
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
