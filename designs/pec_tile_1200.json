{
  "top": "pec_tile",
  "files": [
    "build/g1200/b1/rtl/pec_pkg.sv",
    "build/g1200/b1/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pec_tile_tb",
    "files": [
      "tb/pec_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +revision=b1",
      "+test=dense32 +seed=2 +revision=b1",
      "+test=saturate +seed=3 +revision=b1",
      "+test=sparse +seed=4 +revision=b1",
      "+test=requant +seed=5 +revision=b1",
      "+test=mesh_a +seed=11 +revision=b1",
      "+test=core_reset +seed=7 +revision=b1",
      "+test=cfg_reset +seed=8 +revision=b1",
      "+test=axi +seed=9 +revision=b1",
      "+test=counterexamples +seed=10 +revision=b1",
      "+test=sat_flag +seed=13 +revision=b1",
      "+test=sat_reset +seed=15 +revision=b1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "pec_cluster",
    "pec_router"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pec_tile.cfg.tcl",
    "sdc": [
      "constraints/grade_1200/grade.sdc",
      "constraints/pec_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
