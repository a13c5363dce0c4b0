{
  "top": "esu_mem",
  "files": [
    "rtl/esu_sync.sv",
    "rtl/esu_clock_gate.sv",
    "rtl/esu_sram_feature.sv",
    "rtl/esu_sram_term.sv",
    "rtl/esu_mem*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "esu_mem_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/esu_mem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=conflicts",
      "+test=retry",
      "+test=load",
      "+test=fairness",
      "+test=integrity",
      "+test=idle",
      "+test=visibility",
      "+test=load_retry",
      "+test=random",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/esu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esu_mem_1200/setup.tcl",
    "sdc": [
      "constraints/esu_mem_1200.func.sdc"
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