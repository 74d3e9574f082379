Run 31: the route ECO judged at the bound's own reading, and every level signed off again
=========================================================================================

Run 30 left the grade tile 0.63 ps short of the project's crosstalk bound on 4 data nets. This run traced the miss, mended its cause in the flow (commit 51c9a7a), laid out the base, B1 and the grade again in one working build from an empty build folder, and signed off all eight configurations with the record.

The miss
--------

``make crosstalk LEVEL=pec_tile GRADE=1200`` on a layout of run 30's commit gave run 30's figures again (data nets at the bound, setup at SS: -0.63 ps). Its one failing end is the output port ``mesh_s_out_data[53]``, reached from the router's pin of the same name through two ``INVx1_ASAP7_75t_SL`` repair inverters and the port's ``BUFx2_ASAP7_75t_L``, about 94 um down the centre column on M5 beside the rest of the south mesh bus. The four failing nets are that path's; their coupling is 58% to 67% of their capacitance, against 36% for the level.

.. list-table::
   :header-rows: 1

   * - Reading of the path, ps at SS
     - Start point arrival
     - Data path
     - Required
     - Slack
   * - nominal
     - 525.60
     - 142.40
     - 735.07
     - +67.07
   * - every net at the bound
     - 546.67
     - 196.96
     - 752.99
     - +9.36
   * - data nets at the bound, clock nets at 1 (the verdict)
     - 538.74
     - 196.96
     - 735.07
     - -0.63

The route ECO, which swaps thresholds after routing on every path under 5 ps, read every net at the bound, the clock nets too. That reading moves the capture clock later with the data and gave the path +9.36 ps, above the margin, so no swap was tried on it; the verdict reads the clock nets at their nominal coupling. Commit 51c9a7a reads the clock nets' sections of the SPEF again at factor 1 over the bound at each corner, as ``make crosstalk`` does, and stops if the SPEF does not hold every clock net. On run 30's routed grade tile (a side build of run 30's commit, with only this stage and the final stage run again), the ECO read -0.03 ps at the verdict's reading, swapped the port buffer ``output10131`` from LVT to SLVT, and the bound read +10.08 ps (nominal +37.20). In this run the grade tile was placed again round the grade router's new views; its worst path reads +10.29 ps at the verdict's reading before any swap, so its ECO keeps no data swap (only the clock branches' thresholds change), and the bound reads +11.92 ps.

What changed
------------

Every level was laid out again from an empty build folder at commit 51c9a7a. Both clusters' layouts (base and grade) are the same, byte for byte, as a layout of run 30's commit. The routers take other swaps: the base router drops one of run 30's (input buffer ``input7570``, RVT to LVT) and the grade router takes 66 (61 in run 30). Each tile was placed again round its router's new views, and the B1 tile's frozen exceptions were written again (17 nets). The spare procedures' merge (commit a8f0c17) leaves every final file of the base, B1 and grade as it was (a side build of all levels, 58 files compared).

Sign-off
--------

``signoff run -j 8`` in full at all eight configurations, one at a time, in the working build: ``--record`` at the five whose layouts changed (``pec_router``, ``pec_tile``, ``pec_tile_b1``, ``pec_router_1200``, ``pec_tile_1200``), and without it at the three clusters, whose ``record`` check then compared run 30's figures. Every configuration gave SIGNOFF PASS. Setup at SS and hold in ps, run 30 in brackets:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - Skew, port skew
     - Power
     - IR drop
     - Coverage, mutants
   * - ``pec_cluster``
     - +32.5 ps (as run 30)
     - +12.2 ps
     - 18.7, 10.2 ps
     - 18.15 mW
     - 0.33%
     - 100% / 99.55%, 26 / 18
   * - ``pec_router``
     - +45.6 ps (as run 30)
     - +6.2 ps
     - 19.4, 10.6 ps
     - 19.96 mW
     - 0.24%
     - 99.51% / 99.43%, 26 / 19
   * - ``pec_tile``
     - +86.9 ps (+86.4)
     - +8.7 ps (+7.5)
     - 23.9, 9.8 ps (23.6, 15.3)
     - 94.72 mW (94.91)
     - 1.10%
     - 99.86% / 99.47%, 29 / 19
   * - ``pec_cluster_b1``
     - +34.0 ps (as run 30)
     - +12.2 ps
     - 18.7, 10.2 ps
     - 18.14 mW
     - 0.33%
     - 100% / 99.55%, 27 / 18
   * - ``pec_tile_b1``
     - +86.9 ps (+86.4)
     - +8.7 ps (+7.5)
     - 23.9, 9.8 ps
     - 94.71 mW (94.90)
     - 1.10%
     - 99.79% / 99.29%, 29 / 18
   * - ``pec_cluster_1200``
     - +34.5 ps (as run 30)
     - +12.5 ps
     - 19.3, 9.9 ps
     - 20.81 mW
     - 0.29%
     - 100% / 99.55%, 27 / 18
   * - ``pec_router_1200``
     - +28.1 ps (as run 30)
     - +13.3 ps
     - 11.7, 6.6 ps
     - 22.80 mW
     - 0.36%
     - 99.27% / 98.86%, 26 / 19
   * - ``pec_tile_1200``
     - +48.9 ps (+58.3)
     - +8.6 ps (+8.7)
     - 22.1, 15.9 ps (16.3, 8.4)
     - 108.66 mW (108.75)
     - 1.27%
     - 99.79% / 99.29%, 29 / 18

Both routers' recorded figures came out as run 30's (the grade router's power 22.8026 -> 22.8027 mW), since a threshold swap more or less on a few paths moves none of them by a recorded digit; the clusters' ``record`` check passed (16 of 16 items at each). Mutants are caught of 30, and of 20 in control logic.

Own checks: ``make check-own`` at every level of the base and the grade and ``make b1-check-own`` pass, ``make eq-final-all`` proved all eight final netlists equal to their RTL, ``make gds-compare`` passed at both B1 levels (no frozen layer and no placed instance differs), ``make b1-frozen-nets-check`` passed, and ``make handoff`` wrote the A0, B1 and grade hand-offs (33 files each) from these layouts.

Before and after by level
-------------------------

Sign-off's ``slack`` for setup and hold; the bound and flat timing from ``make check-own``; cells from ``make cell-classes``; power on the workload at TT and IR drop from sign-off and ``make ir-split``. Run 30 in brackets, from its record and from a side build of run 30's commit for the cells by class, which gave run 30's placed counts again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base tile (and B1)
     - Grade tile
   * - setup / hold, the level
     - +86.9 / +8.7 ps (+86.4 / +7.5)
     - +48.9 / +8.6 ps (+58.3 / +8.7)
   * - flat, func: setup at SS / hold at FF
     - +80.3 / +8.7 ps (+80.3 / +7.6); shift setup +3,965.0 ps
     - +40.0 / +8.6 ps (+49.0 / +8.7)
   * - mesh links: setup / hold; two tiles 28 ps late
     - +340.2 / +110.6; +312.2 / +85.5 ps (+357.2 / +115.1; +329.2 / +92.0)
     - +237.8 / +118.4; +209.8 / +90.4 ps (+243.8 / +112.3; +215.8 / +84.3)
   * - bound, data nets: setup / hold
     - +47.26 / +5.42 ps (+71.20 / +4.05); B1 +46.41 / +5.18 (+71.22 / +4.06)
     - +11.92 / +8.47 ps (-0.63 / +8.61)
   * - top's cells placed
     - 14,458 (14,013)
     - 13,966 (14,239)
   * - of them hold buffers
     - 1,166 (799)
     - 593 (672)
   * - setup rebuffers
     - 1,444 (1,347)
     - 1,203 (1,517)
   * - clock tree
     - 284 (280)
     - 348 (298)
   * - synthesized logic, logic rebuilt by repair
     - 9,112, 355 (9,122, 376)
     - 9,472, 194 (9,476, 186)
   * - tile placed cells
     - 139,273 (138,828)
     - 143,541 (143,814)
   * - top's mean clock insertion at SS (final)
     - 404.5 ps (336.5)
     - 301.5 ps (340.4)
   * - power on the workload
     - 94.72 mW (94.91)
     - 108.66 mW (108.75)
   * - IR drop: top; totals VDD / VSS
     - 1.10%; 1.361% / 1.409% (1.10%; 1.362% / 1.409%)
     - 1.27%; 1.624% / 1.568%
   * - global routing at the start of detailed routing
     - 1 track over on 1 edge, 1 edge short of its tracks (1 edge, none short)
     - 6 tracks over on 6 edges, 5 short of their tracks (1 track, 1 edge short)

The routers: the base router's bound +7.93 -> +5.29 ps (nominal +45.19 as before), the grade router's +2.18 -> +5.16 ps; their cells by class are unchanged (threshold swaps only). The clusters are unchanged.

Figures that got worse, and why
-------------------------------

* The base top's clock tree came out 14 levels deep where run 30's had 13, with 68 ps more mean insertion at SS after routing (404.5 against 336.5 ps), and hold repair at the top added 367 buffers more (1,166). The top is placed and its tree built again round the base router's views, which differ from run 30's by one threshold swap on an input buffer; a side build of run 30's commit gives run 30's tree, so the tree builder's result moves that far on so small a change. The flow's and sign-off's setup and hold at the top did not get worse, and the top's power fell 0.19 mW. Not mended.
* Base mesh links, setup -17.0 and hold -4.5 ps: each tile's own tree is longer, and the 5% derate acts on the launch and capture trees of two different tiles, which share no clock path (about 7 ps of the setup loss on 68 ps of insertion at each end); the rest was not traced.
* The base tile's bound fell from +71.20 to +47.26 ps with the top placed again; it holds the limit with margin.
* The base router's bound fell from +7.93 to +5.29 ps: its route ECO no longer takes the input buffer swap that every net at the bound had asked for, and the verdict's reading of its worst path is above the 5 ps margin.
* Grade tile setup, +58.3 -> +48.9 ps (flat +49.0 -> +40.0 ps). The worst path is the requantizer's first multiply (``gen_lane[2].u_requant.scale_q[3]`` to ``part_low_q[31]``), which the top's new placement made slower; not traced further. The grade tile's skew rose from 16.3 to 22.1 ps and its port skew from 8.4 to 15.9 ps, within the 30 ps aim and 5% of the period.
* The grade tile started detailed routing with 6 tracks over on 6 gcell edges, 5 of them short of their tracks, against 1 in run 30; detailed routing left no violation and sign-off's drc on its sampled windows passes. Where the edges lie was not read.
* The grade tile's furthest flop now stands 24.4 um from a spare group (limit 25 um).

Not run or not judged
---------------------

* No release in this run; the release of these layouts followed as run 32 (release 1.4). Sign-off refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"), so the record came first, in this working build.
* The bound's other readings were printed and not judged, as before: with every net at the bound, clock nets too, the base tile reads -3.57 ps of hold (B1 -3.71 ps), and the reading with the launch clock's nets late and the capture clock's early was not read.
* The survivors of every level got no new test.

Read later from this run's build
--------------------------------

Read from the files of this run's working build after the run, with nothing run again.

* Partitions' ``core_clk`` arrival against the mean of the top's registers, from the flow's final report (``final.blocks.rpt``, on the flow's extraction). Base: +7.7 (``u_cluster0``) to +17.2 ps (``u_cluster1``, ``u_router``) at SS, +6.2 (``u_cluster2``) to +16.4 ps (``u_router``) at FF. Grade: -4.8 (``u_cluster0``) to +15.7 ps (``u_router``) at SS, +8.5 (``u_cluster0``) to +16.1 ps (``u_router``) at FF.
* Sign-off's ``utilisation_pct`` of the final layouts (``placement`` check, base): ``pec_cluster`` 78.0%, ``pec_router`` 66.9%, ``pec_tile`` 79.6%. It counts the final layout's cells, taps and macros, and so is not the start measure of ``make check-floorplan``.
