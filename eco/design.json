{
  "top": "nma",
  "files": [
    "build/eco/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nma_tb",
    "files": [
      "build/eco/src/tb/nma_ref.sv",
      "build/eco/src/tb/nma_sched.sv",
      "build/eco/src/tb/nma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=bypass",
      "+test=ecc",
      "+test=decoder",
      "+test=fp",
      "+test=stalls",
      "+test=evict",
      "+test=core_reset",
      "+test=ring",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/nma_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/func_fast.sdc",
      "constraints/shift_fast.sdc"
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
