Run 14: release 1.0, both revisions from a clean checkout
=========================================================

``make signoff`` was run on a fresh clone of commit 96d0baa with an empty build folder. It synthesized and laid out the cluster, the router and the tile, made the B1 ECOs of the cluster and the tile on those layouts, ran the whole sign-off of the three A0 levels and the two B1 levels, the own checks of every A0 level and of B1, the GDS comparison of both changed levels, and the hand-off of both revisions. It took 79 minutes on 15 cores, part of it beside other work.

::

   SIGNOFF PASS pec_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pec_router: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pec_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS pec_cluster_b1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pec_tile_b1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   check-own pec_cluster 4 of 4, pec_router 4 of 4, pec_tile 8 of 8, b1-check-own 6 of 6
   gds_compare pec_cluster, pec_tile: PASS, no frozen layer and no placed instance differs
   handoff a0: 33 files, 490.6 MB; handoff b1: 33 files, 490.8 MB

Sign-off's ``record`` check compared every configuration's figures with ``runs/signoff.csv`` (runs 12 and 13) and found them within 2%; they are equal: setup and hold +32.4 / +9.6 ps (cluster), +48.0 / +2.3 ps (router), +51.0 / +8.9 ps (tile), +31.4 / +9.6 ps (B1 cluster), +51.0 / +8.9 ps (B1 tile); no cell added, removed or moved in B1, with 32 and 22 nets rerouted. Flat timing gives +31.7 ps setup and +8.4 ps hold in both revisions, and the mesh links +251.8 / +112.3 ps. This is also the whole sign-off of the B1 layouts with escaped net names, which run 13 had left to this run. The ``lock`` check has nothing to compare in a clone, which stands apart from the locked limits; it passed in runs 12 and 13. The output is in ``runs/signoff/make_signoff_run14.txt``.

Not part of this run: ``make b1-eq``. It proves the B1 cluster equal to the patched RTL, but on the B1 tile it ended INCONCLUSIVE twice (budget spent at 1,212 s and, with registers that no reset sets left free and 16 reset cycles, at 1,549 s), with the synthesis stages unused because they name the black-boxed partitions; a third try with the partitions' box modules added to those stages read them and still ended INCONCLUSIVE, at 1,172 s. Sign-off's ``equiv`` proves the B1 tile's final netlist equal to the patched RTL's synthesis, and ``rtl`` compares it with the patched RTL, 180 of 7,672 points by 20,000 random cycles.
