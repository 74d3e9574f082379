Run 29: run 28's layouts rebuilt from a clean checkout
======================================================

``make signoff`` ran in a clean clone of commit 20bdb4c (run 28's record) with an empty build folder, beside the locked files, and without ``--record`` or ``--release``, so that sign-off's ``record`` check compared every figure with ``runs/signoff.csv``. It is no release: the release bars admit no open item, and the locked axi case keeps four checks open (run 28).

All 60 final files of the eight levels (DEF, SPEF, netlist, GDS and database of each, and the partitions' LEF and Liberty views) equal run 28's working build byte for byte, so run 28's figures stand for this checkout.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``pec_cluster``, ``pec_router``
     - SIGNOFF OPEN, 24 passed
   * - ``pec_tile``
     - SIGNOFF OPEN, 25 passed
   * - ``pec_cluster_b1``, ``pec_tile_b1``
     - SIGNOFF OPEN, 26 passed, ``frozen`` among them
   * - ``pec_cluster_1200``, ``pec_router_1200``
     - SIGNOFF OPEN, 24 passed
   * - ``pec_tile_1200``
     - SIGNOFF OPEN, 25 passed

Open at every configuration: bench, gatesim, coverage and mutants, on the locked axi case, and at the tiles ``levels``, since the partitions are open. The ``record`` check passed at all eight (16 items at each partition, 17 at each tile). ``make check-own``: 5 of 5 at each partition and 9 of 9 at the tile, in the base and in the grade; ``make b1-check-own``: 9 of 9, with ``make b1-frozen-nets-check``. ``make eq-final-all`` proved all eight final netlists equal to their RTL, ``make gds-compare`` passed at both B1 levels, and ``make handoff`` wrote the A0, B1 and grade hand-offs (33 files each). ``make signoff`` ended with exit status 0.

Excerpts: ``runs/signoff/*_run29.txt``. The whole run took 1 h 36 min, 12 minutes of it for the layouts of all eight levels.
