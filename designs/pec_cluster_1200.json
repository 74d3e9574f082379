{
  "top": "pec_cluster",
  "files": [
    "build/g1200/b1/rtl/pec_pkg.sv",
    "build/g1200/b1/rtl/pec_clock_gate.sv",
    "build/g1200/b1/rtl/pec_cluster.sv",
    "build/g1200/b1/rtl/pec_cluster_fill.sv",
    "build/g1200/b1/rtl/pec_cluster_pass_queue.sv",
    "build/g1200/b1/rtl/pec_multiplier.sv",
    "build/g1200/b1/rtl/pec_pair_switch.sv",
    "build/g1200/b1/rtl/pec_pe.sv",
    "build/g1200/b1/rtl/pec_pe_queue.sv",
    "build/g1200/b1/rtl/pec_psum_file.sv",
    "build/g1200/b1/rtl/pec_reset_pipe.sv",
    "build/g1200/b1/rtl/pec_rl_decoder.sv",
    "build/g1200/b1/rtl/pec_sram_128x64.sv",
    "build/g1200/b1/rtl/pec_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pec_tile_tb",
    "files": [
      "build/g1200/b1/rtl/*.sv",
      "tb/pec_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster0",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pec_cluster.cfg.tcl",
    "sdc": [
      "constraints/grade_1200/pec_cluster.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
