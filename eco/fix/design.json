{
  "top": "tpe",
  "files": [
    "build/fix/src/rtl/tpe_sync.sv",
    "build/fix/src/rtl/tpe_reset_sync.sv",
    "build/fix/src/rtl/tpe_clock_gate.sv",
    "build/fix/src/rtl/tpe_bank_ram.sv",
    "build/fix/src/rtl/tpe_ring_ram.sv",
    "build/fix/src/rtl/tpe_waiter_ram.sv",
    "build/fix/src/rtl/tpe_ring_sched.sv",
    "build/fix/src/rtl/tpe_fetch.sv",
    "build/fix/src/rtl/tpe_shadow.sv",
    "build/fix/src/rtl/tpe_parser.sv",
    "build/fix/src/rtl/tpe_inflight.sv",
    "build/fix/src/rtl/tpe_regs.sv",
    "build/fix/src/rtl/tpe_cdc.sv",
    "build/fix/src/rtl/tpe_ring_node.sv",
    "build/fix/src/rtl/tpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpe_tb",
    "files": [
      "build/fix/src/model/tpe_model_pkg.sv",
      "build/fix/src/tb/tpe_tb_pkg.sv",
      "build/fix/src/tb/tpe_tb.sv"
    ],
    "inc": [
      "build/fix/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=enable",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=latency",
      "+test=random +seed=3"
    ],
    "seconds": 14
  },
  "spec": "doc/interface.rst",
  "model": "build/fix/src/model/tpe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
