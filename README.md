# Bridport-PEC

Bridport-PEC is one tile of a 16-tile mobile NPU, implemented on ASAP7 for a core clock of 1.06 GHz. It runs convolution and matrix layers on run-length-compressed INT8 weights and activations and multiplies only nonzero pairs. The tile holds four copies of a cluster partition (`pec_cluster`, three PEs each), one router partition (`pec_router`, with the global buffer, the output staging and a 9-port mesh router) and its own top logic (`pec_tile`: AXI4-Lite registers, layer sequencer, cross-cluster reduction, requantizer and run-length encoder), 22 SRAM macros in all. A 1,200 MHz speed grade of the same tile, laid out from the B1 RTL with the same outline and floorplan, is signed off beside the base revision and its B1 stepping (plan, 1,200 MHz grade).

![pec_tile after routing, with the four clusters, the router and the top logic in the centre column; the dark bands are the M7 tracks kept for the chip's broadcast buses](runs/pec_tile_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers, outcomes of requests that meet). The design review is in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst). Chip integration works from [doc/integration.rst](doc/integration.rst) and the files that `make handoff` writes for each revision.

## Targets and results

The RTL is frozen (as of commit a83cb5c), and the tile's outline is fixed at 267.408 x 284.58 um (plan, RTL freeze), which the tile's locked limits hold as a goal. Figures come from run 25: `make signoff SIGNOFF_ARGS=--record` in the working build of commit 0bebbbf, whose layouts run 24 made with the crosstalk mends (plan, Crosstalk). It signed off all eight configurations with sign-off's `lock` check, ran every own check, the equivalence proofs, the GDS comparison and the hand-offs, and wrote the figures into `runs/signoff.csv`. Release 1.3 (run 26) rebuilt these layouts from a clean checkout byte for byte and signed them off under the release bars. Release 1.2's figures (runs 16 and 21) stand in brackets. Run records are in [runs/](runs/index.rst), with sign-off excerpts in [runs/signoff/](runs/signoff).

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | 96d0baa | 14 | SIGNOFF PASS for all five configurations, every own check, the GDS comparison and the hand-off of both revisions; 146,906 placed cells. `make signoff` at that commit still builds it. |
| 1.1 | ba14eae | 16 | SIGNOFF PASS for `pec_cluster`, `pec_router`, `pec_tile`, `pec_cluster_b1` and `pec_tile_b1`, each with the `lock` check; every own check of both revisions, the equivalence proofs of every final netlist, the GDS comparison and the hand-off of both; 133,997 placed cells. |
| 1.2 | 527ec9c | 22 | Release 1.1's five configurations and the 1,200 MHz grade's three (`pec_cluster_1200`, `pec_router_1200`, `pec_tile_1200`), SIGNOFF PASS at all eight under sign-off's `--release` bars, with the `lock` and `record` checks; every own check of both revisions and the grade, the equivalence proofs of all eight final netlists, the GDS comparison and the hand-offs of A0, B1 and the grade. |
| 1.3 | f833fe0 | 26 | The crosstalk closure: the base, B1 and the grade laid out again with the mends of run 24, SIGNOFF PASS at all eight configurations under sign-off's `--release` bars, with the `lock` and `record` checks; every own check of both revisions and the grade, the crosstalk bound at every level among them, the equivalence proofs of all eight final netlists, the GDS comparison and the hand-offs of A0, B1 and the grade; 136,817 placed cells (grade 138,894). |

**Release 1.3 is commit f833fe0** (run 26: `make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder, 4 h 34 min, every final file equal to run 25's working build byte for byte). It closes the crosstalk bound at every level of the base, B1 and the grade with the mends of run 24, and every target below is met on its layouts. **Release 1.2 is commit 527ec9c** (run 22). It adds the 1,200 MHz grade to release 1.1 and leaves the base revision's and B1's layouts as they were, byte for byte. **Release 1.1 is commit ba14eae.** It lays the base revision out again so that the cells that the layout adds fall at their causes (run 15), and cuts the B1 stepping again on the new base. Later commits add the flow setting that run 27 tried (`clock_estimate_nominal`), which no level uses; with it unused every level rebuilds as release 1.3, byte for byte (run 27). `signoff/pending` is empty. DRC ran on the windows that sign-off samples.

| Target | Limit | Measured, run 25 (release 1.2) | 1,200 MHz grade, run 25 (release 1.2) | Source |
|---|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 0.943 ns, setup slack >= 0 | cluster +48.6, router +45.6, tile +57.5 ps (+34.4, +16.8, +41.0) | 0.833 ns: cluster +43.0, router +28.1, tile +63.6 ps (+33.4, +32.7, +39.8) | sign-off `slack`, run 25 |
| hold at FF and SS | slack >= 0 | cluster +12.1, router +6.2, tile +9.2 ps (+7.4, +9.5, +4.9) | cluster +12.3, router +13.3, tile +7.8 ps (+7.8, +4.1, +8.9) | sign-off `slack`, run 25 |
| crosstalk bound, data nets at 2 (SS) and 0 (FF), clock nets at 1 | slack >= 0 at every level (the project's own target) | setup / hold: cluster +32.88 / +9.77, router +7.93 / +6.81, tile +32.86 / +3.87 ps (-13.15 / +0.89, -151.23 / -1.18, -13.32 / -0.22) | cluster +34.76 / +12.09, router +2.18 / +10.01, tile +46.02 / +7.82 ps (-2.19 / +0.60, -168.46 / -9.79, +13.98 / +0.98 with 14 nets spaced) | `make crosstalk`, own check in sign-off, runs 24 and 25 |
| flat timing across the hierarchy | slack >= 0 in func and shift, at SS and FF | func setup +56.6 ps at SS, hold +9.2 ps at FF; shift +4,133 / +9.2 ps (func +40.6 / +9.0 ps, shift +4,638 / +9.0 ps) | func +52.5 / +7.8 ps, shift +4,512 / +7.8 ps (func +33.4 / +8.3 ps, shift +4,342 / +8.3 ps) | `make flat-timing`, run 25 |
| mesh links between abutting tiles | 915 ps from one tile's output register to the next tile's input register | three abutted tiles: setup +328.8 ps at SS, hold +114.6 ps at FF over the links; with two tiles clocked 28 ps late, +300.8 and +86.6 ps (+346.0 / +107.4; +322.8 / +91.4) | 805 ps at 833: +290.1 / +112.3 ps; with two tiles 28 ps late, +262.1 / +85.6 ps (+261.0 / +104.0; +233.0 / +76.0) | `make mesh-timing`, run 25 |
| placed cells | about 112,000 | 136,817 placed (4 x 25,941 + 19,171 + 13,882), of which 114,837 synthesized logic and 15,469 repair and port cells (133,997; 114,782 and 12,784) | 138,894 placed (4 x 26,323 + 19,583 + 14,019), 114,229 synthesized logic (134,201; 115,516) | sign-off `size` and `placement`, `make cell-classes`, run 25 |
| SRAM macros | 22 | 22 (4 x 4 in the clusters, 6 in the router) | 22 | netlists |
| throughput | 8 x PES_PER_CLUSTER products a cycle, at least 24 | 24.0 at P = 3 (highest mean over 1,024 cycles) | 24.0 at P = 3 | bench workload run, sign-off `bench`, run 25 |
| mesh hop | at most 6 cycles | 4 cycles | 4 cycles | bench mesh runs, router unit bench |
| outline | near square, fixed at RTL freeze | 267.408 x 284.58 um (76,099 um²), aspect ratio 1.06 | 267.408 x 284.58 um (76,099 um²) | sign-off `goals`, run 25 |
| clock skew | the tree's aim 30 ps; port registers within 5% of the period | cluster 17.4, router 19.4, tile 15.3 ps; port skew 9.7, 10.6 and 8.4 of 47.15 ps (21.1, 29.8, 23.6; 11.1, 19.0, 14.3) | cluster 13.6, router 11.7, tile 27.0 ps; port skew 7.6, 6.6 and 15.0 of 41.65 ps (17.8, 22.4, 12.8; 10.9, 12.3, 7.9) | sign-off `clocks`, run 25 |
| global routing | no gcell edge over capacity when detailed routing starts | none at any level | none at any level | the flow's global route, run 24 |
| partition utilization at start | 52% | 51.9% cluster, 52.7% router (of the rows, before the tree; 51.7%, 52.3%) | 52.5% cluster (the base's core width), 52.6% router | `make check-floorplan`, run 25 |
| channels between partitions | at most 12 um | 11.88 um beside the router, 11.976 um between the cluster rows | as the base | `make check-floorplan`, run 25 |
| routing layers | partitions M1 to M6, tile M1 to M7, M8 and M9 power | as set; no pin above its level's layer | as the base | `make check-floorplan` |
| M7 reserved for broadcast buses | one third of the tracks | 9 bands of 10 um, 33.7% of the width | 9 bands, 33.7% | `make check-floorplan`, run 25 |
| SLVT share | at most 35% at each level | 11.6%, 1.9%, 12.5% (9.6%, 2.3%, 10.7%) | 13.8%, 2.6%, 12.6% (11.5%, 2.5%, 12.2%) | `make check-cells`, run 25 |
| spare cells | at least 2% of cell area, every flop within 25 um | 2.33% / 8.4 um, 2.31% / 8.6 um, 3.57% / 20.8 um (2.33% / 8.1, 2.32% / 9.1, 3.86% / 16.0) | 2.30% / 8.5 um, 2.31% / 8.4 um, 3.73% / 20.8 um (2.31% / 8.1, 2.33% / 8.8, 3.77% / 22.4) | `make check-floorplan`, run 25 |
| scan chains | about 1,000 flops a chain at most, every chain shifts | 8 of 882 to 883, 8 of 768 to 769, 4 of 339 to 549; all 44 chains of the tile shift | as the base; all 44 chains shift; every leaf of the scan enable's tree at 31 loads or fewer | `make check-floorplan`, `make scan-shift`, run 25 |
| static IR drop | 2% in all: 0.4% per partition, 1.6% at the top | cluster 0.30%, router 0.24%, top 1.09% with the bump array as sources; totals 1.386% (VDD) and 1.311% (VSS) (0.28%, 0.24%, 1.07%; 1.33% and 1.33%) | cluster 0.35%, router 0.36%, top 1.24%; totals 1.594% and 1.546% (0.31%, 0.24%, 1.22%) | sign-off `ir`, `make ir-split`, run 25 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | cluster 27 / 18, router 26 / 19, tile 29 / 18 | cluster 28 / 18, router 26 / 19, tile 29 / 18 | sign-off `mutants`, run 25 |
| equivalence | the CI flow's netlist equals the RTL, the final netlist the synthesized one | every level's final netlist equivalent (sign-off `equiv`), and proved equal to its RTL at every level of both revisions (`make eq-final-all`); the cluster's placed netlist in CI (`make eq`) | every final netlist proved equal to the B1 RTL | sign-off, `make eq-final-all`, run 25; CI |
| coverage | 90% of lines and branches | cluster 100% / 99.6%, router 99.5% / 99.4%, tile 99.9% / 99.5% | cluster 100% / 99.6%, router 99.3% / 98.9%, tile 99.8% / 99.3% | sign-off `coverage`, run 25 |
| DRC and LVS | no class of error beyond a stock block's | clean at every level, on sign-off's sampled windows; LVS traces metal to the cells' pins, since the kit has no LVS deck | clean at every level, on sign-off's sampled windows | sign-off `drc`, `lvs`, run 25 |

The B1 stepping changes the cluster's grant rule and adds the top's saturation flag (STATUS bit 2) by metal-only ECOs on the layouts above; the router is the same in both revisions. Its figures, from run 25 (release 1.2's in brackets):

| Target | Limit | B1 measured | Source |
|---|---|---|---|
| setup and hold | slack >= 0 | cluster +47.7 / +12.1 ps, tile +57.5 / +9.2 ps (+34.4 / +7.5, +41.0 / +4.5) | sign-off `slack`, run 25 |
| crosstalk bound, data nets | slack >= 0 | cluster +32.88 / +10.06 ps, tile +32.88 / +3.94 ps (not run on B1 before) | `make b1-check-own`, runs 24 and 25 |
| flat timing, mesh links | slack >= 0 | func +56.6 ps setup at SS, +9.2 ps hold at FF; links +328.8 / +114.6 ps (func +40.6 / +9.0 ps; links +346.0 / +107.4 ps) | `make b1-check-own`, run 25 |
| metal-only | no cell added, removed or moved; nothing below V1 changed | 0 / 0 / 0 at both levels, and no except name unmatched; every layer below V1 the same in the GDS (M1 once merged), no placed instance differs; 29 and 19 rerouted nets in the except lists, written by `make b1-frozen-nets-write` | sign-off `frozen`, `goals`; `make gds-compare`, run 25 |
| equivalence | B1 netlist equal to the patched RTL | proved against the patched RTL's synthesis and the patched RTL at both levels | sign-off `equiv`, `rtl`; `make eq-final-all`, run 25 |
| credit-to-grant path | within the 150 ps that A0 holds | +182.8 ps at SS against the full period (A0 +269.9 ps), so B1 spends 87.1 ps of the 150 (+126.9 and +210.1) | the flow's final reports, run 24 |
| throughput | at least 24 products a cycle | 24.0 on the workload; 16.0 against A0's 12.8 on two-entry weight words | `make bench-b1`, run 13 |
| scan chains | every chain shifts | all 44, chain 41 one flop longer (549) | `make b1-scan-shift`, run 25 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | cluster 100% / 99.6%, 28 / 18; tile 99.8% / 99.3%, 29 / 18 (as release 1.2) | sign-off, run 25 |

Power and IR drop rest on the SRAMs' stated power (3.0 and 2.0 mW), since their views carry none of their own, and every slack through an SRAM rests on views with a typical corner only, derated by 10%. Both are estimates for that reason.

### The 1,200 MHz grade

The grade lays the B1 RTL out again at core_clk 0.833 ns and cfg_clk 1.666 ns. The mesh ports' 403 ps is half the link less the uncertainty ((833 - 28) / 2), as in the base (458 ps at 943), and so tighter than the 35% share of the period that the requirements' 330 ps makes at 943 ps, which would be 292 ps at 833; the fabric's and the other ports' 416 ps and AXI4-Lite's 840 ps are the base's budgets scaled with the period. The partitions' pins are budgeted by group from the grade's own flat paths (plan, 1,200 MHz grade). Its column in the tables above comes from run 25, as the base's does; release 1.2 signed off the grade's earlier layouts (runs 21 and 22), and the release 1.1 layouts had missed 0.833 ns by 65.9 ps in the cluster and 69.4 ps flat (run 17).

### Release 1.3's layouts against release 1.2

Each product, run 25 against release 1.2 (runs 16 and 21, which the release run 22 repeated byte for byte). A figure that got worse has its reason below or in runs 24 and 25, or is listed as not traced.

| Figure | Base, run 25 (release 1.2) | Grade, run 25 (release 1.2) |
|---|---|---|
| SLVT / LVT / RVT share of the cells, cluster (`make check-cells`) | 11.6% / 18.9% / 69.5% (9.6% SLVT) | 13.8% / 20.8% / 65.4% (11.5% SLVT) |
| the same, router | 1.9% / 19.6% / 78.5% (2.3% SLVT) | 2.6% / 16.6% / 80.8% (2.5% SLVT) |
| the same, top | 12.5% / 24.6% / 62.9% (10.7% SLVT) | 12.6% / 29.4% / 58.0% (12.2% SLVT) |
| power on the workload, cluster / router | 17.91 / 19.96 mW (17.67 / 19.89) | 20.33 / 22.80 mW (20.15 / 22.44) |
| power, tile in all (the top's own) | 93.73 (2.13) mW (92.45 (1.88)) | 106.75 (2.63) mW (105.33 (2.31)) |
| of it clock, cluster / router / top | 2.34 / 1.52 / 1.29 mW (2.19 / 1.49 / 1.04) | 2.59 / 1.80 / 1.62 mW (2.57 / 1.54 / 1.33) |
| static IR drop, cluster / router / top | 0.30% / 0.24% / 1.09% (0.28% / 0.24% / 1.07%) | 0.35% / 0.36% / 1.24% (0.31% / 0.24% / 1.22%) |
| partitions' registers against the top's, SS / FF | flow extraction (`final.blocks.rpt`): +8.9 to +20.6 / +8.2 to +19.5 ps (+10.8 to +24.7 / +7.6 to +12.8) | port registers' means, flat (`make grade-timing`): +13.8 to +20.4 / +14.0 to +22.7 ps (+1.2 to +9.9 / +2.5 to +9.6) |
| `cfg_clk`'s registers against `core_clk`'s, SS / FF (flow) | +7.8 / -9.3 ps (+28.5 / +6.8) | +2.7 / -7.2 ps (-1.5 / +3.1) |
| top's hold buffers: all, on scan hops, on functional paths (`make hold-paths`) | 710, 129, 577 (640, 19, 618) | 663, 182, 476 (565, 39, 511) |
| crosstalk bound at the top, data nets: setup / hold | +32.86 / +3.87 ps (-13.32 / -0.22) | +46.02 / +7.82 ps (+13.98 / +0.98, with 14 nets spaced) |
| the bound's reading with the launch clock late and the capture clock early (not judged), top | +8.85 / -21.46 ps (-42.27 / -39.33) | +35.57 / -3.47 ps (-8.32 / -11.03) |

The grade tile's clock skew rose from 12.8 to 27.0 ps (port skew 7.9 to 15.0 ps), within the tree's aim of 30 ps and the 41.65 ps port limit (19.9 and 10.9 ps in run 27's trial with nominal clock estimates), while the base tile's fell from 23.6 to 15.3 ps; the top's tree was built on the new placement with 72 copies of clock gates and 33 enable copies, and the rise was not traced further. The grade partitions' drop rose to 0.35% and 0.36% of the 0.4% share (0.31% and 0.24%), worst at clock leaf buffers at the router's east edge and in the cluster's upper half; the grade router's tree now has 518 cells against 340. The power rises with the cells that the bound cost; the grade's rests on the SRAMs' stated power scaled with the clock (3.4 and 2.3 mW). The base's partitions now arrive nearer the top's registers at SS, where the top's tree is balanced again after routing, but the router's branch is 19.5 ps late at FF, where the balance does not aim. Placed cells by class (`make cell-classes`), run 25 with release 1.2 in brackets:

| Class | cluster | router | top | base tile in all | grade tile in all |
|---|---|---|---|---|---|
| synthesized logic | 22,801 (22,829) | 14,357 (14,264) | 9,276 (9,202) | 114,837 (114,782) | 114,229 (115,516) |
| setup rebuffers | 771 (506) | 392 (291) | 1,224 (738) | 4,700 (3,053) | 4,525 (3,173) |
| hold buffers | 400 (312) | 821 (667) | 710 (640) | 3,131 (2,555) | 3,873 (2,443) |
| slew repeaters | 158 (133) | 767 (168) | 436 (208) | 1,835 (908) | 1,766 (723) |
| fanout repeaters | 29 (33) | 21 (18) | 3 (2) | 140 (152) | 138 (150) |
| scan enable tree | 225 (225) | 195 (195) | 63 (62) | 1,158 (1,157) | 1,192 (1,194) |
| port buffers | 253 (253) | 1,317 (1,317) | 1,071 (1,071) | 3,400 (3,400) | 3,399 (3,400) |
| logic rebuilt by repair | 146 (174) | 309 (486) | 212 (377) | 1,105 (1,559) | 3,136 (1,147) |
| spares | 858 (858) | 627 (627) | 517 (550) | 4,576 (4,609) | 4,609 (4,598) |
| clock tree | 300 (302) | 365 (377) | 331 (198) | 1,896 (1,783) | 1,989 (1,819) |
| ties | 0 (0) | 0 (0) | 39 (39) | 39 (39) | 38 (38) |
| placed | 25,941 (25,625) | 19,171 (18,410) | 13,882 (13,087) | 136,817 (133,997) | 138,894 (134,201) |

The first three columns are the base's levels. The setup rebuffers and slew repeaters are repair's answer to 40% more wire capacitance at SS in the estimates, and the router's 50 um wire length limit; the hold buffers to 40% less at FF, and in the grade router to its 14 ps hold margin; the top's clock-tree class holds the copies of clock gate enable drivers. The base top's spare cells fell from 550 to 517 (47 groups of 11, where there were 50), still 3.57% of the cell area with every flop within 20.8 um of a group; the spare stage lays its groups on a grid over the top's free area, and why that grid now holds three fewer was not traced.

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

Closed: the specification and the review table, both protocol models (`make model`), the reference model and the twelve-run tile testbench, the full-size RTL at three PEs a cluster, constraints by mode, RTL freeze with the tile's outline, every level taken to GDS, the sign-off of the base revision (runs 10 and 12) and its closure (runs 11 and 12), the B1 stepping as metal-only ECOs (runs 13 and 16), the hand-off of both revisions (`make handoff`, [doc/integration.rst](doc/integration.rst)), release 1.0 (run 14), release 1.1 (run 16), the 1,200 MHz grade (runs 17 to 21), release 1.2 (run 22), the crosstalk bound at every level of the base, B1 and the grade (runs 23 to 25) and release 1.3 (run 26). Release 1.1 recovered the layout's added cells at their causes (run 15): the place-and-route tool's blanket noise cures are off at the top, placement keeps no repair buffers, the scan enable is a designed tree, hold repair may use delay cells, the partitions' chains are stitched again in clock-tree order, the SRAMs stay on the tree as sinks, the top's clock gates get a copy for each region round the router, the partitions' balancing buffers are sized at both corners and again on the global routes, and a scripted stage after detailed routing mends the last setup misses by threshold alone. Every final netlist of both revisions is proved equal to its RTL (`make eq-final-all`), the path behind every hold buffer is named (`make hold-paths`), and the B1 frozen exceptions are written from the ECO by the script alone (`make b1-frozen-nets-write`), which `make b1-frozen-nets-check` holds them to. For the grade, the pin budgets come from the flat paths (`make grade-timing`, `scripts/grade_budgets.py`), the partitions' clock branches and `cfg_clk`'s root buffers take their thresholds again on the extracted wires, the setup swaps after routing go by each cell's gain, and the scan enable's tree keeps room for one load at every leaf. For the crosstalk bound (plan, Crosstalk), the flow's wire estimates carry the coupling at SS and FF, repair limits the router's wires to 50 um, the chains end at the flops nearest their ports, clock gate enables get a copy of their driver at the gate, every clock net takes the tree's double-spacing rule, and the swaps after routing are judged at the bound; the bound runs in `make signoff` as an own check of every level, and a level short of it would stand in `signoff/pending` (`make own-check`). The base's top takes the grade's clock corrections after routing. The B1 tile's frozen exceptions come from the script alone, which judges the V0 and M1 shapes by geometry (`make b1-frozen-nets-check`).

Open:

* The tile places 136,817 cells against the requirements' figure of about 112,000, at the smallest size the architecture allows (three PEs a cluster); the crosstalk bound cost 2,820 of them (run 24). Synthesized logic alone is 114,837 placed cells.
* Power did not fall with the cells in release 1.1, and rose with the bound's cells in run 25 (tile 93.73 mW against 92.45).
* Sign-off times no crosstalk, and the tool's blanket noise cures are off at the top. The project's bound (`make crosstalk`) passes at every level of the three products, but it is a bound on the extracted coupling, not a noise analysis: it leaves out glitch noise, the neighbours' timing windows and, at the top, the partitions' own wires beside the top's. Its reading with the launch clock's nets late and the capture clock's early is reported and not judged; at the base top it reads -21.46 ps of hold on 270 ends, and in the grade router -19.33 ps of setup (plan, Crosstalk).
* The top's chains keep the location order. Its hold buffers on scan hops rose from 19 to 129 (grade 39 to 182) with run 24's mends, while those on functional paths fell from 618 to 577 (511 to 476); which mend adds them, the chains' new end flops or hold repair on the estimates' lower FF capacitance, was not separated. On the grade's tile, run 27's nominal clock estimates left 103 on scan hops and 213 on functional register paths, so the partitions' late clock accounts for part of them.
* The grade's partitions' port registers arrive +13.8 to +20.4 ps after the top's registers at SS and +14.0 to +22.7 ps at FF, flat, where release 1.2 had +1.2 to +9.9 and +2.5 to +9.6 ps, although the same stage after routing balances their branches; in the base the flow's report puts them +8.9 to +20.6 ps after at SS (+10.8 to +24.7) and +8.2 to +19.5 ps at FF (+7.6 to +12.8). Sign-off's clock checks pass, and flat timing holds +7.8 ps (grade) and +9.2 ps (base) of hold at FF. The cause (run 25) is the wire estimates' coupling share, which prices the clock trunks too, so that the tree and the balance after global routing delay the partitions' branches on estimates that put the top's registers late at SS. Run 27 tried the mend in a build of its own. `clock_estimate_nominal` names the steps that read the clocks on nominal wire values: with `tree balance` on the grade's tile the port registers came to +5.3 to +13.3 ps (SS) and +7.4 to +16.7 ps (FF) flat, the tree's latency fell from 325.6 to 290.1 ps, its skew from 27.0 to 19.9 ps and the top's hold buffers from 663 to 323, with setup +65.0 and hold +8.2 ps in sign-off's slack group (not a full sign-off); on the base's tile the same setting lengthened the tree by 49 ps and cost 24 ps of the flow's setup on the `cfg_clk` crossing, for a reason not found, while `balance` alone brought its partitions from +8.9 to +20.6 ps to -3.6 to +9.6 ps at SS in the flow's reading with the tree unchanged. The setting is in the flow since commits f7c1147 and 70c3bf4 and named by no level, so release 1.3's layouts are unchanged (all eight levels rebuilt byte for byte); taking it into a release needs a new layout of the base, B1 and grade tiles, a record and a release. `make grade-timing` needs the grade's pin budgets, so the base has no flat reading of it.
* A weight packet sent during a layer, which the interface forbids, can still hang the tile when output staging is full (design review R3-1).
* The drop analysis draws a partition's current at the middle of its supply pins; the tile's grid crosses every partition's middle with two M7 pairs for that reason (run 7). A partition's real current enters over all its straps, so the top's drop at the partitions is likely overstated; it was not measured another way.
* `make eq-final-all` proves the top through its synthesized netlist, since one proof of the top's final netlist against its RTL does not settle ([tools/README.rst](tools/README.rst)). These proofs hold `scan_en` low, take the partitions as black boxes at the top, and leave glitches and clock-domain crossings at the top to other checks.
* A clear of STATUS.SAT acts at both `core_clk` edges of one `cfg_clk` cycle, so a clip at the first of them is cleared again unless another lane clips at the second (Bridport-PEC interface, B1 stepping). Two of the B1 runs (`sat_race`, `queue_credit`) look inside the tile, which sign-off's bench may not, so they run on the RTL only (`make bench-b1`).

## Building and testing

`make test` runs the landing checks (the README's test command; `.ci/run` installs what they use and calls it). It runs the testbench with coverage and mutants at every level, the model tests, the cluster's flow through global and detailed placement with its equivalence, early sign-off at every level, the floorplan check and every own check on its bad input. `make signoff` rebuilds every level of both revisions and of the 1,200 MHz grade from a clean checkout to GDS, the B1 ECOs included, and runs the whole sign-off of all eight configurations, the own checks of both revisions and the grade, the equivalence proofs of every final netlist, the GDS comparison of each changed level and the hand-offs (`make check-own LEVEL=...`: scan shift, four-state reset, cell mix, placed cells by class, floorplan, IR split, flat timing, mesh timing and the crosstalk bound); `make signoff SIGNOFF_ARGS=--release` applies sign-off's release bars, which compare every figure with `runs/signoff.csv`; sign-off writes that record only in a run without them (`make signoff SIGNOFF_ARGS=--record`). Any target takes `GRADE=1200` to work on the grade, which builds in `build/g1200`. `make repeater-nets LEVEL=...` names the nets that carry a level's repair buffers, `make hold-paths LEVEL=...` the path behind each hold buffer, `make crosstalk LEVEL=...` the delay bound of a level's extracted coupling (an own check in `make signoff`; `make own-check CHECK=crosstalk LEVEL=...` reads `signoff/pending` for an open row), `make crosstalk-cause LEVEL=...` the failing paths' nets, placement against the ports and per-layer use, `make grade-timing` a set of layouts at the grade's constraints, each level alone and flat, with failing endpoints in classes, the pin groups' flat decomposition and the partitions' port registers against the top's, `make b1-frozen-nets` the B1 configurations' frozen exceptions (`make b1-frozen-nets-check` compares them with the configurations, and `make b1-check-own` runs it), and `scripts/clock_summary.py` gives a level's clock figures. Other targets: `make help`.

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
