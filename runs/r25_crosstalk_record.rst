Run 25: sign-off of the crosstalk closure, with the record
==========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in the working build of commit 0bebbbf, on the layouts of run 24, with sign-off's ``lock`` check comparing the locked files. Every stage was up to date, so it signed off the eight configurations one after the other with 8 cores each, wrote their figures into ``runs/signoff.csv``, and then ran the own checks of both revisions and the grade (the crosstalk bound among them), the equivalence proofs of every final netlist, the GDS comparison of both B1 levels and the three hand-offs. A landing-check trial from a clean clone of commit 2a8e9e1 (flow as 0bebbbf), with an empty home, overlapped its first hour, so sign-off's run times in the excerpts are longer than release 1.2's. It is a record run, not a release: no clean checkout rebuilt these layouts under ``--release``.

Sign-off
--------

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
     - SIGNOFF PASS
     - +48.6 ps (+34.4)
     - +12.1 ps (+7.4)
     - 17.4, 9.7 ps
     - 17.91 mW (17.67)
     - 0.30%
   * - ``pec_router``
     - SIGNOFF PASS
     - +45.6 ps (+16.8)
     - +6.2 ps (+9.5)
     - 19.4, 10.6 ps
     - 19.96 mW (19.89)
     - 0.24%
   * - ``pec_tile``
     - SIGNOFF PASS
     - +57.5 ps (+41.0)
     - +9.2 ps (+4.9)
     - 15.3, 8.4 ps
     - 93.73 mW (92.45)
     - 1.09%
   * - ``pec_cluster_b1``
     - SIGNOFF PASS, frozen with no except name unmatched
     - +47.7 ps (+34.4)
     - +12.1 ps (+7.5)
     - 17.4, 9.7 ps
     - 17.91 mW
     - 0.30%
   * - ``pec_tile_b1``
     - SIGNOFF PASS, frozen with no except name unmatched
     - +57.5 ps (+41.0)
     - +9.2 ps (+4.5)
     - 15.3, 8.4 ps
     - 93.73 mW
     - 1.09%
   * - ``pec_cluster_1200``
     - SIGNOFF PASS
     - +43.0 ps (+33.4)
     - +12.3 ps (+7.8)
     - 13.6, 7.6 ps
     - 20.33 mW (20.15)
     - 0.35%
   * - ``pec_router_1200``
     - SIGNOFF PASS
     - +28.1 ps (+32.7)
     - +13.3 ps (+4.1)
     - 11.7, 6.6 ps
     - 22.80 mW (22.44)
     - 0.36%
   * - ``pec_tile_1200``
     - SIGNOFF PASS
     - +63.6 ps (+39.8)
     - +7.8 ps (+8.9)
     - 27.0, 15.0 ps
     - 106.75 mW (105.33)
     - 1.24%

Release 1.2's figures (runs 16 and 21) are in brackets. The grade router's setup fell from +32.7 to +28.1 ps while it gained the bound; its hold repair now aims 14 ps past zero. Coverage and mutants are those of release 1.2, since neither the RTL nor the testbench changed. Excerpts: ``runs/signoff/*_run25.txt``.

Own checks and the rest
-----------------------

``make check-own``: 5 of 5 at each partition and 9 of 9 at the tile, in the base and in the grade; ``make b1-check-own``: 9 of 9. Each now includes the crosstalk bound, which passed at every level with the figures of run 24, so ``signoff/pending`` stays empty.

.. list-table::
   :header-rows: 1

   * - Check
     - Base (and B1)
     - Grade
   * - flat timing, func: setup at SS / hold at FF
     - +56.6 / +9.2 ps (+40.6 / +9.0)
     - +52.5 / +7.8 ps (+33.4 / +8.3)
   * - flat timing, shift
     - +4,133.9 / +9.2 ps, B1 +4,133.3 / +9.2 ps (+4,638 / +9.0)
     - +4,512.0 / +7.8 ps (+4,342 / +8.3)
   * - three abutted tiles over the 308 link nets: setup at SS / hold at FF
     - +328.8 / +114.6 ps (+346.0 / +107.4)
     - +290.1 / +112.3 ps (+261.0 / +104.0)
   * - the same, two tiles clocked 28 ps late
     - +300.8 / +86.6 ps (+322.8 / +91.4)
     - +262.1 / +85.6 ps (+233.0 / +76.0)
   * - IR split, VDD / VSS in all
     - 1.386% / 1.311% (1.33% / 1.33%)
     - 1.594% / 1.546%
   * - scan shift
     - 44 chains of the tile (B1: chain 41 at 549 flops)
     - 44 chains
   * - four-state reset
     - 16 control outputs known
     - 16 control outputs known

The base's link setup fell by 17.2 ps and its link hold with two tiles clocked late by 4.8 ps, while the grade's rose; neither change was traced to its paths. ``make eq-final-all`` proved all eight final netlists equal to their RTL (the top through its synthesized netlist), ``make gds-compare`` found no frozen layer and no placed instance different at either B1 level, and ``make handoff`` wrote the A0, B1 and grade hand-offs.

The top's clock
---------------

``make grade-timing GRADE=1200`` on the grade's sign-off runs (38 s) reads the mean clock arrival of each partition's port registers against the top's registers, flat:

.. list-table::
   :header-rows: 1

   * - Grade layouts
     - Clusters at SS
     - Router at SS
     - Clusters at FF
     - Router at FF
   * - run 21 (release 1.2)
     - +1.2 to +5.0 ps
     - +2.7, +9.9 ps
     - +2.5 to +6.5 ps
     - +4.4, +9.6 ps
   * - this run
     - +13.8 to +20.4 ps
     - +19.5, +19.9 ps
     - +14.0 to +22.7 ps
     - +17.9, +18.6 ps

The grade's partitions arrive about 15 ps later against the top's registers than in release 1.2, although the same stage after routing balances their branches; flat setup is +52.5 ps and flat hold +7.8 ps at FF (+33.4 and +8.3 in run 21). The flow's own reports of the grade tile point at a cause that no layout has yet confirmed by a change. Run 24's estimates raise every layer's capacitance by 40% at SS and lower it by 40% at FF, and the clock trunks to the partitions' pins are priced by those layers too. At the clock-tree stage (``clock_tree.blocks.rpt``) the estimates put the partitions 14.0 to 16.7 ps before the top's registers at SS and 9.3 to 17.9 ps after them at FF; the balance after global routing found them 24 to 36 ps early on the same estimates and added a buffer to each branch (``route_global.block_balance.rpt``); as routed, on the extracted wires, they came 19.0 to 31.9 ps late at SS, and the swaps of the last stage, which end with every branch buffer on SLVT, took them back only to +15.2 to +20.8 ps (``route_eco.block_balance.rpt``). The base's reports read alike (as routed +17.4 to +28.3 ps). Holding the clock nets at the nominal values in the estimates, as the bound holds them, is the mend that this calls for. The same reading cannot be taken on the base with ``make grade-timing``, which needs the grade's pin budgets; the flow's own report (``final.blocks.rpt``, flow extraction) puts the base's partitions +8.9 to +20.6 ps after the top's registers at SS and +8.2 to +19.5 ps at FF, against +10.8 to +24.7 and +7.6 to +12.8 ps in release 1.2.
