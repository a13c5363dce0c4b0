{
  "top": "esu_lane",
  "files": [
    "rtl/esu_sync.sv",
    "rtl/esu_clock_gate.sv",
    "rtl/esu_sram_replay.sv",
    "rtl/esu_weight_table.sv",
    "rtl/esu_bf16_to_fixed.sv",
    "rtl/esu_lane*.sv"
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
    "top": "esu_top_tb",
    "files": [
      "rtl/esu_sram_feature.sv",
      "rtl/esu_sram_term.sv",
      "rtl/esu_mem*.sv",
      "rtl/esu_reset.sv",
      "rtl/esu_ingress.sv",
      "rtl/esu_load_stage.sv",
      "rtl/esu_regs.sv",
      "rtl/esu_reg_front.sv",
      "rtl/esu_egress.sv",
      "rtl/esu_top.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "model/esu_ref_pkg.sv",
      "tb/esu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
      "+test=arithmetic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/esu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esu_lane_1200/setup.tcl",
    "sdc": [
      "constraints/esu_lane_1200.func.sdc"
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