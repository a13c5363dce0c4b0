{
  "top": "esu_top",
  "files": [
    "build/esu_top_eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esu_top_tb",
    "files": [
      "build/esu_top_eco/src/tb/models/fakeram_256x128.v",
      "build/esu_top_eco/src/tb/models/fakeram_256x64.v",
      "build/esu_top_eco/src/tb/models/fakeregfile_128x64.v",
      "build/esu_top_eco/src/model/esu_ref_pkg.sv",
      "build/esu_top_eco/src/tb/esu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=low_degree",
      "+test=latency",
      "+test=errors +period_ns=0.9375",
      "+test=regs +period_ns=0.9375",
      "+test=resets",
      "+test=reset_transfer",
      "+test=ordering",
      "+test=backpressure",
      "+test=mixed",
      "+test=arithmetic",
      "+test=overfill +period_ns=0.9375"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/esu_top_eco/src/model/esu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "esu_lane",
    "esu_mem"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esu_top_1200/setup.tcl",
    "sdc": [
      "constraints/esu_top_1200.func.sdc"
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
