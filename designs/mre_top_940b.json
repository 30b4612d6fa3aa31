{
  "top": "mre_top",
  "files": [
    "build/940b/src/rtl/mre_pkg.sv",
    "build/940b/src/rtl/mre_clock_gate.sv",
    "build/940b/src/rtl/mre_sram_*.sv",
    "build/940b/src/rtl/mre_reset_sync.sv",
    "build/940b/src/rtl/mre_head*.sv",
    "build/940b/src/rtl/mre_lane*.sv",
    "build/940b/src/rtl/mre_top*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.975,
      "target_ns": 0.975
    },
    {
      "port": "axi_clk",
      "period_ns": 1.95,
      "target_ns": 1.95
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "build/940b/src/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=dr2",
      "+test=dr3",
      "+test=reset",
      "+test=port_up",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pruning",
      "+test=pruning_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/940b/src/tb/mre_model.sv",
  "macros": [
    "mre_lane",
    "mre_head",
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "940b/mre_top/config.mk",
    "sdc": [
      "constraints/mre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
