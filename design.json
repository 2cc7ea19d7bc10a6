{
  "top": "cribyn_tex",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tex_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "tex_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cribyn_tex_tb",
    "files": [
      "tb/tex_ref_model.sv",
      "tb/cribyn_tex_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "tex_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cribyn_tex/config.mk",
    "sdc": [
      "flow/cribyn_tex/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_quad",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of synchronous and asynchronous variable-latency pipelined multipliers"
    ]
  }
}