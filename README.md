# Bridport-PEC

Bridport-PEC is one tile of a 16-tile mobile NPU, implemented on ASAP7 for a core clock of 1.06 GHz. It runs convolution and matrix layers on run-length-compressed INT8 weights and activations and multiplies only nonzero pairs. The tile holds four copies of a cluster partition (`pec_cluster`, three PEs each), one router partition (`pec_router`, with the global buffer, the output staging and a 9-port mesh router) and its own top logic (`pec_tile`: AXI4-Lite registers, layer sequencer, cross-cluster reduction, requantizer and run-length encoder), 22 SRAM macros in all. A 1,200 MHz speed grade of the same tile, laid out from the B1 RTL with the same outline and floorplan, is signed off beside the base revision and its B1 stepping (plan, 1,200 MHz grade).

![pec_tile after routing, with the four clusters, the router and the top logic in the centre column; the dark bands are the M7 tracks kept for the chip's broadcast buses](runs/pec_tile_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets) and [doc/interface.rst](doc/interface.rst) (ports, registers, outcomes of requests that meet). The design review is in [doc/design_review.rst](doc/design_review.rst) and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst). Chip integration works from [doc/integration.rst](doc/integration.rst) and the files that `make handoff` writes for each revision.

## Targets and results

The RTL was frozen at commit a83cb5c, and the tile's outline is fixed at 267.408 x 284.58 um (plan, RTL freeze), which the tile's locked limits hold as a goal. List coordinates are 15 bits wide, and each PE queue word carries one of them with four 6-bit deltas (plan, Operation). Figures come from run 31 ([runs/r31_bound_reading.rst](runs/r31_bound_reading.rst)): the base, B1 and the grade laid out again from an empty build folder in one working build of commit 51c9a7a, and `signoff run` in full at all eight configurations, which gave SIGNOFF PASS at every one (with `--record` at the five whose layouts changed, so that `runs/signoff.csv` holds run 31's figures). Release 1.4 (run 32) was made from these layouts. Run 33 signed off all eight configurations again on the same layouts, with SIGNOFF PASS at every one, after an extra bench was added (commit 51d1c1b), and the coverage and mutants rows come from it. Run 30's figures stand in brackets. Run records are in [runs/](runs/index.rst), with sign-off excerpts in [runs/signoff/](runs/signoff).

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | 96d0baa | 14 | SIGNOFF PASS for all five configurations, every own check, the GDS comparison and the hand-off of both revisions; 146,906 placed cells. `make signoff` at that commit still builds it. |
| 1.1 | ba14eae | 16 | SIGNOFF PASS for `pec_cluster`, `pec_router`, `pec_tile`, `pec_cluster_b1` and `pec_tile_b1`, each with the `lock` check; every own check of both revisions, the equivalence proofs of every final netlist, the GDS comparison and the hand-off of both; 133,997 placed cells. |
| 1.2 | 527ec9c | 22 | Release 1.1's five configurations and the 1,200 MHz grade's three (`pec_cluster_1200`, `pec_router_1200`, `pec_tile_1200`), SIGNOFF PASS at all eight under sign-off's `--release` bars, with the `lock` and `record` checks; every own check of both revisions and the grade, the equivalence proofs of all eight final netlists, the GDS comparison and the hand-offs of A0, B1 and the grade. |
| 1.3 | f833fe0 | 26 | The crosstalk closure: the base, B1 and the grade laid out again with the mends of run 24, SIGNOFF PASS at all eight configurations under sign-off's `--release` bars, with the `lock` and `record` checks; every own check of both revisions and the grade, the crosstalk bound at every level among them, the equivalence proofs of all eight final netlists, the GDS comparison and the hand-offs of A0, B1 and the grade; 136,817 placed cells (grade 138,894). |
| 1.4 | 7887891 | 32 | The grade tile's crosstalk bound mended by the route ECO's reading, on the RTL with 15-bit coordinates and queue words of one coordinate and four deltas: SIGNOFF PASS at all eight configurations under sign-off's `--release` bars, with the `lock` and `record` checks; every own check of both revisions and the grade, the equivalence proofs of all eight final netlists, the GDS comparison and the hand-offs of A0, B1 and the grade; 139,273 placed cells (grade 143,541). |

**Release 1.4 is commit 7887891** (run 32: `make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder, 2 h 1 min), whose layouts equal run 31's byte for byte, so the figures below are that release's. **Release 1.3 is commit f833fe0** (run 26, 4 h 34 min). It closes the crosstalk bound at every level of the base, B1 and the grade, and holds the three faults that commit ebe28f7 mends. **Release 1.2 is commit 527ec9c** (run 22) and **release 1.1 is commit ba14eae** (run 16). DRC ran on the windows that sign-off samples.

| Target | Limit | Measured, run 31 (run 30) | 1,200 MHz grade, run 31 (run 30) | Source |
|---|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 0.943 ns, setup slack >= 0 | cluster +32.5, router +45.6, tile +86.9 ps (+32.5, +45.6, +86.4) | 0.833 ns: cluster +34.5, router +28.1, tile +48.9 ps (+34.5, +28.1, +58.3) | sign-off `slack`, run 31 |
| hold at FF and SS | slack >= 0 | cluster +12.2, router +6.2, tile +8.7 ps (+12.2, +6.2, +7.5) | cluster +12.5, router +13.3, tile +8.6 ps (+12.5, +13.3, +8.7) | sign-off `slack`, run 31 |
| crosstalk bound, data nets at 2 (SS) and 0 (FF), clock nets at 1 | slack >= 0 at every level (the project's own target) | setup / hold: cluster +31.06 / +12.44, router +5.29 / +6.81, tile +47.26 / +5.42 ps (+31.06 / +12.44, +7.93 / +6.81, +71.20 / +4.05) | cluster +31.03 / +9.96, router +5.16 / +10.01, tile +11.92 / +8.47 ps (+31.03 / +9.96, +2.18 / +10.01, -0.63 / +8.61) | `make crosstalk`, run 31 |
| flat timing across the hierarchy | slack >= 0 in func and shift, at SS and FF | func setup +80.3 ps at SS, hold +8.7 ps at FF; shift +3,965.0 / +8.7 ps (func +80.3 / +7.6 ps) | func +40.0 / +8.6 ps (+49.0 / +8.7) | `make flat-timing`, run 31 |
| mesh links between abutting tiles | 915 ps from one tile's output register to the next tile's input register | three abutted tiles: setup +340.2 ps at SS, hold +110.6 ps at FF over the links; with two tiles clocked 28 ps late, +312.2 and +85.5 ps (+357.2 / +115.1; +329.2 / +92.0) | 805 ps at 833: +237.8 / +118.4; with two tiles 28 ps late, +209.8 / +90.4 ps (+243.8 / +112.3; +215.8 / +84.3) | `make mesh-timing`, run 31 |
| placed cells | about 112,000 | 139,273 placed (4 x 26,411 + 19,171 + 14,458), of which 113,605 synthesized logic (138,828; 113,615) | grade cluster 27,498, router 19,583, top 13,966: 143,541 (143,814) | sign-off `placement`, `make cell-classes`, run 31 |
| SRAM macros | 22 | 22 (4 x 4 in the clusters, 6 in the router) | 22 | netlists |
| throughput | 8 x PES_PER_CLUSTER products a cycle, at least 24 | 24.0 at P = 3 (highest mean over 1,024 cycles) | 24.0 at P = 3 | bench workload run, sign-off `bench`, run 31 |
| mesh hop | at most 6 cycles | 4 cycles | 4 cycles | bench mesh runs, router unit bench |
| outline | near square, fixed at RTL freeze | 267.408 x 284.58 um (76,099 um²), aspect ratio 1.06 | 267.408 x 284.58 um (76,099 um²) | sign-off `goals`, run 31 |
| clock skew | the tree's aim 30 ps; port registers within 5% of the period | cluster 18.7, router 19.4, tile 23.9 ps; port skew 10.2, 10.6 and 9.8 of 47.15 ps (18.7, 19.4, 23.6; 10.2, 10.6, 15.3) | cluster 19.3, router 11.7, tile 22.1 ps; port skew 9.9, 6.6 and 15.9 of 41.65 ps (tile 16.3; 8.4) | sign-off `clocks`, run 31 |
| global routing | no gcell edge over capacity when detailed routing starts | 1 or 2 tracks over the adjusted capacity on 1 or 2 gcell edges at each level, and one gcell edge short of its tracks at the tile (none in run 30); detailed routing leaves no violation | 1 to 3 tracks on 1 to 3 edges in the partitions; 6 tracks on 6 edges at the tile, 5 of them short of their tracks (run 30: 1 track on 1 edge); detailed routing leaves no violation | the flow's global route, run 31 |
| partition utilization at start | 52% | cluster 51.0%, router 52.2% of the rows less the keep-outs' held share, standard cells only, at the floorplan | cluster 52.1%, router 52.1% | `make check-floorplan`, run 30 |
| channels between partitions | at most 12 um | 11.88 um beside the router, 11.976 um between the cluster rows | as the base | `make check-floorplan`, run 31 |
| routing layers | partitions M1 to M6, tile M1 to M7, M8 and M9 power | as set; no pin above its level's layer | as the base | `make check-floorplan` |
| M7 reserved for broadcast buses | one third of the tracks | 9 bands of 10 um, 33.7% of the width | 9 bands, 33.7% | `make check-floorplan`, run 31 |
| SLVT share | at most 35% at each level | 14.2%, 1.9%, 9.1% (14.2%, 1.9%, 13.8%) | cluster 16.1%, router 2.6%, top 15.1% | `make check-cells`, run 31 |
| spare cells | at least 2% of cell area, every flop within 25 um | 2.41% / 8.1 um, 2.31% / 8.6 um, 3.50% / 19.2 um (tile 3.45% / 19.7 um) | cluster 2.42% / 7.9 um, router 2.31% / 8.4 um, top 3.57% / 24.4 um | `make check-floorplan`, run 31 |
| scan chains | about 1,000 flops a chain at most, every chain shifts | 8 of 837 to 838, 8 of 768 to 769, 4 of 339 to 549; all 44 chains of the tile shift | partitions as the base | `make check-floorplan`, `make scan-shift`, run 31 |
| static IR drop | 2% in all: 0.4% per partition, 1.6% at the top | cluster 0.33%, router 0.24%, top 1.10% with the bump array as sources; totals 1.361% (VDD) and 1.409% (VSS) (as run 30 but for VDD's total, 1.362%) | cluster 0.29%, router 0.36%, top 1.27%; totals 1.624% (VDD) and 1.568% (VSS) | sign-off `ir`, `make ir-split`, run 31 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | cluster 27 / 18, router 27 / 19, tile 30 / 19; the locked testbench alone, which binds at a release, 26 / 18, 26 / 19, 28 / 18 (run 31: 26 / 18, 26 / 19, 29 / 19) | cluster 28 / 18, router 27 / 19, tile 30 / 18; the locked testbench alone 27 / 18, 26 / 19, 28 / 18 (run 31: 27 / 18, 26 / 19, 29 / 18) | sign-off `mutants`, run 33 |
| equivalence | the CI flow's netlist equals the RTL, the final netlist the synthesized one | every level's final netlist equivalent (sign-off `equiv`), and proved equal to its RTL at every level of both revisions (`make eq-final-all`); the cluster's placed netlist in CI (`make eq`) | every final netlist proved equal to the B1 RTL | sign-off, `make eq-final-all`, run 31; CI |
| coverage | 90% of lines and branches | cluster 100% / 99.55%, router 99.51% / 99.43%, tile 99.86% / 99.47% | cluster 100% / 99.55%, router 99.27% / 98.86%, tile 99.79% / 99.29% | sign-off `coverage`, runs 31 and 33 |
| DRC and LVS | no class of error beyond a stock block's | clean at every level, on sign-off's sampled windows; LVS traces metal to the cells' pins, since the kit has no LVS deck | clean at every level, on sign-off's sampled windows | sign-off `drc`, `lvs`, run 31 |

The B1 stepping changes the cluster's grant rule and adds the top's saturation flag (STATUS bit 2) by metal-only ECOs on the layouts above; the router is the same in both revisions. Its figures, from run 31 (run 30's in brackets):

| Target | Limit | B1 measured | Source |
|---|---|---|---|
| setup and hold | slack >= 0 | cluster +34.0 / +12.2 ps, tile +86.9 / +8.7 ps (+34.0 / +12.2, +86.4 / +7.5) | sign-off `slack`, run 31 |
| crosstalk bound, data nets | slack >= 0 | cluster +29.93 / +12.44 ps, tile +46.41 / +5.18 ps (+29.93 / +12.44, +71.22 / +4.06) | `make b1-check-own`, run 31 |
| flat timing, mesh links | slack >= 0 | func +80.3 ps setup at SS, +8.7 ps hold at FF; links +340.2 / +110.6 ps (+80.3 / +7.6; +357.2 / +115.5) | `make b1-check-own`, run 31 |
| metal-only | no cell added, removed or moved; nothing below V1 changed | sign-off's `frozen` passes at both levels; every layer below V1 the same in the GDS, no placed instance differs; 27 and 17 nets in the except lists, written by `make b1-frozen-nets-write` | sign-off `frozen`; `make gds-compare`, run 31 |
| equivalence | the final netlist equals the RTL | every final netlist proved equal to the B1 RTL | sign-off `equiv`, `make eq-final-all`, run 31 |
| credit-to-grant path | within the 150 ps that A0 holds | +182.8 ps at SS against the full period on run 24's layouts; not read again since | the flow's final reports, run 24 |
| throughput | 8 x PES_PER_CLUSTER products a cycle, at least 24 | 24.0 at P = 3 (highest mean over 1,024 cycles) | bench workload run, sign-off `bench`, run 31 |
| scan chains | about 1,000 flops a chain at most, every chain shifts | as the base; all 44 chains shift | `make b1-check-own`, run 31 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | cluster 100% / 99.55%, 28 / 18; tile 99.79% / 99.29%, 30 / 18; the locked testbench alone 27 / 18 and 28 / 18 (run 31: 27 / 18, 29 / 18) | sign-off, runs 31 and 33 |

Power and IR drop rest on the SRAMs' stated power (3.0 and 2.0 mW), since their views carry none of their own, and every slack through an SRAM rests on views with a typical corner only, derated by 10%. Both are estimates for that reason.

### The 1,200 MHz grade

The grade lays the B1 RTL out again at core_clk 0.833 ns and cfg_clk 1.666 ns. The mesh ports' 403 ps is half the link less the uncertainty ((833 - 28) / 2), as in the base (458 ps at 943), and so tighter than the 35% share of the period that the requirements' 330 ps makes at 943 ps, which would be 292 ps at 833; the fabric's and the other ports' 416 ps and AXI4-Lite's 840 ps are the base's budgets scaled with the period. The partitions' pins are budgeted by group from the grade's own flat paths (plan, 1,200 MHz grade). Its column in the tables above comes from run 31, as the base's does.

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

Closed: the specification and the review table, both protocol models (`make model`), the reference model and the twelve-run tile testbench, the full-size RTL at three PEs a cluster, constraints by mode, RTL freeze with the tile's outline, every level taken to GDS, the sign-off of the base revision (runs 10 and 12) and its closure (runs 11 and 12), the B1 stepping as metal-only ECOs (runs 13 and 16), the hand-off of both revisions (`make handoff`, [doc/integration.rst](doc/integration.rst)), release 1.0 (run 14), release 1.1 (run 16), the 1,200 MHz grade (runs 17 to 21), release 1.2 (run 22), the crosstalk bound at every level of the base, B1 and the grade (runs 23 to 25), release 1.3 (run 26), and the three RTL mends of commit ebe28f7 with a unit-bench test of each that failed on the RTL before them (`make unit`), a second tile bench for a START inside a `core_clk` reset, and the base, B1 and grade laid out again from them with every own check passing (run 28), rebuilt byte for byte from a clean checkout (run 29), the locked axi case as corrected with no open row left for it, the queue words of one coordinate and four deltas that bring the cluster back to 51.0% of its rows at the floorplan, where `make check-floorplan` now measures it, and the sign-off of all eight configurations on their layouts (run 30), and the crosstalk bound at the grade tile, mended by the route ECO's reading, with every configuration signed off again with the record (run 31), and release 1.4 (run 32), and tests for the survivors of sign-off's mutants, which catch the cluster's 23, the router's 6 and the top's 23 in an extra bench of every configuration, with all eight configurations signed off again (run 33). Release 1.1 recovered the layout's added cells at their causes (run 15): the place-and-route tool's blanket noise cures are off at the top, placement keeps no repair buffers, the scan enable is a designed tree, hold repair may use delay cells, the partitions' chains are stitched again in clock-tree order, the SRAMs stay on the tree as sinks, the top's clock gates get a copy for each region round the router, the partitions' balancing buffers are sized at both corners and again on the global routes, and a scripted stage after detailed routing mends the last setup misses by threshold alone. Every final netlist of both revisions is proved equal to its RTL (`make eq-final-all`), the path behind every hold buffer is named (`make hold-paths`), and the B1 frozen exceptions are written from the ECO by the script alone (`make b1-frozen-nets-write`), which `make b1-frozen-nets-check` holds them to. For the grade, the pin budgets come from the flat paths (`make grade-timing`, `scripts/grade_budgets.py`), the partitions' clock branches and `cfg_clk`'s root buffers take their thresholds again on the extracted wires, the setup swaps after routing go by each cell's gain, and the scan enable's tree keeps room for one load at every leaf. For the crosstalk bound (plan, Crosstalk), the flow's wire estimates carry the coupling at SS and FF, repair limits the router's wires to 50 um, the chains end at the flops nearest their ports, clock gate enables get a copy of their driver at the gate, every clock net takes the tree's double-spacing rule, and the swaps after routing are judged at the bound; the bound runs in `make signoff` as an own check of every level, and a level short of it would stand in `tb/pending` (`make own-check`). The base's top takes the grade's clock corrections after routing. The B1 tile's frozen exceptions come from the script alone, which judges the V0 and M1 shapes by geometry (`make b1-frozen-nets-check`).

Open:

* The tile places 139,273 cells against the requirements' figure of about 112,000, at the smallest size the architecture allows (three PEs a cluster); synthesized logic alone is 113,605 placed cells (run 31).
* The cluster's mutant 30 (bit 14 of an activation coordinate held at 0 in the PE's compare) survives every bench, because no activation list that the registers allow reaches coordinate 16,384 (the longest reaches 10,239).
* Survivors of sign-off's mutants that no run catches (run 33): cluster 8 (A0 only), 25, 91 and 106, router 1, 12, 22 and 99, top 95, and in B1 and the grade the top's 97. Run 33's record gives the reason for each. Most change no output under the interface's inputs: resets of registers that are written before they are read, with reset pulses of the 8 cycles or more that the interface requires, a PE's clock gate held on, and a queue word that A0's two-credit rule never fills. Two can show, and no run shows them: the router's 12 (an output staging SRAM that ignores `test_mode`) would need a layer run with `test_mode` high, and B1's 97 (129 empty grants instead of 1 for an activation list of no words) only lengthens the pass, for which the interface gives no latency. The cluster's 23, the router's 6 and the top's 23 are caught by the extra bench alone, which a release does not count.
* Power did not fall with the cells: the tile drew 92.21 mW in release 1.0 with 146,906 placed cells and draws 94.72 mW in run 31 with 139,273 (grade 108.66 mW), on the workload at TT.
* Sign-off times no crosstalk, and the tool's blanket noise cures are off at the top. The project's bound (`make crosstalk`) passes at every level of the three products, but it is a bound on the extracted coupling, not a noise analysis: it leaves out glitch noise, the neighbours' timing windows and, at the top, the partitions' own wires beside the top's. Its reading with the launch clock's nets late and the capture clock's early is reported and not judged; in run 25 it read -21.46 ps of hold on 270 ends at the base top and -19.33 ps of setup in the grade router (plan, Crosstalk), and it was not read again on the layouts of run 28 or later.
* The top's chains keep the location order. Its hold buffers on scan hops rose from 19 to 129 (grade 39 to 182) with run 24's mends, and to 229 in run 28, while those on functional paths fell from 618 to 577 (511 to 476); which mend adds them, the chains' new end flops or hold repair on the estimates' lower FF capacitance, was not separated. On the grade's tile, run 27's nominal clock estimates left 103 on scan hops and 213 on functional register paths, so the partitions' late clock accounts for part of them.
* The partitions' clock arrives mostly after the top's registers. In the flow's final report of run 31 (`final.blocks.rpt`, on the flow's extraction) the base's partitions are +7.7 to +17.2 ps after the top's registers at SS and +6.2 to +16.4 ps at FF, and the grade's -4.8 to +15.7 ps and +8.5 to +16.1 ps, the router latest at both corners. Sign-off's clock checks pass, and flat timing holds +8.7 ps (base) and +8.6 ps (grade) of hold at FF (run 31). The cause found in run 25 is the wire estimates' coupling share, which prices the clock trunks too. The flow's `clock_estimate_nominal` setting, which reads the clocks on nominal wire values, brought the grade tile's port registers nearer the top's in a trial build but lengthened the base tile's tree by 49 ps, for a reason not found (run 27); no level uses it. The flat reading of the port registers (`make grade-timing`) needs the grade's pin budgets, so the base has none, and the grade's was not taken on the layouts of run 28 or later.
* The base top's clock tree came out 68 ps longer at SS in run 31 than in run 30, and hold repair added 367 buffers, on router views that differ by one threshold swap; the tree builder's sensitivity to such a change was not studied, and no setting was tried against it.
* A weight packet sent during a layer, which the interface forbids, can still hang the tile when output staging is full (design review R3-1).
* The drop analysis draws a partition's current at the middle of its supply pins; the tile's grid crosses every partition's middle with two M7 pairs for that reason (run 7). A partition's real current enters over all its straps, so the top's drop at the partitions is likely overstated; it was not measured another way.
* `make eq-final-all` proves the top through its synthesized netlist, since one proof of the top's final netlist against its RTL does not settle ([tools/README.rst](tools/README.rst)). These proofs hold `scan_en` low, take the partitions as black boxes at the top, and leave glitches and clock-domain crossings at the top to other checks.
* A clear of STATUS.SAT acts at both `core_clk` edges of one `cfg_clk` cycle, so a clip at the first of them is cleared again unless another lane clips at the second (Bridport-PEC interface, B1 stepping). Two of the B1 runs (`sat_race`, `queue_credit`) look inside the tile, which sign-off's bench may not, so they run on the RTL only (`make bench-b1`).

## Building and testing

`make test` runs the landing checks (the README's test command; `.ci/run` installs what they use and calls it). It runs the testbench with coverage and mutants at every level, the unit benches of the cluster, the router and the top (`make unit`), the model tests, the check that the generated bench cases match the committed ones, the cluster's flow through global and detailed placement with its equivalence, early sign-off at every level, the floorplan check and every own check on its bad input. `make signoff` rebuilds every level of both revisions and of the 1,200 MHz grade from a clean checkout to GDS, the B1 ECOs included, and runs the whole sign-off of all eight configurations, the own checks of both revisions and the grade, the equivalence proofs of every final netlist, the GDS comparison of each changed level and the hand-offs (`make check-own LEVEL=...`: scan shift, four-state reset, cell mix, placed cells by class, floorplan, IR split, flat timing, mesh timing and the crosstalk bound); `make signoff SIGNOFF_ARGS=--release` applies sign-off's release bars, which compare every figure with `runs/signoff.csv`; sign-off writes that record only in a run without them (`make signoff SIGNOFF_ARGS=--record`). Any target takes `GRADE=1200` to work on the grade, which builds in `build/g1200`. `make repeater-nets LEVEL=...` names the nets that carry a level's repair buffers, `make hold-paths LEVEL=...` the path behind each hold buffer, `make crosstalk LEVEL=...` the delay bound of a level's extracted coupling (an own check in `make signoff`; `make own-check CHECK=crosstalk LEVEL=...` reads `tb/pending` for an open row), `make crosstalk-cause LEVEL=...` the failing paths' nets, placement against the ports and per-layer use, `make grade-timing` a set of layouts at the grade's constraints, each level alone and flat, with failing endpoints in classes, the pin groups' flat decomposition and the partitions' port registers against the top's, `make b1-frozen-nets` the B1 configurations' frozen exceptions (`make b1-frozen-nets-check` compares them with the configurations, and `make b1-check-own` runs it), and `scripts/clock_summary.py` gives a level's clock figures. Other targets: `make help`.

The project needs these installed tools: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout and, for `make model` only, rumur. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. Build results go to `build/`, which may be a link to a cache folder. Every result rebuilds from the committed files.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pec_pkg.sv` holds the sizes |
| `tb/` | the tile testbench, a second tile bench for a START inside a `core_clk` reset, an extra bench that runs the testbench with checks and cases of its own, the simulation models of the SRAMs and the clock gate, and the list of open items (`tb/pending`) |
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
