# Bridport-PEC

Bridport-PEC is one tile of a 16-tile mobile NPU, implemented on ASAP7 for a core clock of 1.06 GHz. It runs convolution and matrix layers on run-length-compressed INT8 weights and activations and multiplies only nonzero pairs. The tile holds four copies of a cluster partition (`pec_cluster`, three PEs each), one router partition (`pec_router`, with the global buffer, the output staging and a 9-port mesh router) and its own top logic (`pec_tile`: AXI4-Lite registers, layer sequencer, cross-cluster reduction, requantizer and run-length encoder), 22 SRAM macros in all.

![pec_tile after routing, with the four clusters, the router and the top logic in the centre column](runs/pec_tile_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers, outcomes of requests that meet). The design review is in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Targets and results

Figures come from commit 5871584 (RTL, constraints and flow as of f2db7a6), rebuilt with `make synth` and `make layout` at every level, unless the row names another run. Run records are in [runs/](runs/index.rst), with sign-off excerpts in [runs/signoff/](runs/signoff). **The design is not signed off.** The cluster passed a whole sign-off run (SIGNOFF PASS, run 4). The router's whole run failed on n-wells without a tap and on IR drop (0.441% against 0.4%), both listed in `signoff/pending` (run 5). The tile has had only sign-off's `slack`, `electrical` and `clocks` checks, so its DRC, LVS, grid, power, IR drop, equivalence of the final netlist and flat timing are unchecked.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 0.943 ns, setup slack >= 0 | cluster +27.1, router +17.7, tile +38.7 ps | sign-off `slack`, run 3 |
| hold at FF | slack >= 0 | cluster +16.6, router +17.2, tile +18.0 ps | sign-off `slack`, run 3 |
| placed timing, before the clock tree | worst setup slack >= -47 ps at every level | detailed placement +43.9, +42.1, +62.2 ps | flow, run 3 |
| placed cells | about 112,000 | 134,534 at detailed placement, 151,513 after routing (P = 3, the size nearest the target) | runs 1 and 3 |
| SRAM macros | 22 | 22 (4 x 4 in the clusters, 6 in the router) | netlists |
| throughput | 8 x PES_PER_CLUSTER products a cycle, at least 24 | 24.0 at P = 3 (highest mean over 1,024 cycles) | bench workload run |
| mesh hop | at most 6 cycles | 4 cycles | bench mesh runs, router unit bench |
| partition utilization at start | 52% | 52.1% cluster, 52.5% router (of the rows, before the tree) | `make check-floorplan` |
| channels between partitions | at most 12 um | 12 um | tile floorplan |
| routing layers | partitions M1 to M6, tile M1 to M7, M8 and M9 power | as set; no pin above its level's layer | `make check-floorplan` |
| M7 reserved for broadcast buses | one third of the tracks | 9 bands, 33.6% of the width | `make check-floorplan` |
| SLVT share | at most 35% at each level | 9.6%, 2.1%, 6.9% | `make check-cells` |
| spare cells | at least 2% of cell area, every flop within 25 um | 2.38% / 8.1 um, 2.31% / 9.6 um, 3.99% / 19.4 um | `make check-floorplan` |
| scan chains | about 1,000 flops a chain at most | 8 x 883, 8 x 769, 4 of 339 to 549 | `make check-floorplan`, `make scan-shift` |
| static IR drop | 2% in all: 0.4% per partition, 1.6% at the top | cluster 0.33%, router 0.441% (over its share); tile not measured | sign-off `ir`, runs 4 and 5 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | cluster 27 / 18, router 26 / 19, tile 29 / 18 | sign-off `mutants`, CI run of this commit |
| equivalence | the CI flow's netlist equals the RTL, the final netlist the synthesized one | cluster placed netlist equivalent (`make eq`); cluster final netlist equivalent (sign-off `equiv`, run 4) | CI, run 4 |
| coverage | 90% of lines and branches | cluster 100% / 99.6%, router 99.5% / 99.4% | sign-off `coverage`, runs 4 and 5 |
| power on the workload | (no limit; feeds the IR drop) | cluster 17.7 mW (10.1 mW in the SRAMs), router 19.9 mW (16.1 mW) | sign-off `power`, runs 4 and 5 |
| router DRC after detailed routing | 0 | 0 at every level | flow, run 3 |

## Status

Closed: the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) and the review table, both protocol models (`make model`), the reference model and the twelve-run tile testbench, the full-size RTL at three PEs a cluster, constraints by mode, every level taken to a routed GDS whose `slack`, `electrical` and `clocks` checks pass, and SIGNOFF PASS for `pec_cluster`.

Open:

* the router fails its whole sign-off on n-wells without a tap between the global buffer columns and on IR drop at its bottom edge (`signoff/pending`); the tile has had no whole sign-off run, which needs both partitions to pass first, and no flat timing with real parasitics;
* coverage is not measured in CI yet, and RTL freeze with the tile's outline is not declared;
* the flat timing check of two abutted tiles in both directions (design review R2-1) is not built;
* the placed cell count is about 20% over the target at the smallest size the architecture allows, with half of the top's cells buffers on its long wires;
* a weight packet sent during a layer, which the interface forbids, can still hang the tile when output staging is full (design review R3-1);
* the B1 stepping is not started.

## Building and testing

`make test` runs the landing checks (the README's test command; `.ci/run` installs what they use and calls it). Other targets: `make help`.

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout and, for `make model` only, rumur. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. Build results go to `build/`, which may be a link to a cache folder. Every result rebuilds from the committed files.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pec_pkg.sv` holds the sizes |
| `tb/` | the tile testbench and the simulation models of the SRAMs and the clock gate |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | model tests, generated cases with their generator, unit benches, bad inputs of the own checks |
| `constraints/` | constraints by level, for the func and shift modes and for the flow |
| `flow/` | floorplan, power grid, spares, scan, placement, clock tree, routing and GDS stages |
| `scripts/` | the landing checks and the own sign-off checks |
| `signoff/` | sign-off configurations; the locked limits files |
| `designs/` | design files for sign-off |
| `tools/` | everything that names the four EDA tools |
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
| `doc/` | plan, interface, design review, protocol models |
