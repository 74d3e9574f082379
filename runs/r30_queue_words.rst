Run 30: queue words with one coordinate, the cluster back at 51% of its rows
=============================================================================

The 15-bit list coordinates had left the cluster's RTL-freeze core at 55.3% of its rows less keep-outs (the floorplan check's measure), against the requirements' 52%. Commit e0b4d10 carries each decoded word as the coordinate of its first kept entry and four 6-bit deltas, so a queue word falls from 119 to 83 bits (weights 122 to 86). Synthesis of the cluster: 7,542 -> 6,702 registers, 24,765 -> 23,314 cells. The floorplan check now measures the start on the floorplan (commit 69ad249): cluster 51.0%, router 52.2%, grade cluster 52.1%, grade router 52.1%.

The base, B1 and the grade were laid out again in one working build. Two faults showed on the way. Legalization carried one top register 31.0 um from its spare group; ``place_detail`` now adds a group beside such a flop (commit e873dd9). The scan-shift check gave up on four inverter pairs that repair put on three of the top's scan inputs; it now follows 32 cells (commit 2bd3bfc). The B1 frozen exceptions were written again (27 and 21 nets).

Sign-off
--------

``signoff run --record`` in full at all eight configurations, one at a time, in the working build (``pec_cluster`` and ``pec_router`` at commit bcdf8ca inside ``make signoff``, the other six by hand at commit 33ca2ec after the two faults above were mended; the partitions' layouts are the same at both). Every configuration gave SIGNOFF PASS, ``lock``, ``record`` (written) and the B1 levels' ``frozen`` among the checks.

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
     - +32.5 ps (+51.4)
     - +12.2 ps (+12.2)
     - 18.7, 10.2 ps
     - 18.15 mW (18.32)
     - 0.33% (0.34%)
     - 100% / 99.55%, 26 / 18
   * - ``pec_router``
     - +45.6 ps (as run 28)
     - +6.2 ps
     - 19.4, 10.6 ps
     - 19.96 mW
     - 0.24%
     - 99.51% / 99.43%, 26 / 19
   * - ``pec_tile``
     - +86.4 ps (+100.6)
     - +7.5 ps (+9.7)
     - 23.6, 15.3 ps (27.9, 19.6)
     - 94.91 mW (95.40)
     - 1.10% (1.11%)
     - 99.86% / 99.47%, 29 / 19
   * - ``pec_cluster_b1``
     - +34.0 ps (+50.0)
     - +12.2 ps
     - 18.7, 10.2 ps
     - 18.14 mW
     - 0.33%
     - 100% / 99.55%, 27 / 18
   * - ``pec_tile_b1``
     - +86.4 ps (+100.6)
     - +7.5 ps (+9.7)
     - 23.6, 15.3 ps
     - 94.90 mW
     - 1.10%
     - 99.79% / 99.29%, 29 / 18
   * - ``pec_cluster_1200``
     - +34.5 ps (+40.5)
     - +12.5 ps (+9.7)
     - 19.3, 9.9 ps
     - 20.81 mW (20.95)
     - 0.29% (0.32%)
     - 100% / 99.55%, 27 / 18
   * - ``pec_router_1200``
     - +28.1 ps (as run 28)
     - +13.3 ps
     - 11.7, 6.6 ps
     - 22.80 mW
     - 0.36%
     - 99.27% / 98.86%, 26 / 19
   * - ``pec_tile_1200``
     - +58.3 ps (+71.4)
     - +8.7 ps (+9.4)
     - 16.3, 8.4 ps (28.3, 17.8)
     - 108.75 mW (109.16)
     - 1.27%
     - 99.79% / 99.29%, 29 / 18

Run 28's figures in brackets (its sign-off was open on the locked axi case, now corrected). Mutants are caught of 30, and of 20 in control logic.

Own checks
----------

``make check-own`` at the base's three levels and the grade's partitions, and ``make b1-check-own`` (9 of 9), pass. ``make eq-final-all`` proved all eight final netlists equal to their RTL and ``make gds-compare`` passed at both B1 levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 30 (run 28)
   * - flat timing, func: setup at SS / hold at FF
     - +80.3 / +7.6 ps (+91.9 / +9.6); shift setup +3,942.0 ps
   * - mesh links, three tiles: setup / hold
     - +357.2 / +115.1 ps (+319.6 / +117.3); two tiles 28 ps late +329.2 / +92.0 ps
   * - bound, data nets: cluster, tile (setup / hold)
     - +31.06 / +12.44, +71.20 / +4.05 ps (+44.42 / +10.80, +60.89 / +2.66); B1 +29.93 / +12.44, +71.22 / +4.06
   * - bound, grade cluster and router
     - +31.03 / +9.96, +2.18 / +10.01 ps (+39.56 / +9.90, as run 28)
   * - IR totals VDD / VSS
     - 1.362% / 1.409% (1.357% / 1.435%)
   * - placed cells: cluster, top, tile
     - 26,411, 14,013, 138,828 (28,204, 14,378, 146,365)
   * - synthesized logic, tile
     - 113,615 (119,718)
   * - top hold buffers
     - 799 (1,084)
   * - SLVT share, cluster / top
     - 14.2% / 13.8% (10.7% / 12.6%)
   * - spares, cluster / top
     - 2.41% / 8.1 um, 3.45% / 19.7 um
   * - scan chains, cluster
     - 8 of 837 to 838 flops (942 to 943)

Figures that got worse, and why:

* Cluster setup, +51.4 -> +32.5 ps. The worst path is the ``pass_valid`` port into the pass queue, whose register is clocked 33 ps before the tree's mean and carries a hold buffer for the port's hold budget. The grade cluster lost 6 ps the same way.
* SLVT share in the cluster, 10.7% -> 14.2% (grade 16.1%): the adders that restore the coordinates lie on the PE's window refill path, which synthesis now closes with faster cells. All stay under 35%.
* Tile setup, +100.6 -> +86.4 ps (grade +71.4 -> +58.3 ps), hold +9.7 -> +7.5 ps. The top was placed again round the new partitions' views; its worst setup path is the requantizer's first multiply. Not traced further.
* Flat func setup +91.9 -> +80.3 ps, hold +9.6 -> +7.6 ps, following the tile.
* Cluster bound setup +44.42 -> +31.06 ps, with the cluster's slack.

Not run or not judged
---------------------

* No release: there was no time for a clean-checkout ``make signoff SIGNOFF_ARGS=--release`` (about 3 h 20 min on this machine). The six configurations after the first two were signed off one at a time by hand rather than inside ``make signoff``.
* ``make check-own`` of the grade tile: 8 of 9 pass (flat func +49.0 / +8.7 ps, mesh links +243.8 / +112.3 ps), and the bound fails: ``crosstalk pec_tile: FAIL, data nets at the bound setup -0.63 ps (+37.20 nominal), hold +8.61 ps, 4 data nets below zero``. It stands in ``tb/pending``; not traced. ``make handoff`` was not run.
* The survivors of every level (cluster: a queue word's clock gate enable, the marker in ``w0_real``, a psum entry's gate reset, activation coordinate bit 14, a decoder's valid reset, a PE's gate enable) got no new test.
