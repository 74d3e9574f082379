{
  "top": "pec_router",
  "files": [
    "rtl/pec_pkg.sv",
    "rtl/pec_clock_gate.sv",
    "rtl/pec_fabric.sv",
    "rtl/pec_fabric_in.sv",
    "rtl/pec_gb.sv",
    "rtl/pec_gb_inject.sv",
    "rtl/pec_gb_write.sv",
    "rtl/pec_os.sv",
    "rtl/pec_reset_pipe.sv",
    "rtl/pec_router.sv",
    "rtl/pec_router_arbiter.sv",
    "rtl/pec_router_fifo.sv",
    "rtl/pec_router_input.sv",
    "rtl/pec_router_output.sv",
    "rtl/pec_sram_128x64.sv",
    "rtl/pec_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "rtl/*.sv",
      "tb/pec_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_router",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dense32 +seed=2",
      "+test=saturate +seed=3",
      "+test=sparse +seed=4",
      "+test=requant +seed=5",
      "+test=fabric +seed=6",
      "+test=mesh_a +seed=11",
      "+test=mesh_b +seed=12",
      "+test=core_reset +seed=7",
      "+test=cfg_reset +seed=8",
      "+test=axi +seed=9",
      "+test=counterexamples +seed=10"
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
    "config": "flow/pec_router.cfg.tcl",
    "sdc": [
      "constraints/pec_router.flow.sdc"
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
