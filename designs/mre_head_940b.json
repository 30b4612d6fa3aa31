{
  "top": "mre_head",
  "files": [
    "build/940b/src/rtl/mre_pkg.sv",
    "build/940b/src/rtl/mre_clock_gate.sv",
    "build/940b/src/rtl/mre_sram_256x34.sv",
    "build/940b/src/rtl/mre_head*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.975,
      "target_ns": 0.975
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "build/940b/src/rtl/mre_sram_256x64.sv",
      "build/940b/src/rtl/mre_sram_128x64.sv",
      "build/940b/src/rtl/mre_reset_sync.sv",
      "build/940b/src/rtl/mre_lane*.sv",
      "build/940b/src/rtl/mre_top*.sv",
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
    "instance": "dut.u_head",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/940b/src/tb/mre_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "940b/mre_head/config.mk",
    "sdc": [
      "constraints/mre_head.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
