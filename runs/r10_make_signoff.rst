Run 10: make signoff from a clean checkout
==========================================

``make signoff`` was run on a fresh clone of commit 3f764cf, with an empty build folder. It synthesized and laid out the cluster, the router and the tile in that order, ran the whole sign-off of each level, and then the own checks of each level (``make check-own``). It took 92 minutes on 15 cores.

::

   SIGNOFF PASS pec_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pec_router: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pec_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check-own pec_cluster: 3 passed, 0 failed (scan-shift, check-cells, check-floorplan)
   check-own pec_router: 3 passed, 0 failed
   check-own pec_tile: 7 passed, 0 failed (four-state, scan-shift, check-cells, check-floorplan,
                        ir-split, flat-timing, mesh-timing)

Sign-off's ``record`` check compared every level's figures with ``runs/signoff.csv`` of runs 8 and 9 and found them equal, and the flat timing, mesh timing and IR split gave the figures of run 9, so the flow rebuilds the signed-off layouts exactly from the committed files. The ``lock`` check had nothing to compare in the clone, which stands apart from the locked limits; it passed in runs 8 and 9. This is the sign-off of the base revision: every level passes sign-off in one run of ``make signoff``, and the project's own checks pass. The output is in ``runs/signoff/make_signoff_run10.txt``.
