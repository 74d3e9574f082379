Run 7: the tile's first whole sign-off
======================================

The cluster was signed off again first, since the change of run 6 that fills the rows under the pin-face keep-outs also changed its GDS. ``signoff run --record signoff/pec_cluster.toml`` passed with the same figures as run 4 (setup +27.1 ps, hold +16.6 ps, IR 0.33%), so its row in ``runs/signoff.csv`` did not change.

Before the whole run of the tile, three faults of the tile's layout and configuration were found and mended:

* The new channel check of ``make check-floorplan`` found both side channels beside the router at 12.168 um against the 12 um limit. The tile's core width had been rounded up to the row grid and the router centred in it. The router and the east clusters are now placed from the west, each edge snapped down onto the vertical tracks, which gives 11.88 um channels and a die of 267.408 x 284.58 um.
* Sign-off fed the tile's grid over all its M9 straps. It now takes the bump array of the plan, re-derived for this outline (5 x 6 bumps a rail at 53.48 x 47.43 um), each bump fed at three points along the M9 strap under its pad.
* A partial run found 397 crossings between ``core_clk`` and ``cfg_clk``, which are synchronous by design, and the constant AXI responses and unread address bits that the interface specifies. The two clocks are declared related, and the ports are allowed with their reasons.

The whole run (``--record``) passed 28 checks, the partitions' ``levels`` check among them, and failed IR drop:

::

   FAIL  ir           0 of 2 items passed, 667 s
           fail drop/VDD: 3.0177 % (at most 1.6), 21.1 mV at u_cluster3 (223.092, 69.867)
           fail drop/VSS: 2.8561 % (at most 1.6), 20 mV at u_cluster3 (223.092, 70.251)
   SIGNOFF FAIL pec_tile (not signed off): 28 passed; failed: ir

Diagnosis. Every partition's worst point lay at the middle of the partition. The segment currents of ``ir/VDD.current.csv`` showed each M6 supply pin of ``u_cluster3`` carrying about 0.7 mA from the M7 straps at x = 209.6 and 239.6 um to its middle at x = 223.1 um, so the drop analysis draws a partition's current at the middle of each of its pins. Over 13.5 um of a 0.288 um M6 pin that is about 12 mV. The top's own cells in the channels beside the clusters read 6 to 8 mV, which is the drop of the M8 and M9 mesh itself.

Fix. A 1.088 um M7 pair now crosses the middle of every partition (x = 44.24, 133.67 and 223.09 um, all between the reserved bands), and M8 and M9 run at 10 and 13.37 um pitch instead of 20 and 26.74. The same layout, built in a side folder and judged by sign-off's ``ir`` check alone with the partitions' measured power, gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 7
     - 3.02% (21.1 mV)
     - 2.86% (20.0 mV)
   * - M7 pairs over the middles, 0.544 um
     - 1.87% (13.1 mV)
     - 1.94% (13.6 mV)
   * - M7 pairs of 1.088 um, M8 and M9 at half the pitch
     - 1.05% (7.35 mV)
     - 1.03% (7.22 mV)

Other figures of run 7: setup +45.9 ps and hold +14.8 ps (timed through the partitions' views), clock skew 32.8 ps, port skew 23.2 ps, 92.7 mW on the workload (90.9 mW of it in the partitions), lines 99.9% and branches 99.5%, mutants 29 of 30 and 18 of 20 in control logic, DRC clean on 157 of 783 windows. The full output is in ``runs/signoff/pec_tile_run7.txt``. The run's figures went into ``runs/signoff.csv`` and were replaced by those of the later runs.
