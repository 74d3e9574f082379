# Bridport-PEC

Bridport-PEC is one tile of a 16-tile mobile NPU, implemented on ASAP7 for a core clock of 1.06 GHz. It runs convolution and matrix layers on run-length-compressed INT8 weights and activations and multiplies only nonzero pairs. The tile holds four copies of a cluster partition (`pec_cluster`, three PEs each), one router partition (`pec_router`, with the global buffer, the output staging and a 9-port mesh router) and its own top logic (`pec_tile`: AXI4-Lite registers, layer sequencer, cross-cluster reduction, requantizer and run-length encoder), 22 SRAM macros in all.

![pec_tile after routing, with the four clusters, the router and the top logic in the centre column; the dark bands are the M7 tracks kept for the chip's broadcast buses](runs/pec_tile_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers, outcomes of requests that meet). The design review is in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Targets and results

The RTL is frozen (as of commit a83cb5c), and the tile's outline is fixed at 267.408 x 284.58 um (plan, RTL freeze). Figures come from the layouts of commit c4c6be9 (flow, constraints and configuration; the RTL is that of a83cb5c), built with `make synth` and `make layout` at every level, and from the whole sign-off runs on them: run 8 for `pec_cluster` and `pec_router`, run 9 for `pec_tile`. Run records are in [runs/](runs/index.rst), with sign-off excerpts in [runs/signoff/](runs/signoff).

**The base revision is signed off.** `make signoff`, run from a clean checkout of commit 3f764cf, rebuilt every level and gave SIGNOFF PASS for `pec_cluster`, `pec_router` and `pec_tile`, and the project's own checks passed (run 10). Its figures equal those of runs 8 and 9, which sign-off's `record` check compared. `signoff/pending` is empty. DRC ran on the windows that sign-off samples (157 of 783 at the tile).

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 0.943 ns, setup slack >= 0 | cluster +27.1, router +23.6, tile +37.7 ps | sign-off `slack`, runs 8 and 9 |
| hold at FF and SS | slack >= 0 | cluster +16.6, router +16.0, tile +16.5 ps | sign-off `slack`, runs 8 and 9 |
| flat timing across the hierarchy | slack >= 0 in func and shift, at SS and FF | func setup +29.9 ps at SS, hold +15.9 ps at FF; shift setup +2,783 ps, hold +15.9 ps | `make flat-timing`, run 9 |
| mesh links between abutting tiles | 915 ps from one tile's output register to the next tile's input register | three abutted tiles: setup +254.3 ps at SS, hold +128.4 ps at FF over the links; with two tiles clocked 28 ps late, +265.9 and +112.3 ps | `make mesh-timing`, run 9 |
| placed cells | about 112,000 | 163,816 placed (4 x 29,953 + 23,500 + 20,504); 116,182 logic cells from synthesis over all levels | sign-off `size` and `placement`, runs 8 and 9 |
| SRAM macros | 22 | 22 (4 x 4 in the clusters, 6 in the router) | netlists |
| throughput | 8 x PES_PER_CLUSTER products a cycle, at least 24 | 24.0 at P = 3 (highest mean over 1,024 cycles) | bench workload run, sign-off `bench`, runs 8 and 9 |
| mesh hop | at most 6 cycles | 4 cycles | bench mesh runs, router unit bench |
| outline | near square, fixed at RTL freeze | 267.408 x 284.58 um, aspect ratio 1.06 | tile floorplan, run 9 |
| partition utilization at start | 52% | 52.1% cluster, 52.3% router (of the rows, before the tree) | `make check-floorplan`, run 8 |
| channels between partitions | at most 12 um | 11.88 um beside the router, 11.976 um between the cluster rows | `make check-floorplan`, run 9 |
| routing layers | partitions M1 to M6, tile M1 to M7, M8 and M9 power | as set; no pin above its level's layer | `make check-floorplan` |
| M7 reserved for broadcast buses | one third of the tracks | 9 bands of 10 um, 33.7% of the width | `make check-floorplan`, run 9 |
| SLVT share | at most 35% at each level | 9.6%, 1.4%, 8.2% | `make check-cells`, layouts of runs 8 and 9 |
| spare cells | at least 2% of cell area, every flop within 25 um | 2.38% / 8.1 um, 2.32% / 9.1 um, 3.96% / 20.0 um | `make check-floorplan`, layouts of runs 8 and 9 |
| scan chains | about 1,000 flops a chain at most, every chain shifts | 8 x 883, 8 x 769, 4 of 339 to 549; all 44 chains of the tile shift | `make check-floorplan`, `make scan-shift`, runs 8 and 9 |
| static IR drop | 2% in all: 0.4% per partition, 1.6% at the top | cluster 0.33%, router 0.24%, top 1.08% with the bump array as sources; totals 1.32% (VDD) and 1.39% (VSS) | sign-off `ir`, `make ir-split`, runs 8 and 9 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | cluster 27 / 18, router 26 / 19, tile 29 / 18 | sign-off `mutants`, runs 8 and 9 |
| equivalence | the CI flow's netlist equals the RTL, the final netlist the synthesized one | every level's final netlist equivalent (sign-off `equiv`); the cluster's placed netlist in CI (`make eq`) | sign-off, runs 8 and 9; CI |
| coverage | 90% of lines and branches | cluster 100% / 99.6%, router 99.5% / 99.4%, tile 99.9% / 99.5% | sign-off `coverage`, runs 8 and 9 |
| power on the workload | (no limit; feeds the IR drop) | cluster 17.7 mW (10.0 mW in the SRAMs), router 20.0 mW (16.1 mW), tile 92.6 mW in all | sign-off `power`, runs 8 and 9 |
| DRC and LVS | no class of error beyond a stock block's | clean at every level, on sign-off's sampled windows; LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-off `drc`, `lvs`, runs 8 and 9 |

Power and IR drop rest on the SRAMs' stated power (3.0 and 2.0 mW), since their views carry none of their own, and every slack through an SRAM rests on views with a typical corner only, derated by 10%. Both are estimates for that reason.

## Status

Closed: the specification and the review table, both protocol models (`make model`), the reference model and the twelve-run tile testbench, the full-size RTL at three PEs a cluster, constraints by mode, RTL freeze with the tile's outline, every level taken to GDS, and the sign-off of the base revision: SIGNOFF PASS at every level in one run of `make signoff` from a clean checkout, with the project's own checks listed above (run 10).

Open:

* The design has 163,816 placed cells against the target of about 112,000, at the smallest size the architecture allows (three PEs a cluster); sign-off counts 116,182 logic cells from synthesis. Half of the top's own cells are buffers on its long wires.
* A weight packet sent during a layer, which the interface forbids, can still hang the tile when output staging is full (design review R3-1).
* The drop analysis draws a partition's current at the middle of its supply pins; the tile's grid crosses every partition's middle with two M7 pairs for that reason (run 7). A partition's real current enters over all its straps, so the top's drop at the partitions is likely overstated; it was not measured another way.
* The skew at the top is 55.8 ps (run 9, up from 33.5 ps in run 8 with no change to the tree's settings); it passes sign-off's clock checks and was not looked into.
* The B1 stepping is not started.

## Building and testing

`make test` runs the landing checks (the README's test command; `.ci/run` installs what they use and calls it). It runs the testbench with coverage and mutants at every level, the model tests, the cluster's flow through global and detailed placement with its equivalence, early sign-off at every level, the floorplan check and every own check on its bad input. `make signoff` rebuilds every level from a clean checkout to GDS and runs the whole sign-off and the own checks (`make check-own LEVEL=...`: scan shift, four-state reset, cell mix, floorplan, IR split, flat timing and mesh timing). Other targets: `make help`.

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
