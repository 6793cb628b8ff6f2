{
  "top": "cuphea_lsc",
  "files": [
    "build/revd/src/rtl/lib/lsc_sync.sv",
    "build/revd/src/rtl/lib/lsc_clock_gate.sv",
    "build/revd/src/rtl/tile/lsc_tile_input.sv",
    "build/revd/src/rtl/tile/lsc_tile_check.sv",
    "build/revd/src/rtl/tile/lsc_tile_sort_layer.sv",
    "build/revd/src/rtl/tile/lsc_tile_payload.sv",
    "build/revd/src/rtl/tile/lsc_tile_gather.sv",
    "build/revd/src/rtl/tile/lsc_tile_mask.sv",
    "build/revd/src/rtl/tile/lsc_tile_merge.sv",
    "build/revd/src/rtl/tile/lsc_tile_hold.sv",
    "build/revd/src/rtl/tile/lsc_tile_queue.sv",
    "build/revd/src/rtl/tile/lsc_tile.sv",
    "build/revd/src/rtl/top/lsc_req_tx.sv",
    "build/revd/src/rtl/top/lsc_req_rx.sv",
    "build/revd/src/rtl/top/lsc_ahb_regs.sv",
    "build/revd/src/rtl/top/lsc_req_counter.sv",
    "build/revd/src/rtl/top/lsc_core_regs.sv",
    "build/revd/src/rtl/top/lsc_bist_ctrl.sv",
    "build/revd/src/rtl/top/lsc_tap.sv",
    "build/revd/src/rtl/top/lsc_control.sv",
    "build/revd/src/rtl/top/lsc_ptab.sv",
    "build/revd/src/rtl/top/lsc_sm_port.sv",
    "build/revd/src/rtl/top/cuphea_lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lsc_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "model/lsc_model_pkg.sv",
      "build/revd/src/tb/lsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=latency",
      "+test=backpressure+fairness",
      "+test=partial+wtag_bits",
      "+test=resets+tap_running",
      "+test=reset_sweep+status_cut",
      "+test=table+bist_fault+tap_power_up",
      "+test=table_full",
      "+test=bist",
      "+test=scan+bist_ctrl_end",
      "+test=refusal+bist_ctrl_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "lsc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cuphea_lsc/config.mk",
    "sdc": [
      "constraints/cuphea_lsc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
