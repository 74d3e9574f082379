# Bridport-PEC

Bridport-PEC is one tile of a 16-tile mobile NPU, implemented on ASAP7 for a core clock of 1.06 GHz. It runs convolution and matrix layers on run-length-compressed INT8 weights and activations and multiplies only nonzero pairs. The tile holds four copies of a cluster partition (`pec_cluster`, three PEs each), one router partition (`pec_router`, with the global buffer, the output staging and a 9-port mesh router) and its own top logic (`pec_tile`: AXI4-Lite registers, layer sequencer, cross-cluster reduction, requantizer and run-length encoder), 22 SRAM macros in all. A 1,200 MHz speed grade of the same tile, laid out from the B1 RTL with the same outline and floorplan, is signed off beside the base revision and its B1 stepping (plan, 1,200 MHz grade).

![pec_tile after routing, with the four clusters, the router and the top logic in the centre column; the dark bands are the M7 tracks kept for the chip's broadcast buses](runs/pec_tile_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers, outcomes of requests that meet). The design review is in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst). Chip integration works from [doc/integration.rst](doc/integration.rst) and the files that `make handoff` writes for each revision.

## Targets and results

The RTL is frozen (as of commit a83cb5c), and the tile's outline is fixed at 267.408 x 284.58 um (plan, RTL freeze), which the tile's locked limits hold as a goal. Figures come from run 16, release 1.1: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit ba14eae, in which sign-off's `lock` check compared the locked files. It built every level of both revisions, signed them off and wrote their figures into `runs/signoff.csv`. Its layouts equal those of the working build of the same commit byte for byte (final DEF, GDS and views compared), on which the class counts and the hold-path report were taken. Run records are in [runs/](runs/index.rst), with sign-off excerpts in [runs/signoff/](runs/signoff).

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | 96d0baa | 14 | SIGNOFF PASS for all five configurations, every own check, the GDS comparison and the hand-off of both revisions; 146,906 placed cells. `make signoff` at that commit still builds it. |
| 1.1 | ba14eae | 16 | SIGNOFF PASS for `pec_cluster`, `pec_router`, `pec_tile`, `pec_cluster_b1` and `pec_tile_b1`, each with the `lock` check; every own check of both revisions, the equivalence proofs of every final netlist, the GDS comparison and the hand-off of both; 133,997 placed cells. |
| 1.2 | 527ec9c | 22 | Release 1.1's five configurations and the 1,200 MHz grade's three (`pec_cluster_1200`, `pec_router_1200`, `pec_tile_1200`), SIGNOFF PASS at all eight under sign-off's `--release` bars, with the `lock` and `record` checks; every own check of both revisions and the grade, the equivalence proofs of all eight final netlists, the GDS comparison and the hand-offs of A0, B1 and the grade. |

**Release 1.2 is commit 527ec9c** (run 22: `make signoff SIGNOFF_ARGS=--release` from a clean checkout, 105 minutes, every figure equal to runs 16 and 21). It adds the 1,200 MHz grade to release 1.1 and leaves the base revision's and B1's layouts as they were, byte for byte. **Release 1.1 is commit ba14eae.** It lays the base revision out again so that the cells that the layout adds fall at their causes (run 15), and cuts the B1 stepping again on the new base. The layout's repair and port cells fell from 26,564 to 12,784, and the tile from 146,906 to 133,997 placed cells. `signoff/pending` is empty. DRC ran on the windows that sign-off samples (157 of 783 at the tile).

| Target | Limit | Measured | 1,200 MHz grade, runs 21 and 22 | Source |
|---|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 0.943 ns, setup slack >= 0 | cluster +34.4, router +16.8, tile +41.0 ps (run 12: +32.4, +48.0, +51.0) | 0.833 ns: cluster +33.4, router +32.7, tile +39.8 ps | sign-off `slack`, run 16 |
| hold at FF and SS | slack >= 0 | cluster +7.4, router +9.5, tile +4.9 ps (run 12: +9.6, +2.3, +8.9) | cluster +7.8, router +4.1, tile +8.9 ps | sign-off `slack`, run 16 |
| flat timing across the hierarchy | slack >= 0 in func and shift, at SS and FF | func setup +40.6 ps at SS, hold +9.0 ps at FF; shift setup +4,638 ps, hold +9.0 ps | func setup +33.4 ps at SS, hold +8.3 ps at FF; shift setup +4,342 ps, hold +8.3 ps | `make flat-timing`, run 16 |
| mesh links between abutting tiles | 915 ps from one tile's output register to the next tile's input register | three abutted tiles: setup +346.0 ps at SS, hold +107.4 ps at FF over the links; with two tiles clocked 28 ps late, +322.8 and +91.4 ps | 805 ps at 833: setup +261.0 ps at SS, hold +104.0 ps at FF; with two tiles 28 ps late, +233.0 and +76.0 ps | `make mesh-timing`, run 16 |
| placed cells | about 112,000 | 133,997 placed (4 x 25,625 + 18,410 + 13,087), of which 114,782 synthesized logic and 12,784 repair and port cells; 146,906 in run 12 | 134,201 placed (4 x 25,769 + 18,067 + 13,058), 115,516 synthesized logic | sign-off `size` and `placement`, `make cell-classes`, run 16 |
| SRAM macros | 22 | 22 (4 x 4 in the clusters, 6 in the router) | 22 | netlists |
| throughput | 8 x PES_PER_CLUSTER products a cycle, at least 24 | 24.0 at P = 3 (highest mean over 1,024 cycles) | 24.0 at P = 3 | bench workload run, sign-off `bench`, run 16 |
| mesh hop | at most 6 cycles | 4 cycles | 4 cycles | bench mesh runs, router unit bench |
| outline | near square, fixed at RTL freeze | 267.408 x 284.58 um (76,099 um²), aspect ratio 1.06 | 267.408 x 284.58 um (76,099 um²) | sign-off `goals`, run 16 |
| clock skew | the tree's aim 30 ps; port registers within 5% of the period | cluster 21.1, router 29.8, tile 23.6 ps; port skew 11.1, 19.0 and 14.3 of 47.15 ps | cluster 17.8, router 22.4, tile 12.8 ps; port skew 10.9, 12.3 and 7.9 of 41.65 ps | sign-off `clocks`, run 16 |
| global routing | no gcell edge over capacity when detailed routing starts | none at any level | none at any level | the flow's global route, run 16 |
| partition utilization at start | 52% | 51.7% cluster, 52.3% router (of the rows, before the tree) | 52.2% cluster (the base's core width), 52.3% router | `make check-floorplan`, run 16 |
| channels between partitions | at most 12 um | 11.88 um beside the router, 11.976 um between the cluster rows | as the base | `make check-floorplan`, run 16 |
| routing layers | partitions M1 to M6, tile M1 to M7, M8 and M9 power | as set; no pin above its level's layer | as the base | `make check-floorplan` |
| M7 reserved for broadcast buses | one third of the tracks | 9 bands of 10 um, 33.7% of the width | 9 bands, 33.7% | `make check-floorplan`, run 16 |
| SLVT share | at most 35% at each level | 9.6%, 2.3%, 10.7% | 11.5%, 2.5%, 12.2% | `make check-cells`, run 16 |
| spare cells | at least 2% of cell area, every flop within 25 um | 2.33% / 8.1 um, 2.32% / 9.1 um, 3.86% / 16.0 um | 2.31% / 8.1 um, 2.33% / 8.8 um, 3.77% / 22.4 um | `make check-floorplan`, run 16 |
| scan chains | about 1,000 flops a chain at most, every chain shifts | 8 of 882 to 883, 8 of 768 to 769, 4 of 339 to 549; all 44 chains of the tile shift | as the base; all 44 chains shift; every leaf of the scan enable's tree at 31 loads or fewer | `make check-floorplan`, `make scan-shift`, run 16 |
| static IR drop | 2% in all: 0.4% per partition, 1.6% at the top | cluster 0.28%, router 0.24%, top 1.07% with the bump array as sources; totals 1.33% (VDD) and 1.33% (VSS) | cluster 0.31%, router 0.24%, top 1.22% | sign-off `ir`, `make ir-split`, run 16 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | cluster 27 / 18, router 26 / 19, tile 29 / 18 | cluster 28 / 18, router 26 / 19, tile 29 / 18 | sign-off `mutants`, run 16 |
| equivalence | the CI flow's netlist equals the RTL, the final netlist the synthesized one | every level's final netlist equivalent (sign-off `equiv`), and proved equal to its RTL at every level of both revisions (`make eq-final-all`); the cluster's placed netlist in CI (`make eq`) | every final netlist proved equal to the B1 RTL (`make eq-final LEVEL=... GRADE=1200`) | sign-off, run 16; CI |
| coverage | 90% of lines and branches | cluster 100% / 99.6%, router 99.5% / 99.4%, tile 99.9% / 99.5% | cluster 100% / 99.6%, router 99.3% / 98.9%, tile 99.8% / 99.3% | sign-off `coverage`, run 16 |
| DRC and LVS | no class of error beyond a stock block's | clean at every level, on sign-off's sampled windows; LVS traces metal to the cells' pins, since the kit has no LVS deck | clean at every level, on sign-off's sampled windows | sign-off `drc`, `lvs`, run 16 |

The B1 stepping changes the cluster's grant rule and adds the top's saturation flag (STATUS bit 2) by metal-only ECOs on the layouts above; the router is the same in both revisions. Its figures, from run 16:

| Target | Limit | B1 measured | Source |
|---|---|---|---|
| setup and hold | slack >= 0 | cluster +34.4 / +7.5 ps, tile +41.0 / +4.5 ps | sign-off `slack`, run 16 |
| flat timing, mesh links | slack >= 0 | func +40.6 ps setup at SS, +9.0 ps hold at FF; links +346.0 / +107.4 ps | `make b1-check-own`, run 16 |
| metal-only | no cell added, removed or moved; nothing below V1 changed | 0 / 0 / 0 at both levels; every layer below V1 the same in the GDS (M1 once merged), no placed instance differs | sign-off `frozen`, `goals`; `make gds-compare`, run 16 |
| equivalence | B1 netlist equal to the patched RTL | proved against the patched RTL's synthesis and the patched RTL at both levels | sign-off `equiv`, `rtl`; `make eq-final-all`, run 16 |
| credit-to-grant path | within the 150 ps that A0 holds | +126.9 ps at SS against the full period (A0 +210.1 ps) | the flow's final reports, run 16 |
| throughput | at least 24 products a cycle | 24.0 on the workload; 16.0 against A0's 12.8 on two-entry weight words | `make bench-b1`, run 13 |
| scan chains | every chain shifts | all 44, chain 41 one flop longer (549) | `make b1-scan-shift`, run 16 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | cluster 100% / 99.6%, 28 / 18; tile 99.8% / 99.3%, 29 / 18 | sign-off, run 16 |

Power and IR drop rest on the SRAMs' stated power (3.0 and 2.0 mW), since their views carry none of their own, and every slack through an SRAM rests on views with a typical corner only, derated by 10%. Both are estimates for that reason.

### The 1,200 MHz grade

The grade lays the B1 RTL out again at core_clk 0.833 ns and cfg_clk 1.666 ns, with the tile's edge budgets scaled with the period (mesh 403 ps, fabric and the rest 416 ps, AXI4-Lite 840 ps) and the partitions' pins budgeted by group from its own flat paths (plan, 1,200 MHz grade). Its column in the table above comes from run 21: `signoff run --record` of `pec_cluster_1200`, `pec_router_1200` and `pec_tile_1200` in the working build of commit b9ca979 (SIGNOFF PASS at all three, with the `lock` check), and the own checks of the grade on it (`make check-own LEVEL=... GRADE=1200`, 4 of 4, 4 of 4 and 8 of 8). Release 1.2 (run 22) rebuilt the same layouts byte for byte from a clean checkout and passed them again under the release bars. The release 1.1 layouts missed 0.833 ns by 65.9 ps in the cluster and 69.4 ps flat (run 17); the grade's first layouts met it with +16.5 ps flat (run 20).

| Figure | Base, run 16 | Grade, run 21 |
|---|---|---|
| SLVT / LVT / RVT share of the final cells, cluster | 5.9% / 17.5% / 76.5% | 11.4% / 21.0% / 67.6% |
| the same, router | 1.8% / 18.1% / 80.0% | 2.7% / 15.9% / 81.3% |
| the same, top | 11.9% / 22.7% / 65.4% | 13.5% / 26.9% / 59.6% |
| power on the workload, cluster / router | 17.67 / 19.89 mW | 20.15 / 22.44 mW |
| power, tile in all (the top's own) | 92.45 (1.88) mW | 105.33 (2.31) mW |
| of it clock, cluster / router / top | 2.19 / 1.49 / 1.04 mW | 2.57 / 1.54 / 1.33 mW |
| partitions' port registers against the top's, flat at FF | +9.8 to +15.7 ps | +2.5 to +9.6 ps |
| partitions' port registers against the top's, flat at SS | +17.0 to +22.3 ps | +1.2 to +9.9 ps |
| top's hold buffers, on functional paths | 640, 618 | 565, 511 |
| crosstalk bound at the top, data nets: setup / hold | -13.32 / -0.22 ps (run 19) | +13.98 / +0.98 ps |

The grade's power rests on the SRAMs' stated power scaled with the clock (3.4 and 2.3 mW). Placed cells by class, grade against base (`make cell-classes LEVEL=... GRADE=1200`):

| Class | cluster | router | top | tile in all |
|---|---|---|---|---|
| synthesized logic | 22,960 (22,829) | 14,319 (14,264) | 9,357 (9,202) | 115,516 (114,782) |
| setup rebuffers | 506 (506) | 523 (291) | 626 (738) | 3,173 (3,053) |
| hold buffers | 351 (312) | 474 (667) | 565 (640) | 2,443 (2,555) |
| slew repeaters | 74 (133) | 123 (168) | 304 (208) | 723 (908) |
| fanout repeaters | 36 (33) | 6 (18) | 0 (2) | 150 (152) |
| scan enable tree | 232 (225) | 201 (195) | 65 (62) | 1,194 (1,157) |
| port buffers | 253 (253) | 1,317 (1,317) | 1,071 (1,071) | 3,400 (3,400) |
| logic rebuilt by repair | 180 (174) | 137 (486) | 290 (377) | 1,147 (1,559) |
| spares | 858 (858) | 627 (627) | 539 (550) | 4,598 (4,609) |
| clock tree | 319 (302) | 340 (377) | 203 (198) | 1,819 (1,783) |
| ties | 0 (0) | 0 (0) | 38 (39) | 38 (39) |
| placed | 25,769 (25,625) | 18,067 (18,410) | 13,058 (13,087) | 134,201 (133,997) |

### Cells and power, release 1.0 and release 1.1

Placed cells by class (`make cell-classes`) and sign-off's `power` on the workload at TT. The plan (Cells by class) and run 15 give each class's cause.

| Class | cluster 1.0 | cluster 1.1 | router 1.0 | router 1.1 | top 1.0 | top 1.1 | tile 1.0 | tile 1.1 |
|---|---|---|---|---|---|---|---|---|
| synthesized logic | 22,628 | 22,829 | 14,184 | 14,264 | 9,210 | 9,202 | 113,906 | 114,782 |
| setup rebuffers | 1,497 | 506 | 1,266 | 291 | 2,194 | 738 | 9,448 | 3,053 |
| hold buffers | 1,313 | 312 | 2,048 | 667 | 1,236 | 640 | 8,536 | 2,555 |
| slew repeaters | 6 | 133 | 16 | 168 | 4,241 | 208 | 4,281 | 908 |
| fanout repeaters | 0 | 33 | 0 | 18 | 0 | 2 | 0 | 152 |
| scan enable tree | 0 | 225 | 0 | 195 | 0 | 62 | 0 | 1,157 |
| port buffers | 253 | 253 | 1,317 | 1,317 | 524 | 1,071 | 2,853 | 3,400 |
| logic rebuilt by repair | 215 | 174 | 388 | 486 | 198 | 377 | 1,446 | 1,559 |
| spares | 858 | 858 | 627 | 627 | 627 | 550 | 4,686 | 4,609 |
| clock tree | 279 | 302 | 361 | 377 | 234 | 198 | 1,711 | 1,783 |
| ties | 0 | 0 | 0 | 0 | 39 | 39 | 39 | 39 |
| placed | 27,049 | 25,625 | 20,207 | 18,410 | 18,503 | 13,087 | 146,906 | 133,997 |
| power, mW | 17.57 | 17.67 | 19.80 | 19.89 | 2.14 of 92.21 | 1.88 of 92.45 | 92.21 | 92.45 |
| of it clock, mW | 2.09 | 2.19 | 1.36 | 1.49 | 1.26 | 1.04 | | |
| of it leakage, mW | 0.025 | 0.029 | 0.025 | 0.015 | 0.049 | 0.029 | | |

Hold buffers on nets whose sinks include a scan input (`make repeater-nets`, which lists each net's first eight sinks) fell from 875 to 34 in the cluster, from 851 to 81 in the router and from 306 to 67 at the top. The top's power is its own part of the tile's (the rest is the partitions' own runs). Power did not fall with the cells: the top's own fell 12%, but each partition's rose by about 0.1 mW, mostly in the clock tree, which now takes the SRAMs' clock pins as sinks, and in the longer scan hops on the registers' outputs (the cluster's wire 169 -> 179 mm).

## Status

Closed: the specification and the review table, both protocol models (`make model`), the reference model and the twelve-run tile testbench, the full-size RTL at three PEs a cluster, constraints by mode, RTL freeze with the tile's outline, every level taken to GDS, the sign-off of the base revision (runs 10 and 12) and its closure (runs 11 and 12), the B1 stepping as metal-only ECOs (runs 13 and 16), the hand-off of both revisions (`make handoff`, [doc/integration.rst](doc/integration.rst)), release 1.0 (run 14), release 1.1 (run 16), the 1,200 MHz grade (runs 17 to 21) and release 1.2 (run 22). Release 1.1 recovered the layout's added cells at their causes (run 15): the place-and-route tool's blanket noise cures are off at the top, placement keeps no repair buffers, the scan enable is a designed tree, hold repair may use delay cells, the partitions' chains are stitched again in clock-tree order, the SRAMs stay on the tree as sinks, the top's clock gates get a copy for each region round the router, the partitions' balancing buffers are sized at both corners and again on the global routes, and a scripted stage after detailed routing mends the last setup misses by threshold alone. Every final netlist of both revisions is proved equal to its RTL (`make eq-final-all`), the path behind every hold buffer is named (`make hold-paths`), and the B1 frozen exceptions are written from the ECO by the script alone (`make b1-frozen-nets-write`), which `make b1-frozen-nets-check` holds them to. For the grade, the pin budgets come from the flat paths (`make grade-timing`, `scripts/grade_budgets.py`), the partitions' clock branches and `cfg_clk`'s root buffers take their thresholds again on the extracted wires, the setup swaps after routing go by each cell's gain, the scan enable's tree keeps room for one load at every leaf, and the top's nets that broke the crosstalk bound route at twice the spacing.

Open:

* The tile places 133,997 cells against the requirements' figure of about 112,000, at the smallest size the architecture allows (three PEs a cluster). Synthesized logic alone is 114,782 placed cells.
* Power did not fall with the cells (table above); the partitions' clock power rose by 0.09 and 0.13 mW.
* Sign-off times no crosstalk, and the tool's blanket noise cures are off at the top. The crosstalk bound (`make crosstalk`, runs 18, 19 and 21), with the extracted coupling doubled for setup at SS and removed for hold at FF on the data nets and the clock nets held at nominal, breaks timing at every level of the base revision: on the base tile setup is -13.32 ps and hold -0.22 ps (8 nets), in the cluster and the router setup is -13.15 and -151.23 ps. The grade's tile passes it (+13.98 and +0.98 ps) with 14 nets at twice the spacing; its cluster (-2.19 ps, 9 nets) and router (-168.46 ps, 1,072 nets, mostly the mesh switch) do not, and were not mended. The coupling of `core_clk`'s tree against the port budgets is bounded and not judged, because the flow has no shielding and the tree's upper levels already run on double spacing. With it, the base tile's hold falls to -13.29 ps on 76 ends, which all pass with the clock nets at nominal. The bound leaves out glitch noise, timing windows and the partitions' wires beside the top's.
* The top's chains keep the location order (19 hold buffers on scan hops, 39 in the grade), and 618 of the top's 640 hold buffers pad paths into registers clocked 30 ps (median) after their launch register (grade: 511 of 565).
* In the base revision the global routes put the partitions within 5 ps of the top's registers, but the extracted layout puts them 7.6 to 12.8 ps later at FF and up to 24.7 ps later at SS; `cfg_clk` arrives 28.5 ps after `core_clk` at SS. Sign-off's clock checks pass. The grade corrects both after routing (run 21); the base keeps its released layout.
* The router's setup slack fell to +16.8 ps (+48.0 in run 12), on the input path from `gbf_valid` into `u_gb_inject`'s registers. Its capture register sits 0.9 ps before the router's mean arrival; 34.7 ps of the loss is the clock derate between the budget's reference register and the capture register, which the timer does not credit as a common path (runs 17 and 20). The grade's budgets, taken from flat paths, carry it. One clock gate's enable from `fab_out_ready` missed by 0.1 ps until the route_eco stage moved the gate to LVT.
* Mended: the B1 tile's frozen exceptions were the script's list less `_03510_`, taken out by hand, because the script compared each net's V1 vias by net and place while sign-off compares the layers by geometry. `_03510_`'s new V1 via sits on the M1 pad that the spare's tie net left. `scripts/eco_v1_nets.py` now lists a rerouted net only where its V0 and M1 shapes, V1 via pads included, differ from every shape that stood at the same place in the other DEF, whichever net held it. On the final DEFs of the working build of commit c55199e its lists equal the configurations' at both levels (cluster 31 nets, tile 18, `make b1-frozen-nets-check`), and sign-off's `frozen` check passes on them at both levels with no except name left unmatched.
* A weight packet sent during a layer, which the interface forbids, can still hang the tile when output staging is full (design review R3-1).
* The drop analysis draws a partition's current at the middle of its supply pins; the tile's grid crosses every partition's middle with two M7 pairs for that reason (run 7). A partition's real current enters over all its straps, so the top's drop at the partitions is likely overstated; it was not measured another way.
* `make eq-final-all` proves the top through its synthesized netlist, since one proof of the top's final netlist against its RTL does not settle ([tools/README.rst](tools/README.rst)). These proofs hold `scan_en` low, take the partitions as black boxes at the top, and leave glitches and clock-domain crossings at the top to other checks.
* A clear of STATUS.SAT acts at both `core_clk` edges of one `cfg_clk` cycle, so a clip at the first of them is cleared again unless another lane clips at the second (Bridport-PEC interface, B1 stepping). Two of the B1 runs (`sat_race`, `queue_credit`) look inside the tile, which sign-off's bench may not, so they run on the RTL only (`make bench-b1`).

## Building and testing

`make test` runs the landing checks (the README's test command; `.ci/run` installs what they use and calls it). It runs the testbench with coverage and mutants at every level, the model tests, the cluster's flow through global and detailed placement with its equivalence, early sign-off at every level, the floorplan check and every own check on its bad input. `make signoff` rebuilds every level of both revisions and of the 1,200 MHz grade from a clean checkout to GDS, the B1 ECOs included, and runs the whole sign-off of all eight configurations, the own checks of both revisions and the grade, the equivalence proofs of every final netlist, the GDS comparison of each changed level and the hand-offs (`make check-own LEVEL=...`: scan shift, four-state reset, cell mix, placed cells by class, floorplan, IR split, flat timing and mesh timing); `make signoff SIGNOFF_ARGS=--release` applies sign-off's release bars, which compare every figure with `runs/signoff.csv`; sign-off writes that record only in a run without them (`make signoff SIGNOFF_ARGS=--record`). Any target takes `GRADE=1200` to work on the grade, which builds in `build/g1200`. `make repeater-nets LEVEL=...` names the nets that carry a level's repair buffers, `make hold-paths LEVEL=...` the path behind each hold buffer, `make crosstalk LEVEL=...` the delay bound of a level's extracted coupling (outside sign-off), `make grade-timing` a set of layouts at the grade's constraints, each level alone and flat, with failing endpoints in classes, the pin groups' flat decomposition and the partitions' port registers against the top's, `make b1-frozen-nets` the B1 configurations' frozen exceptions (`make b1-frozen-nets-check` compares them with the configurations, and `make b1-check-own` runs it), and `scripts/clock_summary.py` gives a level's clock figures. Other targets: `make help`.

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
