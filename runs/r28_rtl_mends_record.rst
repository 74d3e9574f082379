Run 28: the three RTL mends laid out again, with the record
===========================================================

Commit ebe28f7 mends three faults of the tile: list coordinates are carried in 15 bits instead of 12, a START written while the ``core_clk`` domain alone is in reset is held until the sequencer leaves reset, and ``WLIST_p`` keeps only its listed bits. The cluster (coordinates) and the top (START, ``WLIST_p``) change; the router's RTL does not. The base, B1 and the grade were laid out again from that RTL in one working build, and ``make signoff SIGNOFF_ARGS=--record`` ran in it at commit d24f8f9, with sign-off's ``lock`` check comparing the locked files. The two B1 configurations were signed off again after commit d127636, whose open rows match the B1 name of the axi run; the grade's configurations already read those rows.

First layout: the outline
-------------------------

The 15-bit coordinates widen every decoded list word by 15 bits, in the decoders, the PE queues and the PEs' windows. The cluster's synthesis grew from 23,101 to 24,765 cells and from 7,059 to 7,542 registers, and its cell area at the floorplan to 4,664 um². At the plan's 52% the floorplan widened the cluster's core from 85.104 to 89.424 um, and the tile came out 276 um wide. Sign-off's ``goals`` failed on it::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2/max: 78558 (at most 76100)

The outline is fixed at RTL freeze, so the cluster now keeps the 85.104 um core (commit 3575b78), as the grade already did, and starts at 55.7% of its rows (grade 56.5%) instead of 52%. That target is now missed, and stands in the README's open list. Recovering it would need the area back inside the cluster, for example by carrying one base coordinate and seven-bit offsets in each queue word in place of five full coordinates, or narrower channels around the router. Neither was tried.

The ECO of B1 on the new base moved one V1 via on each of two nets that it did not route (``_07529_`` and ``_07832_``, 36 nm each), and ``make b1-frozen-nets-write`` stopped on them, as it does for any change it cannot explain. The script now lists such a net after the rerouted ones where its pins are the same and only via pads changed on the frozen layers (commit 5a24b64); ``make gds-compare`` passed on the merged layers of both B1 levels.

Sign-off
--------

No configuration signs off. The locked case ``tests/cases/axi.hex`` expects ``WLIST_p`` to read 0x011FFFFF after a write of all ones, against the interface's register table (0x0101FFFF), so the run ``test=axi,seed=9`` fails on the mended RTL at every level::

    fail run/test=axi,seed=9: BENCH FAIL: 3 errors in axi, after: ERROR at core edge 336: register 020 reads 0101ffff, expected 011fffff under mask ffffffff

Coverage and mutants need every run to pass, so they measure nothing, and gatesim fails the same run on both netlists. These items stand in ``tb/pending``, so each configuration ends SIGNOFF OPEN; the tiles' ``levels`` check is open because the partitions are. Every other check passes, ``lock`` and the B1 levels' ``frozen`` among them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold
     - Clock skew, port skew
     - Power on the workload
     - IR drop
   * - ``pec_cluster``
     - OPEN, 23 passed
     - +51.4 ps (+48.6)
     - +12.2 ps (+12.1)
     - 19.1, 12.3 ps (17.4, 9.7)
     - 18.32 mW (17.91)
     - 0.34% (0.30%)
   * - ``pec_router``
     - OPEN, 23 passed
     - +45.6 ps (+45.6)
     - +6.2 ps (+6.2)
     - 19.4, 10.6 ps
     - 19.96 mW
     - 0.24%
   * - ``pec_tile``
     - OPEN, 24 passed
     - +100.6 ps (+57.5)
     - +9.7 ps (+9.2)
     - 27.9, 19.6 ps (15.3, 8.4)
     - 95.40 mW (93.73)
     - 1.11% (1.09%)
   * - ``pec_cluster_b1``
     - OPEN, 25 passed, frozen with no except name unmatched
     - +50.0 ps (+47.7)
     - +12.2 ps (+12.1)
     - 19.1, 12.3 ps
     - 18.32 mW
     - 0.34%
   * - ``pec_tile_b1``
     - OPEN, 25 passed, frozen with no except name unmatched
     - +100.6 ps (+57.5)
     - +9.7 ps (+9.2)
     - 27.9, 19.5 ps
     - 95.40 mW
     - 1.11%
   * - ``pec_cluster_1200``
     - OPEN, 23 passed
     - +40.5 ps (+43.0)
     - +9.7 ps (+12.3)
     - 18.7, 9.6 ps (13.6, 7.6)
     - 20.95 mW (20.33)
     - 0.32% (0.35%)
   * - ``pec_router_1200``
     - OPEN, 23 passed
     - +28.1 ps (+28.1)
     - +13.3 ps (+13.3)
     - 11.7, 6.6 ps
     - 22.80 mW
     - 0.36%
   * - ``pec_tile_1200``
     - OPEN, 24 passed
     - +71.4 ps (+63.6)
     - +9.4 ps (+7.8)
     - 28.3, 17.8 ps (27.0, 15.0)
     - 109.16 mW (106.75)
     - 1.27% (1.24%)

Run 25's figures (release 1.3) are in brackets. Both routers rebuilt as release 1.3's, figure for figure. The port skew is sign-off's figure, which counts every register in the shift mode; in func the tile's ``core_clk`` port registers spread by 12.3 ps. Excerpts: ``runs/signoff/*_run28.txt``.

Own checks and the rest
-----------------------

``make check-own``: 5 of 5 at each partition and 9 of 9 at the tile, in the base and in the grade; ``make b1-check-own``: 9 of 9. ``make eq-final-all`` proved all eight final netlists equal to their RTL, ``make gds-compare`` passed at both B1 levels, and the three hand-offs were written (33 files each).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 28 (run 25)
     - Grade, run 28 (run 25)
   * - flat timing, func: setup at SS / hold at FF
     - +91.9 / +9.6 ps (+56.6 / +9.2)
     - +55.5 / +9.4 ps (+52.5 / +7.8)
   * - flat timing, shift: setup at SS
     - +4,069.8 ps (+4,133.9)
     - +4,315.8 ps (+4,512)
   * - mesh links, three abutted tiles: setup at SS / hold at FF
     - +319.6 / +117.3 ps (+328.8 / +114.6); two tiles 28 ps late +306.0 / +89.3 ps (+300.8 / +86.6)
     - +264.3 / +108.4 ps (+290.1 / +112.3); late +236.3 / +80.4 ps (+262.1 / +85.6)
   * - crosstalk bound, data nets, cluster: setup / hold
     - +44.42 / +10.80 ps (+32.88 / +9.77)
     - +39.56 / +9.90 ps (+34.76 / +12.09)
   * - the same, router
     - +7.93 / +6.81 ps (as run 25)
     - +2.18 / +10.01 ps (as run 25)
   * - the same, tile
     - +60.89 / +2.66 ps (+32.86 / +3.87)
     - +18.64 / +4.85 ps (+46.02 / +7.82)
   * - B1: bound at cluster and tile
     - +44.89 / +10.99, +60.90 / +2.70 ps (+32.88 / +10.06, +32.88 / +3.94)
     -
   * - static IR drop, totals VDD / VSS (``make ir-split``)
     - 1.357% / 1.435% (1.386% / 1.311%)
     - 1.632% / 1.577% (1.594% / 1.546%)
   * - SLVT share, cluster / router / top
     - 10.7% / 1.9% / 12.6% (11.6% / 1.9% / 12.5%)
     - 14.8% / 2.6% / 14.8% (13.8% / 2.6% / 12.6%)
   * - spares, cluster / top: share of cell area, furthest flop
     - 2.14% / 10.1 um, 3.69% / 20.8 um (2.33% / 8.4, 3.57% / 20.8)
     - 2.19% / 9.8 um, 3.51% / 24.1 um (2.30% / 8.5, 3.73% / 20.8)
   * - scan chains, cluster
     - 8 of 942 to 943 flops (882 to 883)
     - as the base
   * - placed cells, tile in all
     - 146,365 (136,817)
     - 147,520 (138,894)

Placed cells by class (``make cell-classes``), base, run 28 with run 25 in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - cluster
     - router
     - top
     - tile in all
   * - synthesized logic
     - 24,050 (22,801)
     - 14,357
     - 9,161 (9,276)
     - 119,718 (114,837)
   * - setup rebuffers
     - 805 (771)
     - 392
     - 1,345 (1,224)
     - 4,957 (4,700)
   * - hold buffers
     - 477 (400)
     - 821
     - 1,084 (710)
     - 3,813 (3,131)
   * - slew repeaters
     - 237 (158)
     - 767
     - 404 (436)
     - 2,119 (1,835)
   * - logic rebuilt by repair
     - 907 (146)
     - 309
     - 403 (212)
     - 4,340 (1,105)
   * - clock tree
     - 363 (300)
     - 365
     - 267 (331)
     - 2,084 (1,896)
   * - spares
     - 847 (858)
     - 627
     - 539 (517)
     - 4,554 (4,576)
   * - placed
     - 28,204 (25,941)
     - 19,171
     - 14,378 (13,882)
     - 146,365 (136,817)

Figures that got worse, and why:

* Cells and power. The 15-bit coordinates add 1,249 cells of synthesized logic to each cluster, and the layout of the fuller core (55.7% against 51.9%) adds 1,025 repair and tree cells, 761 of them logic rebuilt by repair (146 -> 907), whose cause was not traced further. The cluster's power rises by 0.41 mW, the tile's by 1.67 mW.
* Cluster IR drop, 0.30% -> 0.34% of its 0.4% share, worst at a clock leaf buffer: the same grid carries more cells in the same core. The grade cluster's fell (0.35% -> 0.32%), for a reason not traced.
* The top's clock skew, 15.3 -> 27.9 ps (grade 27.0 -> 28.3 ps), within the tree's aim of 30 ps and the 47.15 ps port limit. The top's tree was built again on the new placement, and the rise was not traced further. The top's hold buffers follow it: 1,084 against 710, of which 752 pad functional register paths and 229 scan hops (577 and 129), and 309 of the functional paths' 485 have the capture clock 30 ps or more after the launch clock (``make hold-paths``).
* The bound's hold at the base top, +3.87 -> +2.66 ps on data nets (B1 +2.70 ps), and the grade top's setup +46.02 -> +18.64 ps and hold +7.82 -> +4.85 ps. Both pass; the tops were laid out again and their worst coupled paths were not compared with run 25's.
* The grade cluster's setup (+43.0 -> +40.5 ps) and hold (+12.3 -> +9.7 ps), with 2.4% more cells at 56.5% of its rows.
* The mesh links of the grade lose 26 ps of setup (+290.1 -> +264.3 ps); the grade tile's port paths were not compared one by one.

Coverage and mutants, beside sign-off
-------------------------------------

``make bench-axi-case`` ran sign-off's bench, coverage and mutants on a copy of the sources whose ``axi`` case comes from the generator, without the open rows (PARTIAL runs, not sign-offs). All runs pass there, the second tile bench included.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines / branches
     - Mutants, all / control
   * - ``pec_cluster``
     - 100% / 99.55% (100% / 99.6%)
     - 26 of 30 / 18 of 20 (27 / 18)
   * - ``pec_router``
     - 99.51% / 99.43% (99.5% / 99.4%)
     - 26 of 30 / 19 of 20 (26 / 19)
   * - ``pec_tile``
     - 99.86% / 99.47% (99.9% / 99.5%)
     - 29 of 30 / 19 of 20 (29 / 18)

The cluster's new survivor (mutant 30) holds bit 14 of an activation coordinate at 0 in the PE's compare. An activation list of 128 words reaches coordinate 10,239, so that bit is never set by any input that the registers allow, and no test can catch it. Before the second tile bench, the tile's new survivor was the hold's input stuck at 0 (``u_regs.core_reset``). B1's and the grade's configurations read the patched RTL from the build folder, which the copy does not hold, so they were not measured this way.

Not run or not judged
---------------------

* No release: sign-off's release bars admit no open item, and the locked axi case keeps four checks open at every configuration.
* The record holds run 28's figures for all eight configurations; the two B1 rows were written again by the second B1 runs, with the same layouts.
* The cluster's start utilization (55.7%, grade 56.5%) misses the plan's 52%.
* DRC ran on the windows that sign-off samples, as before.
