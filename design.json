{
  "top": "fcx",
  "files": [
    "rtl/fcx_cfg_pkg.sv",
    "rtl/fcx_sync.sv",
    "rtl/fcx_handshake.sv",
    "rtl/fcx_reset_sync.sv",
    "rtl/fcx_clock_gate.sv",
    "rtl/fcx_clock_mux.sv",
    "rtl/fcx_sram_256x128.sv",
    "rtl/fcx_rx_port.sv",
    "rtl/fcx_slot_mgr.sv",
    "rtl/fcx_buf_arbiter.sv",
    "rtl/fcx_buf_pair.sv",
    "rtl/fcx_egress.sv",
    "rtl/fcx_ctx_queue.sv",
    "rtl/fcx_ctx_bank.sv",
    "rtl/fcx_ctx_pipe.sv",
    "rtl/fcx_evq.sv",
    "rtl/fcx_ring_node.sv",
    "rtl/fcx_regs_fc.sv",
    "rtl/fcx_regs_fc2.sv",
    "rtl/fcx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fc_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "fc_clk2",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fc2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcx_tb",
    "files": [
      "tb/fcx_bench_pkg.sv",
      "tb/fcx_ref_model.sv",
      "tb/fcx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=limits",
      "+test=ring",
      "+test=aborts",
      "+test=resets",
      "+test=crossings",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
