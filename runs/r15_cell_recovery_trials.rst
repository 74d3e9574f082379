Run 15: where the layout's added cells came from, and trials on them
====================================================================

The base of release 1.0 (run 12) places 146,906 cells, of which the layout adds 26,564: setup rebuffers 9,448, hold buffers 8,536, slew repeaters 4,281, port buffers 2,853 and logic rebuilt by repair 1,446, besides 4,686 spares and 1,711 clock-tree cells. Each trial below started from one stage of the run-12 databases in a side folder, with a copy of the flow that had one change, and was judged at the clock tree or at global route on the flow's own reports, ``make cell-classes`` and ``make repeater-nets``. The changes that were kept were then laid out at every level from commit 0346d83, in the order of ``make signoff``, and checked with sign-off's ``timing`` group alone (``signoff run --only timing``, each in its own output folder).

Power before: sign-off's ``power`` on the workload in run 12 was 17.6 mW for the cluster (10.1 mW of it the SRAMs), 19.8 mW for the router (16.1 mW SRAMs) and 92.2 mW for the tile in all.

The top's slew repeaters
------------------------

At the top, repair after global routing inserted 4,574 buffers in 4,499 nets, on 4,934 nets that the place-and-route tool counted as running into or over blocks (its log lines are in ``tools/README.rst``). No slew, capacitance or fanout limit was broken: on the same global routes, ``report_check_types -max_slew -max_capacitance -max_fanout -violators`` listed nothing, and with the place-and-route tool's blanket noise cures switched off repair found nothing to do and added no buffer. The cures give sharper edges to every net into, over or along a hardened block, because the block's own wires are hidden from the tool, and at the top the partitions cover most of the core. The sampled nets ran a few microns from a scan flop's QN or a full adder's output to one or two loads, which is why the repeaters looked like slew fixes behind weak drivers. The repeaters then cost setup slack, which setup repair bought back with rebuffers (worst setup at global route -202.8 ps right after the cures, before repair). The top crosses the partitions on M7 alone, since their views block M1 to M6 over their whole area, and each partition buffers its ports at the pins, so the cures are left off at the top (``tools/hooks/pec_tile.tcl``). No crosstalk analysis covers these nets, neither the flow's nor sign-off's.

.. list-table::
   :header-rows: 1

   * - Trial at the top, at global route
     - Placed cells
     - Slew repeaters
     - Setup rebuffers
     - Setup slack at SS
   * - run 12 as built
     - 18,503
     - 4,237
     - 2,194
     - +41.5 ps
   * - noise cures off
     - 14,625
     - 29
     - 2,294
     - +28.5 ps
   * - and no buffers kept from placement
     - 13,529
     - 318
     - 579
     - +29.9 ps

The long nets: at the top ``scan_en`` carried 319 repair cells, and in the cluster repair had built it as a tree of 398 rebuffers over eleven levels with a median fanout of 17. It is now a designed tree for the shift clock of 100 MHz (``flow/fanout_tree.tcl``): the loads are split by place into groups of 32, each under a BUFx4 at its middle, level by level, which gives 63 to 65 buffers in two levels at the top, 233 in the cluster and 202 in the router. The fabric and mesh buses of about 100 um between the router and the tile's ports already ran mostly on M3 to M7 in the global routes (``fab_in_data``: 2,431 um on M3, 3,482 on M5, 2,126 on M7), and the estimates after global routing come from those routes; with the cures off, each bus bit carries one rebuffer or none.

Buffers kept from placement
---------------------------

Timing-driven global placement ran repair on its rough placement and kept the buffers: 1,532 setup rebuffers in the cluster, 1,339 in the router and 3,543 at the top came from it (``place_global.def``), the scan enable trees among them. With ``-keep_resize_below_overflow 0`` placement drops them and repair starts once the placement is legal.

.. list-table::
   :header-rows: 1

   * - Level, at global route
     - Placed before
     - Placed after
     - Setup slack at SS
     - Hold buffers
   * - ``pec_cluster``
     - 27,049
     - 26,897
     - +21.8 -> +22.4 ps
     - 1,313 -> 1,448
   * - ``pec_router``
     - 20,207
     - 19,864
     - +28.5 -> +20.0 ps
     - 2,048 -> 2,168

Rebuffers fell by two thirds at every level; in the partitions most of them came back as repair's own scan enable tree, rebuilt logic and hold buffers, so the partitions gained little in count.

Hold buffers
------------

Hold repair may now use the kit's delay cells (HB1xp67 to HB4xp67), which the thin-cell rule had barred: in the cluster, from the run-12 placement, hold buffers at global route 1,313 -> 1,175 (965 of them HB1xp67). In the cluster as laid out now, 1,238 of 1,619 hold buffers sit on nets into a scan input, and at the top 1,211 of 1,400 on nets into a D pin.

At the top the hold buffers had doubled (2,549) once the tree was built on the new placement. The reduction's pairs and capture gates clocked registers in the channels on both sides of the router and above and below it, and the tree builder had made no copy of them this time. Over the partitions only M7 is free, and it runs upright, so a clock wire from one channel to the other goes round the router; the tree builder prices it as straight. The pairs gate's output net came to 38 fF once routed and its registers 70 ps later than the rest::

   162.1 ^ u_reduce.u_pairs_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)       38.3 fF
   259.9 ^ clkbuf_2_1_0__02649_/Y (BUFx8_ASAP7_75t_L)                     97.8 ps

The clock-tree stage now gives each clock gate a copy for every region round the router but its largest (five gates, eight copies), and the partitions' balancing buffers take the size, of twelve, that leaves the smaller gap at SS and FF, sized again on the global routes.

.. list-table::
   :header-rows: 1

   * - Top, final
     - Before
     - After
   * - register spread at SS (global route, final)
     - 98.1, 66.5 ps
     - 20.6, 21.2 ps
   * - partitions from the top's registers at FF
     - -14.6 to -2.0 ps
     - +1.3 to +7.1 ps
   * - hold buffers
     - 2,549
     - 1,400
   * - placed cells
     - 14,618
     - 13,473

Tried and dropped: the place-and-route tool's own repair of a standing clock tree, on the global routes before hold repair, took the estimated skew from 141.7 to 115.8 ps and left 2,471 hold buffers.

Scan order and the partitions' tree
-----------------------------------

``make hold-paths`` times each hold buffer's tightest path in the flow's own mode and in sign-off's func and shift modes. On the run-12 layouts 781 of the cluster's 1,313 hold buffers and 713 of the router's 2,048 padded scan hops, whose capture clock came a median 19 ps after the launch clock, and 225 and 474 padded SRAM inputs behind a skew of about 33 ps. The flow's register spread counted the SRAMs' clock pins, which the clock-tree stage had taken off the tree and joined again one level above a leaf through their own buffer; they came 20 to 40 ps after every register. With the SRAMs left on the tree as sinks, and the chains stitched again in the tree's order before hold repair, the partitions' trial layouts had 357 and 1,680 hold buffers (23 and 13 on scan hops), and a register spread of 14.1 and 21.3 ps at SS; on the layouts of run 16, with the other changes, 312 and 667.

Tried and dropped on the way:

* The SRAMs on the tree with the chains still in location order raised the hold buffers on scan hops (1,043 in the cluster, 917 in the router).
* Joining each SRAM's clock pin straight to the nearest leaf net left the SRAMs late, with a spread of 39 to 52 ps.
* A first version of the restitching moved the load that leads from a chain's last flop to ``scan_out``, which in one chain was a synthesized inverter that also drove functional logic; sign-off's ``equiv`` found 172 registers that no longer matched. Each chain's last flop now stays in place.
* Without a rule for the hop out of a clock net, a 14 um hop on a flop's output took the flow's setup slack to +6.6 ps on ``drain_data`` (clock-to-output 85.8 -> 104.4 ps); the hop now leaves from a register with at least 100 ps of setup slack where one is near. Taking the register with the most slack instead added about 2.5 mm of scan wire.
* The tree builder's sink cluster size at 32 gave the router 971 hold buffers but a spread of 28.9 ps (the cluster 398 and 22.4 ps), and a largest cluster diameter of 50 um 1,221 hold buffers and 31.0 ps at global route; the buffer distance and the skipping of tree balance changed nothing, nor did M5's values for clock wires in the global-route estimate.

Setup rebuffers left in
-----------------------

No step removes rebuffers that the final timing shows were not needed: with placement's own buffers dropped, repair's rebuffers fell to 506, 291 and 738 a level, and the route_eco stage only changes thresholds.

B1 hooks
--------

With timing repair starting on the legal placement, repair rebuilt the requantizer's clip logic and the three clip nets that the B1 change reads were gone, so ``make b1`` stopped. The hook nets and gates of each level are now kept from repair (``eco_hooks``), and the ECO frees them before it rewires.

Sign-off's timing on the kept changes
-------------------------------------

::

   pec_cluster  setup_slack_ns=0.028599 hold_slack_ns=0.00815   (run 12: +32.4, +9.6 ps)
   pec_router   setup_slack_ns=0.041314 hold_slack_ns=0.006593  (run 12: +48.0, +2.3 ps)
   pec_tile     setup_slack_ns=0.038049 hold_slack_ns=0.008876  (run 12: +51.0, +8.9 ps)

These ran on the layouts before the B1 hooks were kept; the layouts of the release are in run 16.
