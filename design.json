{
  "top": "elara_adi",
  "files": [
    "rtl/elara_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elara_adi_tb",
    "files": [
      "tb/elara_adi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=lengths +seed=3",
      "+test=special +seed=4",
      "+test=csr +seed=5",
      "+test=resets +seed=6",
      "+test=resets_together +seed=7",
      "+test=resets_together +seed=8",
      "+test=review +seed=9",
      "+test=races +seed=10",
      "+test=error_timing +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/elara_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/elara_adi.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
