Run 11: closure trials on the base revision
===========================================

The base layouts were rebuilt on a fresh build folder from commit bf557f6 (the flow of runs 8 to 10 with the locked outline goal), and every level came out as in runs 8 and 9. Each trial below was a side build: a copy of the build folder and of the checkout with one change, laid out from the first stage that the change touched. Trials were judged on the flow's own reports, on ``make cell-classes``, ``make repeater-nets`` and ``scripts/clock_summary.py``, and where hold was the question on sign-off's ``slack`` check alone (``signoff run --only slack``), never on a whole sign-off run.

Before: the base layouts
------------------------

Placed cells by class (``make cell-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``pec_cluster``
     - ``pec_router``
     - ``pec_tile`` top
   * - synthesized logic
     - 22,237
     - 14,306
     - 9,172
   * - hold buffers
     - 3,865
     - 5,369
     - 2,800
   * - setup rebuffers
     - 1,529
     - 1,281
     - 2,438
   * - slew repeaters
     - 10
     - 8
     - 4,364
   * - spares
     - 880
     - 627
     - 616
   * - port buffers
     - 253
     - 1,317
     - 550
   * - logic rebuilt by repair
     - 891
     - 245
     - 332
   * - clock tree
     - 288
     - 347
     - 192
   * - ties
     - 0
     - 0
     - 40
   * - placed
     - 29,953
     - 23,500
     - 20,504

163,816 in the tile. Clock figures after routing (the flow's clock report, ``final.clock.rpt``):

::

   level        corner  mean insertion  register spread  worst setup (launch / capture clock)   worst hold (launch / capture clock)
   pec_cluster  SS      162.1 ps        54.6 ps          +19.5 ps (182.9 / 145.8 ps)
                FF       97.7 ps        34.9 ps                                                 +14.0 ps (88.6 / 132.5 ps)
   pec_router   SS      202.7 ps        38.1 ps          +21.3 ps (219.4 / 179.5 ps)
                FF      121.7 ps        23.4 ps                                                 +16.1 ps (113.9 / 128.0 ps)
   pec_tile     SS      360.2 ps        56.4 ps          +30.7 ps (378.7 / 326.3 ps)
                FF      220.4 ps        52.7 ps                                                 +15.5 ps (206.0 / 232.1 ps)
   partitions at the top, SS: -16.8 to +4.2 ps from the top's registers

Where the top's skew came from
------------------------------

Of the top's 1,701 ``core_clk`` registers, the latest (384 to 397 ps at SS) were 181 registers of the reduction placed above the router, beside the north clusters' drain pins, under one clock gate (``u_reduce.u_capture_gate``) that the placer had put in the west channel at mid-height. Its branch ran from the channel down to the gate and up to the strip above the router over nets of 284 and 137 um. At the clock tree these registers were at 361 to 373 ps, level with the rest; once routed they were 24 ps later, while the leaves near the root were 10 to 14 ps earlier than estimated. The reduction's two pair sums follow the cluster rows (clusters 0 and 1, clusters 2 and 3), so the placer splits it between the strip and the space below the router.

Trials
------

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Kept
   * - hold margin 5, 8 and 12 ps in the partitions (20 before)
     - cluster hold buffers 1,049 / 1,117 / 1,297; router 2,007 / 1,944 / 2,874. Sign-off hold at 8 and 12 ps: cluster +4.8 / +6.9 ps, router +6.9 / +10.6 ps. The flow's own hold at 8 ps read -2.8 ps in the cluster, on paths from ``test_mode``, which sign-off holds constant
     - 12 ps in the cluster, 8 ps in the router
   * - every top register fenced below the router
     - placement met timing (+19.5 ps), but global routing ended with a total overflow of 271,448 and -373 ps of setup, with the whole top crowded under the router among the ports
     - no
   * - copies of clock gates (the tree builder's option) at the top
     - 45 copies; the top's register spread after routing 26.1 ps at SS, 22.3 ps at FF (from 56.4 and 52.7); hold buffers 2,800 to 1,173
     - yes
   * - the same in the partitions
     - cluster spread 54.6 to 52.5 ps with 244 copies, router 38.1 to 50.3 ps with 277
     - no
   * - router south pins at one density each (fab_in 0.02-0.25, mesh_s 0.25-0.52, fab_out 0.52-0.75, staging 0.75-0.98)
     - global routing 17 edges over capacity at first, 14 after repair (6 and 9 before)
     - no
   * - router staging, global-buffer, clock and scan ports at 0.52-0.70 of the south edge, the fabric outputs east of them
     - 1 edge over at first, none after repair; the router's mean insertion 184.1 ps against 202.3 ps with the margin change alone
     - yes
   * - tile hold margin 8, 12 and 20 ps (on the new partitions)
     - sign-off hold +8.9 / +11.1 / +13.8 ps; hold buffers 1,213 / 1,203 / 1,436
     - 8 ps
   * - the tree's non-default rule on the upper half of the tile's levels only
     - the one gcell edge over capacity, at the router's clock pin, is gone; clock figures unchanged (spread 20.7 ps at SS)
     - yes
   * - cluster pins: pass descriptor 0.03-0.14, fill 0.16-0.53, clock and scan 0.55-0.63
     - the descriptor's repair buffers 1,022 to 569, but hold buffers on the drain wires 305 to 1,107 and the fill link's buffers 92 to 369; the top 19,678 against 19,412
     - no
   * - cluster pins: pass descriptor 0.03-0.12, fill 0.14-0.40, clock and scan where they were
     - the descriptor's wires span 183 um (253 before) and carry 534 repair buffers; the top 18,823 cells against 19,412, each cluster 27,049 against 27,331
     - yes
   * - the top's balancing buffer in front of each partition sized to the smallest gap
     - partitions -1.0 to +3.8 ps from the top's registers at SS once routed (+3.3 to +17.1 ps with one size)
     - yes

The kept changes are in the commits that follow bf557f6; run 12 lays out and signs off their sum.
