Run 21: the 1,200 MHz grade signed off
======================================

The grade was laid out again (commits 7658a89 to b9ca979) with what run 20 had found: the base's outlines kept, the partitions' pins budgeted by group from run 20's flat paths, ``cfg_clk``'s root delay set at FF and its root buffers' thresholds set again after routing, every leaf of the scan enable's tree kept at 31 loads, and 14 of the top's nets routed at twice the spacing where the crosstalk bound on the data nets had found them short. ``signoff run --record`` then passed all three grade configurations in the working build, one after the other with 8 cores each, and every own check of the grade passed.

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
   * - ``pec_cluster_1200``
     - SIGNOFF PASS
     - +33.4 ps
     - +7.8 ps
     - 17.8, 10.9 ps
     - 20.15 mW (base 17.67)
     - 0.31%
   * - ``pec_router_1200``
     - SIGNOFF PASS
     - +32.7 ps
     - +4.1 ps
     - 22.4, 12.3 ps
     - 22.44 mW (base 19.89)
     - 0.24%
   * - ``pec_tile_1200``
     - SIGNOFF PASS
     - +39.8 ps
     - +8.9 ps
     - 12.8, 7.9 ps
     - 105.33 mW in all, 2.31 mW the top's own (base 92.45 and 1.88)
     - 1.22%

The SRAMs' stated power is 3.4 and 2.3 mW at the grade, against 3.0 and 2.0 mW in the base, and most of the rise in power is theirs and the clock's 13%.

Own checks
----------

``make check-own LEVEL=... GRADE=1200``: 4 of 4 at each partition and 8 of 8 at the tile. Scan shift through all 44 chains; four-state reset (16 control outputs known from release); SLVT 11.5%, 2.5% and 12.2% of the placed cells; floorplan (channels 11.88 and 11.976 um, M7 bands 33.7% of the width, spares 2.31%, 2.33% and 3.77% of the cell area with every flop within 8.1, 8.8 and 22.4 um); IR split (cluster 0.31%, router 0.24%, top 1.22%); flat timing across the hierarchy in func (+33.4 ps setup at SS, +8.3 ps hold at FF) and shift (+4,342 ps, +8.3 ps); three abutted grade tiles at 833 ps, +261.0 ps setup at SS and +104.0 ps hold at FF over the 308 link nets (+233.0 and +76.0 ps with two tiles clocked 28 ps late). ``make eq-final LEVEL=... GRADE=1200`` proved all three final netlists equal to the B1 RTL.

The top's clock
---------------

``make grade-timing`` reports, flat, the mean clock arrival of the registers that capture each partition's inputs and launch its outputs, against the top's own registers' mean:

.. list-table::
   :header-rows: 1

   * - Layouts
     - Clusters at SS
     - Router at SS
     - Clusters at FF
     - Router at FF
   * - run 16, B1 (before)
     - +17.0 to +22.3 ps
     - +19.4, +20.4 ps
     - +12.1 to +15.7 ps
     - +9.8, +10.5 ps
   * - this run
     - +1.2 to +5.0 ps
     - +2.7, +9.9 ps
     - +2.5 to +6.5 ps
     - +4.4, +9.6 ps

The router's branch already runs on SLVT buffers after the last stage, so it stays the latest. ``cfg_clk``'s registers came to -1.5 ps of ``core_clk``'s at SS and +3.1 ps at FF (flow extraction), where run 16 had +28.5 ps at SS. The top's hold buffers fell from 1,161 in run 20 to 565 (base 640), 511 of them on functional paths (base 618), and those on the register bank's paths into the sequencer from 445 to 85.

Crosstalk
---------

``make crosstalk GRADE=1200`` on this run's layouts, with the 14 spaced nets:

.. list-table::
   :header-rows: 1

   * - Level
     - Data nets at the bound (judged): setup / hold
     - Every net at the bound: setup / hold
     - Verdict
   * - ``pec_tile``
     - +13.98 / +0.98 ps
     - +12.20 / +0.23 ps
     - PASS
   * - ``pec_cluster``
     - -2.19 / +0.60 ps, 9 nets
     - +3.70 / +1.04 ps
     - FAIL
   * - ``pec_router``
     - -168.46 / -9.79 ps, 1,072 nets
     - -168.45 / -10.53 ps
     - FAIL

The spaced nets were gathered over two layouts. On the first, 9 data nets broke the bound, all on hold from the AXI4-Lite write data and address into the register bank (-3.28 ps). With those spaced, 5 others broke it, one of them on setup (``mesh_e_out_data[21]``, -8.27 ps), and with all 14 none did. The partitions' own wires were not mended: they were laid out with the place-and-route tool's noise cures on, and the router's 1,072 nets lie mostly on the mesh switch's paths (run 19).

Left open
---------

The partitions' crosstalk bound, above. The flat hold at FF is +8.3 ps against the base's +9.0 ps. No figure of this run comes from a clean checkout; the release run does that.
