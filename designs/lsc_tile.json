{
  "top": "lsc_tile",
  "files": [
    "rtl/lib/lsc_clock_gate.sv",
    "rtl/tile/lsc_tile_input.sv",
    "rtl/tile/lsc_tile_check.sv",
    "rtl/tile/lsc_tile_sort_layer.sv",
    "rtl/tile/lsc_tile_payload.sv",
    "rtl/tile/lsc_tile_gather.sv",
    "rtl/tile/lsc_tile_mask.sv",
    "rtl/tile/lsc_tile_merge.sv",
    "rtl/tile/lsc_tile_hold.sv",
    "rtl/tile/lsc_tile_queue.sv",
    "rtl/tile/lsc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "lsc_tb",
    "files": [
      "rtl/lib/lsc_sync.sv",
      "rtl/top/lsc_req_tx.sv",
      "rtl/top/lsc_req_rx.sv",
      "rtl/top/lsc_ahb_regs.sv",
      "rtl/top/lsc_req_counter.sv",
      "rtl/top/lsc_core_regs.sv",
      "rtl/top/lsc_bist_ctrl.sv",
      "rtl/top/lsc_tap.sv",
      "rtl/top/lsc_control.sv",
      "rtl/top/lsc_ptab.sv",
      "rtl/top/lsc_sm_port.sv",
      "rtl/top/cuphea_lsc.sv",
      "sim/fakeregfile_128x64.sv",
      "model/lsc_model_pkg.sv",
      "tb/lsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=latency",
      "+test=backpressure",
      "+test=partial",
      "+test=resets",
      "+test=reset_sweep",
      "+test=table",
      "+test=bist",
      "+test=scan",
      "+test=refusal"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/lsc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsc_tile/config.mk",
    "sdc": [
      "constraints/lsc_tile/func.sdc"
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
