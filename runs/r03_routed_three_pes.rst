Run 3: every level routed at three PEs
======================================

Each level was taken from its netlist at P = 3 to GDS (``make layout``): floorplan, power grid, scan, placement, spares, clock tree, repair at the slow and fast corners, global and detailed routing, fill, and for the partitions their views. Sign-off's ``slack``, ``electrical`` and ``clocks`` checks were then run on each level's routed DEF (``signoff run --only slack,electrical`` and ``--only clocks``). No whole sign-off was run, so DRC, LVS, antennas, the grid, power, IR drop, equivalence and flat timing are still unchecked.

First pass and causes
---------------------

The tile's first placement at P = 3 missed by 79.6 ps (TNS -1,059 ps). The worst path ran from cluster 1's ``drain_data`` across about 200 um of the top's wire through the reduction's pair adder into its first register::

   u_cluster1/drain_data[48] (pec_cluster)          80.3
   rebuffer732/Y (BUFx6f_ASAP7_75t_SL)             113.2
   ... 24-bit carry chain (FAx1, MAJx2) ...        854.3
   rebuffer3674/Y (BUFx6f_ASAP7_75t_SL)            951.1
   u_reduce.pairs_q[74]$_DFF_P_/D                  959.7   slack -79.6

The drain is now registered at the top as it arrives and added a stage later, and ``drain_ready`` is raised from sampled valids, so no path crosses a partition edge through logic. The next paths (-51.4 ps) came from ``scan_en`` into the clusters, timed at the functional clock only because the flow's constraints leave the test controls free for hold repair. Their setup is dropped in the flow's constraints alone, with the reason written there, and sign-off times them in shift mode.

The router overflowed global routing on 5 edges around its crossbar and fabric pins. Routability-driven placement and lighter layer adjustments (M2 0.15, M3 to M6 0.1) left 2 edges over the adjusted capacity, all with free tracks, and detailed routing ends with no violation. A utilization of 0.45 also cleared it but breaks the 52% target.

Results
-------

Figures are the flow's own after routing, and sign-off's where named. The tile is timed through the partitions' views, not flat.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Sign-off setup / hold (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Cells / buffers / flops
   * - ``pec_cluster``
     - 85.8 x 135.0
     - +32.5 / +145.1
     - +45.5 / +15.6
     - +40.5 / +13.8
     - 0
     - 0
     - 5,041.5
     - 29,777 / 5,168 / 7,256
   * - ``pec_router``
     - 68.9 x 158.8
     - +36.5 / +134.1
     - +30.1 / +14.5
     - +48.2 / +12.9
     - 2 edges, within free tracks
     - 0
     - 3,903.7
     - 23,264 / 7,489 / 6,266
   * - ``pec_tile``
     - 267.0 x 284.6
     - +19.8 / +224.1
     - +41.7 / +17.3
     - +20.3 / +17.8
     - 0
     - 0
     - 2,527.2 (own)
     - 20,821 / 10,528 / 2,038

.. list-table:: Clocks (sign-off's ``clocks`` check)
   :header-rows: 1

   * - Level
     - Skew (ps)
     - Port skew (ps, limit 47.15)
     - Latency SS (ps)
     - Clock slew TT (ps, limit 60)
   * - ``pec_cluster``
     - 20.6
     - 12.6
     - 164
     - 35
   * - ``pec_router``
     - 25.3
     - 15.5
     - 205
     - 27
   * - ``pec_tile``
     - 60.9
     - 36.1
     - core 393, cfg 418
     - 29

Before and after at the tile's detailed placement:

.. list-table::
   :header-rows: 1

   * - Tile, detailed placement
     - Worst setup (ps)
     - TNS (ps)
   * - drain added before its first register
     - -79.6
     - -1,059.0
   * - drain registered first, test controls' setup dropped in the flow
     - +41.3
     - 0

Left open
---------

About half of the tile's cells are buffers: 4,359 slew repeaters on the long top wires, 2,992 hold buffers and 2,411 rebuffers. ``cfg_clk`` ends 26 ps after ``core_clk`` at the slow corner after routing. Cell counts include buffers and spares but not taps or fill: the tile places about 4 x 28,287 + 21,717 + 16,744 = 151,600 cells after routing, against the target of about 112,000; at detailed placement, before the tree and route repair, it placed about 132,700.
