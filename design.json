{
  "top": "fba_slice",
  "files": [
    "rtl/fba_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/batch_timer.sv",
    "rtl/ingress_parser.sv",
    "rtl/ladder_bank.sv",
    "rtl/order_log.sv",
    "rtl/prefix_adder.sv",
    "rtl/uncross_engine.sv",
    "rtl/allocation_engine.sv",
    "rtl/fill_egress.sv",
    "rtl/fba_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fba_slice_tb",
    "files": [
      "tb/fba_model.sv",
      "tb/fba_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=close_order",
      "+test=close_pairs",
      "+test=tied_book",
      "+test=rate_mix",
      "+test=config",
      "+test=backpressure",
      "+test=ring_wrap",
      "+test=resets",
      "+test=config +seed=2",
      "+test=backpressure +seed=2",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fba_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fba_slice_func.sdc"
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
