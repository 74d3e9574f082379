# Bridport-PEC

Bridport-PEC is one tile of a 16-tile mobile NPU, implemented on ASAP7 for a core clock of 1.06 GHz. It runs convolution and matrix layers on run-length-compressed INT8 weights and activations and multiplies only nonzero pairs. The tile holds four copies of a cluster partition (`pec_cluster`, three PEs each), one router partition (`pec_router`, with the global buffer, the output staging and a 9-port mesh router) and its own top logic (`pec_tile`: AXI4-Lite registers, layer sequencer, cross-cluster reduction, requantizer and run-length encoder), 22 SRAM macros in all.

![pec_tile after routing, with the four clusters, the router and the top logic in the centre column; the dark bands are the M7 tracks kept for the chip's broadcast buses](runs/pec_tile_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers, outcomes of requests that meet). The design review is in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst). Chip integration works from [doc/integration.rst](doc/integration.rst) and the files that `make handoff` writes for each revision.

## Targets and results

The RTL is frozen (as of commit a83cb5c), and the tile's outline is fixed at 267.408 x 284.58 um (plan, RTL freeze), which the tile's locked limits now hold as a goal. Figures come from the layouts of commit 0ab59b8 (flow, constraints and configuration; the RTL is that of a83cb5c; commit c37d375 and later rebuild the same files), built with `make synth` and `make layout` at every level, and from the whole sign-off runs on them, run 12, with the project's own checks on the same layouts. Run 14, release 1.0 from a clean checkout of commit 96d0baa, gave the same figures. Run records are in [runs/](runs/index.rst), with sign-off excerpts in [runs/signoff/](runs/signoff).

**Release 1.0 is commit 96d0baa.** `make signoff` from a clean checkout of it built and signed off both revisions: SIGNOFF PASS for `pec_cluster`, `pec_router` and `pec_tile` (A0) and for `pec_cluster_b1` and `pec_tile_b1` (B1, the router being the same), every own check of both revisions, the GDS comparison of both changed levels and the hand-off of both (run 14). Its figures equal those of runs 12 and 13, which sign-off's `record` check compared.

**The base revision is signed off**, in its closed form: SIGNOFF PASS for `pec_cluster`, `pec_router` and `pec_tile` in whole runs with `--record` on the layouts of commit 0ab59b8, and every own check passes (run 12). This closure (runs 11 and 12) cut the placed cells from 163,816 to 146,906, the top's clock skew from 55.8 to 18.5 ps and left no gcell edge over capacity when detailed routing starts; the earlier sign-off of run 10 (commit 3f764cf, `make signoff` from a clean checkout) stands for the layouts before it. `signoff/pending` is empty. DRC ran on the windows that sign-off samples (157 of 783 at the tile).

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 0.943 ns, setup slack >= 0 | cluster +32.4, router +48.0, tile +51.0 ps | sign-off `slack`, run 12 |
| hold at FF and SS | slack >= 0 | cluster +9.6, router +2.3, tile +8.9 ps; the router's worst is an input port's budget path, which the tile replaces with its own wiring | sign-off `slack`, run 12 |
| flat timing across the hierarchy | slack >= 0 in func and shift, at SS and FF | func setup +31.7 ps at SS, hold +8.4 ps at FF; shift setup +3,555 ps, hold +8.4 ps | `make flat-timing`, run 12 |
| mesh links between abutting tiles | 915 ps from one tile's output register to the next tile's input register | three abutted tiles: setup +251.8 ps at SS, hold +112.3 ps at FF over the links; with two tiles clocked 28 ps late, +223.8 and +90.3 ps | `make mesh-timing`, run 12 |
| placed cells | about 112,000 (the plan, corrected from the measured classes: about 147,000 placed at P = 3) | 146,906 placed (4 x 27,049 + 20,207 + 18,503), of which 113,906 synthesized logic; synthesis gives 116,139 logic cells over all levels; 163,816 placed before (run 10) | sign-off `size` and `placement`, `make cell-classes`, run 12 |
| SRAM macros | 22 | 22 (4 x 4 in the clusters, 6 in the router) | netlists |
| throughput | 8 x PES_PER_CLUSTER products a cycle, at least 24 | 24.0 at P = 3 (highest mean over 1,024 cycles) | bench workload run, sign-off `bench`, run 12 |
| mesh hop | at most 6 cycles | 4 cycles | bench mesh runs, router unit bench |
| outline | near square, fixed at RTL freeze | 267.408 x 284.58 um (76,099 um²), aspect ratio 1.06 | sign-off `goals`, run 12 |
| clock skew | the tree's aim 30 ps; port registers within 5% of the period | tile 18.5 ps (55.8 ps in run 9), port skew 13.9 of 47.15 ps; cluster 21.7, router 25.9 ps | sign-off `clocks`, run 12 |
| global routing | no gcell edge over capacity when detailed routing starts | none at any level (router 1 at first, cleared by repair) | the flow's global route, run 12 |
| partition utilization at start | 52% | 51.9% cluster, 52.4% router (of the rows, before the tree) | `make check-floorplan`, run 12 |
| channels between partitions | at most 12 um | 11.88 um beside the router, 11.976 um between the cluster rows | `make check-floorplan`, run 12 |
| routing layers | partitions M1 to M6, tile M1 to M7, M8 and M9 power | as set; no pin above its level's layer | `make check-floorplan` |
| M7 reserved for broadcast buses | one third of the tracks | 9 bands of 10 um, 33.7% of the width | `make check-floorplan`, run 12 |
| SLVT share | at most 35% at each level | 9.1%, 1.5%, 9.0% | `make check-cells`, run 12 |
| spare cells | at least 2% of cell area, every flop within 25 um | 2.32% / 7.8 um, 2.32% / 10.6 um, 4.14% / 18.0 um | `make check-floorplan`, run 12 |
| scan chains | about 1,000 flops a chain at most, every chain shifts | 8 of 882 to 883, 8 of 768 to 769, 4 of 339 to 549; all 44 chains of the tile shift | `make check-floorplan`, `make scan-shift`, run 12 |
| static IR drop | 2% in all: 0.4% per partition, 1.6% at the top | cluster 0.37%, router 0.28%, top 1.07% with the bump array as sources; totals 1.44% (VDD) and 1.37% (VSS) | sign-off `ir`, `make ir-split`, run 12 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | cluster 27 / 18, router 26 / 19, tile 29 / 18 | sign-off `mutants`, run 12 |
| equivalence | the CI flow's netlist equals the RTL, the final netlist the synthesized one | every level's final netlist equivalent (sign-off `equiv`), the top's with its 45 copies of clock gates; the cluster's placed netlist in CI (`make eq`) | sign-off, run 12; CI |
| coverage | 90% of lines and branches | cluster 100% / 99.6%, router 99.5% / 99.4%, tile 99.9% / 99.5% | sign-off `coverage`, run 12 |
| power on the workload | (no limit; feeds the IR drop) | cluster 17.6 mW (10.1 mW in the SRAMs), router 19.8 mW (16.1 mW), tile 92.2 mW in all | sign-off `power`, run 12 |
| DRC and LVS | no class of error beyond a stock block's | clean at every level, on sign-off's sampled windows; LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-off `drc`, `lvs`, run 12 |

The B1 stepping changes the cluster's grant rule and adds the top's saturation flag (STATUS bit 2) by metal-only ECOs on the layouts above; the router is the same in both revisions. Its figures, from run 13, which run 14 repeated from a clean checkout with the same results:

| Target | Limit | B1 measured | Source |
|---|---|---|---|
| setup and hold | slack >= 0 | cluster +31.4 / +9.6 ps, tile +51.0 / +8.9 ps | sign-off `slack`, run 13 |
| flat timing, mesh links | slack >= 0 | func +31.7 ps setup at SS, +8.4 ps hold at FF; links +251.8 / +112.3 ps | `make b1-check-own`, rebuilt B1 layouts, run 13 |
| metal-only | no cell added, removed or moved; nothing below V1 changed | 0 / 0 / 0 at both levels; every layer below V1 the same in the GDS (M1 once merged), no placed instance differs | sign-off `frozen`, `goals`; `make gds-compare`, run 13 |
| equivalence | B1 netlist equal to the patched RTL | proved against the patched RTL's synthesis and the patched RTL at both levels | sign-off `equiv`, `rtl`, run 13 |
| credit-to-grant path | within the 150 ps that A0 holds | +126.7 ps at SS against the full period (A0 +197.2 ps) | the flow's final reports, run 13 |
| throughput | at least 24 products a cycle | 24.0 on the workload; 16.0 against A0's 12.8 on two-entry weight words | `make bench-b1`, run 13 |
| scan chains | every chain shifts | all 44, chain 41 one flop longer (549) | `make b1-scan-shift`, run 13 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | cluster 100% / 99.6%, 28 / 18; tile 99.8% / 99.3%, 29 / 18 | sign-off, run 13 |

Power and IR drop rest on the SRAMs' stated power (3.0 and 2.0 mW), since their views carry none of their own, and every slack through an SRAM rests on views with a typical corner only, derated by 10%. Both are estimates for that reason.

## Status

Closed: the specification and the review table, both protocol models (`make model`), the reference model and the twelve-run tile testbench, the full-size RTL at three PEs a cluster, constraints by mode, RTL freeze with the tile's outline, every level taken to GDS, the sign-off of the base revision (run 10), and its closure (runs 11 and 12): placed cells counted by class at every level (`make cell-classes`), hold repaired to margins measured at each level, the nets of the repair buffers named (`make repeater-nets`), the cluster's pass-descriptor pins and the router's staging ports moved along the data flow, copies of the top's clock gates, partition clocks balanced by buffer size, no gcell edge over capacity before detailed routing, and SIGNOFF PASS at every level on the result with the own checks listed above. The B1 stepping (run 13): both changes as metal-only ECOs on the run-12 databases (`make b1`), the cluster's on six spare inverter and NAND pairs, the top's saturation flag on a spare scan flop and seven spare gates, with SIGNOFF PASS for `pec_cluster_b1` and `pec_tile_b1` (no cell added, removed or moved, equivalence with the patched RTL and its synthesis, V0 and M1 frozen), every layer below V1 unchanged in the GDS comparison, the own checks on B1 (`make b1-check-own`), the testbench on both revisions (`make bench-a0`, `make bench-b1`), and the hand-off of both revisions (`make handoff`, [doc/integration.rst](doc/integration.rst)).

Open:

* The tile places 146,906 cells against the requirements' figure of about 112,000, at the smallest size the architecture allows (three PEs a cluster). Synthesized logic alone is 113,906 placed cells; the plan's size is corrected to about 147,000 (plan, Cells by class). The top's 4,241 slew repeaters sit mostly behind weak drivers (full-adder outputs and scan flops' QN) and on the 100-um fabric and mesh wires between the router and the tile's ports; none of the changes of run 11 aimed at them.
* A weight packet sent during a layer, which the interface forbids, can still hang the tile when output staging is full (design review R3-1).
* The drop analysis draws a partition's current at the middle of its supply pins; the tile's grid crosses every partition's middle with two M7 pairs for that reason (run 7). A partition's real current enters over all its straps, so the top's drop at the partitions is likely overstated; it was not measured another way.
* The partitions' own register spread stays over the tree's 30 ps aim (cluster 52.5 ps, router 36.0 ps at SS by the flow's clock report; sign-off's clock skew 21.7 and 25.9 ps); it passes sign-off's clock checks, and copies of clock gates did not lower it (run 11).
* The router's hold slack at sign-off is +2.3 ps, on an input port's budget path; across the tile, flat timing finds +8.4 ps.
* `make eq-final-all` proves the final netlist of every level of both revisions equal to its RTL, the top through its synthesized netlist, since one proof of the top's final netlist against its RTL does not settle ([tools/README.rst](tools/README.rst)). These proofs hold `scan_en` low, take the partitions as black boxes at the top, and leave glitches and clock-domain crossings at the top to other checks.
* A clear of STATUS.SAT acts at both `core_clk` edges of one `cfg_clk` cycle, so a clip at the first of them is cleared again unless another lane clips at the second (Bridport-PEC interface, B1 stepping). Two of the B1 runs (`sat_race`, `queue_credit`) look inside the tile, which sign-off's bench may not, so they run on the RTL only (`make bench-b1`).

## Building and testing

`make test` runs the landing checks (the README's test command; `.ci/run` installs what they use and calls it). It runs the testbench with coverage and mutants at every level, the model tests, the cluster's flow through global and detailed placement with its equivalence, early sign-off at every level, the floorplan check and every own check on its bad input. `make signoff` rebuilds every level of both revisions from a clean checkout to GDS, the B1 ECOs included, and runs the whole sign-off, the own checks of both revisions, the GDS comparison of each changed level and the hand-off (`make check-own LEVEL=...`: scan shift, four-state reset, cell mix, placed cells by class, floorplan, IR split, flat timing and mesh timing). `make repeater-nets LEVEL=...` names the nets that carry a level's repair buffers, and `scripts/clock_summary.py` gives its clock figures. Other targets: `make help`.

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
