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

Figures are the flow's own after routing, from the rebuild at commit f2db7a6 (``make synth`` and ``make layout`` for each level), and sign-off's where named. The tile is timed through the partitions' views, not flat. An earlier pass of the same flow, before the test controls' exception moved from a flow file into each level's flow constraints (which synthesis also reads), ended at +32.5, +36.5 and +19.8 ps setup.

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
     - 86.2 x 135.0
     - +19.6 / +140.3
     - +45.3 / +14.0
     - +27.1 / +16.6
     - 0
     - 0
     - 5,043.5
     - 29,953 / 4,941 / 7,261
   * - ``pec_router``
     - 68.9 x 158.8
     - +15.2 / +135.5
     - +44.3 / +17.5
     - +17.7 / +17.2
     - 3 edges, within free tracks
     - 0
     - 3,879.8
     - 23,289 / 7,182 / 6,266
   * - ``pec_tile``
     - 267.8 x 284.6
     - +31.0 / +231.7
     - +43.4 / +15.5
     - +38.7 / +18.0
     - 0
     - 0
     - 2,447.0 (own)
     - 19,997 / 9,938 / 2,050

.. list-table:: Clocks (sign-off's ``clocks`` check, same rebuild)
   :header-rows: 1

   * - Level
     - Skew (ps)
     - Port skew (ps, limit 47.15)
     - Latency SS (ps)
     - Clock slew TT (ps, limit 60)
   * - ``pec_cluster``
     - 16.3
     - 9.6
     - 161
     - 31.0
   * - ``pec_router``
     - 28.0
     - 16.8
     - 208
     - 26.6
   * - ``pec_tile``
     - 54.5
     - 39.5
     - 355
     - 31.1

Sign-off's worst paths: in the cluster ``pass_valid`` to the pass queue's ready register (setup) and a scan hop between PE activation windows (hold, fast corner); in the router ``gbf_valid`` to the fill request register and a scan hop into the fabric queue; at the tile the requantizer's first multiply stage and a scan hop in the encoder.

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
     - +62.2
     - 0

Left open
---------

About half of the tile's cells are buffers (9,938 of 19,997): in the earlier pass 4,359 were slew repeaters on the long top wires, 2,992 hold buffers and 2,411 rebuffers. ``cfg_clk`` ends 26 ps after ``core_clk`` at the slow corner after routing. Cell counts include buffers and spares but not taps or fill: the tile places 4 x 28,463 + 21,742 + 15,919 = 151,513 cells after routing, against the target of about 112,000, and 4 x 25,683 + 17,845 + 13,957 = 134,534 at detailed placement, before the tree and the repairs after it.
