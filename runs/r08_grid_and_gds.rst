Run 8: the tile's grid mended, and the partitions signed off again
==================================================================

GDS without timestamps. A side build of the tile, made to try grid changes, linked the partitions' build folders and rebuilt their stages there. Their DEFs came out identical to those of run 6, but the merged GDS carried the time of writing, so neither partition's sign-off matched its GDS any more, and the tile's ``levels`` check would have failed. The GDS merge now writes no timestamps, and two rebuilds of the router give the same file. Both partitions were then signed off again with ``--record``, on DEFs identical to those of runs 4 and 6:

::

   SIGNOFF PASS pec_router: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pec_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Their figures did not change (cluster setup +27.1 ps, hold +16.6 ps, IR 0.33%; router +23.6 ps, +16.0 ps, 0.24%).

The tile. With the grid of run 7's fix (an M7 pair of 1.088 um over each partition's middle, M8 and M9 at half the pitch), the whole run passed 28 checks, IR drop among them, and failed DRC:

::

   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed, 1529 s
           fail rule/M7.W.2: 6 of 'Max. horizontal width of M7 : 640nm' at (132.92, 141.99) in pec_tile,
           (134.41, 142.38) in pec_tile, (43.50, 141.58) in pec_tile and 3 more; stock blocks have none
   SIGNOFF FAIL pec_tile (not signed off): 28 passed; failed: drc

M7 may be at most 0.64 um wide. The six markers lie where the wide straps cross the east-west channel. The pairs over the middles are now two pairs of 0.544 um straps at 1.888 um pitch, the same copper, with each net within 0.5 um of every middle (run 9).

Figures of run 8 for the tile: setup +50.1 ps and hold +18.0 ps through the partitions' views, IR drop 1.05% (VDD) and 1.03% (VSS) with the bump array as sources, clock skew 33.5 ps, port skew 19.8 ps, 92.8 mW on the workload, lines 99.9% and branches 99.5%, 19,911 placed cells at the top. The own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (three levels, extracted parasitics)
     - func: setup +34.6 ps at SS, hold +15.9 ps at FF; shift: setup +2,771 ps at SS, hold +15.9 ps at FF; no loaded driver without parasitics
   * - ``make mesh-timing`` (three abutted tiles)
     - links: setup +252.1 ps at SS, hold +136.3 ps at FF; with two tiles clocked 28 ps late, +270.5 and +121.6 ps
   * - ``make ir-split``
     - cluster 0.243% / 0.330%, router 0.243% / 0.233%, tile 1.051% / 1.032% (VDD / VSS); totals 1.294% and 1.362% against 2%
   * - ``make flat-timing-bad`` (400 ps more setup uncertainty)
     - rejected, setup -365.4 ps
   * - ``make mesh-timing-bad`` (500 ps clock)
     - rejected, -190.9 ps over the links

The full outputs are in ``runs/signoff/pec_cluster_run8.txt``, ``pec_router_run8.txt`` and ``pec_tile_run8.txt``.
