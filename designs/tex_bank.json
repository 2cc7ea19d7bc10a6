{
  "top": "tex_bank",
  "files": [
    "rtl/tex_bank.sv",
    "rtl/bank_*.sv",
    "rtl/tex_sram_256x128.sv",
    "rtl/tex_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tex_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cribyn_tex_tb",
    "files": [
      "rtl/cribyn_tex.sv",
      "rtl/tex_front.sv",
      "rtl/fe_*.sv",
      "rtl/tex_replay_return.sv",
      "rtl/tex_late_select.sv",
      "rtl/rr_*.sv",
      "rtl/tex_miss_fill.sv",
      "rtl/miss_*.sv",
      "rtl/tex_reg_port.sv",
      "rtl/regs_*.sv",
      "rtl/tex_reset_sync.sv",
      "rtl/tex_sync.sv",
      "rtl/tex_rf_128x64.sv",
      "rtl/tex_sram_64x256.sv",
      "tb/tex_ref_model.sv",
      "tb/cribyn_tex_tb.sv"
    ],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=footprint",
      "+test=backpressure",
      "+test=reset",
      "+test=registers",
      "+test=passthrough",
      "+test=hold",
      "+test=regreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tex_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tex_bank/config.mk",
    "sdc": [
      "flow/tex_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}