Run 12: the closed base revision, laid out and signed off
=========================================================

Every level was laid out with ``make synth`` and ``make layout`` from commit 0ab59b8, which holds the changes that run 11 kept, and each went through a whole sign-off run with ``--record``, one at a time: ``pec_router`` (its layout unchanged since commit 80889c6), then ``pec_cluster``, then ``pec_tile``. The later changes to the clock-tree script left the partitions' DEF and GDS byte for byte as they were (their hashes were compared before and after the rebuild). Commit c37d375, which changed only comments in the partitions' settings, rebuilds every level to the same DEF, GDS, netlist, parasitics, views and LEF, by the same comparison. ``make check-own`` then ran at every level on the same layouts.

::

   SIGNOFF PASS pec_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pec_router: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-own pec_cluster: 4 passed, 0 failed (scan-shift, check-cells, cell-classes, check-floorplan)
   check-own pec_router: 4 passed, 0 failed
   check-own pec_tile: 8 passed, 0 failed (four-state, scan-shift, check-cells, cell-classes,
                        check-floorplan, ir-split, flat-timing, mesh-timing)

``record`` wrote the new figures to ``runs/signoff.csv`` and compared nothing, as with every ``--record`` run. The tile's ``goals`` check held the outline at 76,099 um². The excerpts are in ``runs/signoff/pec_*_run12.txt``.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pec_cluster``
     - ``pec_router``
     - ``pec_tile``
   * - setup slack at SS
     - +32.4 ps
     - +48.0 ps
     - +51.0 ps
   * - hold slack at FF
     - +9.6 ps
     - +2.3 ps (an input port's budget path)
     - +8.9 ps
   * - clock skew, port skew
     - 21.7, 12.0 ps
     - 25.9, 17.3 ps
     - 18.5, 13.9 ps (55.8 and 37.9 ps in run 9)
   * - placed cells
     - 27,049 (29,953)
     - 20,207 (23,500)
     - 18,503 (20,504)
   * - cell area
     - 4,808.8 um²
     - 3,637.6 um²
     - 2,329.2 um²
   * - power on the workload
     - 17.6 mW
     - 19.8 mW
     - 92.2 mW in all
   * - IR drop
     - 0.37%
     - 0.28%
     - 1.07%

Own checks: flat timing across the three levels, func setup +31.7 ps at SS and hold +8.4 ps at FF (shift +3,555 and +8.4 ps); three abutted tiles over the mesh links +251.8 ps setup at SS and +112.3 ps hold at FF, and +223.8 and +90.3 ps with two tiles clocked 28 ps late; IR split totals 1.438% (VDD) and 1.370% (VSS); SLVT 9.1%, 1.5% and 9.0%; spares 2.32% (7.8 um), 2.32% (10.6 um) and 4.14% (18.0 um).

Clock figures after
-------------------

From the flow's clock report at the final stage (``scripts/clock_summary.py``), to set beside the base layouts in run 11:

::

   level        corner  mean insertion  register spread  worst setup (launch / capture clock)   worst hold (launch / capture clock)
   pec_cluster  SS      165.3 ps        52.5 ps          +26.0 ps (176.2 / 146.3 ps)
                FF       97.8 ps        33.6 ps                                                 +9.9 ps (87.4 / 108.6 ps)
   pec_router   SS      184.1 ps        36.0 ps          +41.1 ps (203.4 / 168.6 ps)
                FF      107.1 ps        23.8 ps                                                 +3.9 ps (98.6 / 117.0 ps)
   pec_tile     SS      357.3 ps        18.1 ps          +45.7 ps (384.1 / 330.9 ps)
                FF      219.4 ps        13.8 ps                                                 +8.9 ps (203.8 / 233.9 ps)
   pec_tile cfg_clk SS  362.2 ps         1.8 ps;  FF 211.0 ps, 2.2 ps
   partitions at the top, SS: -1.0 to +3.8 ps from the top's registers (clusters 161.9 ps inside, router 163.7 ps)
   partitions at the top, FF: +1.0 to +5.4 ps

The router's worst hold in the flow's report (+3.9 ps) is the input path that sign-off also reads as its worst (+2.3 ps); in the tile that input is driven by the top's own registers over about 60 um, and flat timing finds nothing under +8.4 ps.

Placed cells by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``pec_cluster``
     - ``pec_router``
     - ``pec_tile`` top
     - tile in all
   * - synthesized logic
     - 22,628
     - 14,184
     - 9,210
     - 113,906
   * - setup rebuffers
     - 1,497
     - 1,266
     - 2,194
     - 9,448
   * - hold buffers
     - 1,313
     - 2,048
     - 1,236
     - 8,536
   * - spares
     - 858
     - 627
     - 627
     - 4,686
   * - slew repeaters
     - 6
     - 16
     - 4,241
     - 4,281
   * - port buffers
     - 253
     - 1,317
     - 524
     - 2,853
   * - clock tree
     - 279
     - 361
     - 234
     - 1,711
   * - logic rebuilt by repair
     - 215
     - 388
     - 198
     - 1,446
   * - ties
     - 0
     - 0
     - 39
     - 39
   * - placed
     - 27,049
     - 20,207
     - 18,503
     - 146,906

795 of the cluster's 1,313 hold buffers and 851 of the router's 2,048 sit on nets whose sinks include a scan input; at the 20 ps margin of run 10 such nets carried 3,317 of 3,865 and 3,662 of 5,369. The router's 1,317 port buffers are one for each switching port, which sign-off's ``electrical`` check asks for. ``make repeater-nets`` gives the nets. In the cluster and the router almost every repair buffer sits on a net inside the partition (median span 3.9 and 4.8 um); the cluster's other 146 are hold buffers behind its ``pass_desc`` and ``fill_flit`` ports. At the top the largest groups are nets within the top (4,108 cells on 2,741 nets, median span 5.2 um), the pass descriptor to the four clusters (534 cells on 60 nets of 183 um, against 1,022 on 64 nets of 253 um before), the drain data from the clusters (517 cells on 286 nets of 36 um), ``scan_en`` (319 cells on one net of 359 um), and the fabric and mesh wires of about 100 um between the router's south edge and the tile's ports (about 150 to 310 cells for each bus).
