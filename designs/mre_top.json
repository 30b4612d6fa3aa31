{
  "top": "mre_top",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sram_*.sv",
    "rtl/mre_reset_sync.sv",
    "rtl/mre_head*.sv",
    "rtl/mre_lane*.sv",
    "rtl/mre_top*.sv"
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
      "tb/*.sv"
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
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mre_model.sv",
  "macros": [
    "mre_lane",
    "mre_head",
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_top/config.mk",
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
