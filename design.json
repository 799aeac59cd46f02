{
  "top": "cotopaxi_unbd",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mult_iso.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/stream_parser.sv",
    "rtl/control_registers.sv",
    "rtl/input_ring.sv",
    "rtl/frame_loader.sv",
    "rtl/fft_engine.sv",
    "rtl/quantizer.sv",
    "rtl/history_store.sv",
    "rtl/drift_lane.sv",
    "rtl/drift_search.sv",
    "rtl/peak_allocator.sv",
    "rtl/sine_table.sv",
    "rtl/tracker_symbol.sv",
    "rtl/tracker.sv",
    "rtl/tracker_bank.sv",
    "rtl/output_arbiter.sv",
    "rtl/output_fifo.sv",
    "rtl/hop_sequencer.sv",
    "rtl/cotopaxi_unbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cotopaxi_unbd_tb",
    "files": [
      "build/bench/tb/cotopaxi_unbd_tb.sv"
    ],
    "inc": [
      "build/bench/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=acquisition",
      "+test=ended",
      "+test=idle",
      "+test=partial_load",
      "+test=config",
      "+test=resets",
      "+test=backpressure",
      "+test=enable",
      "+test=edges_a",
      "+test=edges_b",
      "+test=edges_c"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cotopaxi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
