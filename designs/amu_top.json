{
  "top": "amu_top",
  "files": [
    "rtl/amu_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "amu_tb",
    "files": [
      "tb/amu_ref_pkg.sv",
      "tb/amu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=locks",
      "+test=owner",
      "+test=timeouts",
      "+test=errors",
      "+test=ahb",
      "+test=reset",
      "+test=hotline"
    ]
  },
  "spec": [
    "doc/interface.rst",
    "doc/plan.rst"
  ],
  "model": "tb/amu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "amu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/amu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atomics_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
