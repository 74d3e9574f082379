Run 16: release 1.1, both revisions from a clean checkout
=========================================================

``make signoff SIGNOFF_ARGS=--record`` was run on a fresh clone of commit ba14eae with an empty build folder, in a place where sign-off's ``lock`` check found the locked files to compare. It synthesized and laid out the cluster, the router and the tile, made the B1 ECOs of the cluster and the tile on those layouts, ran the whole sign-off of the three A0 levels and the two B1 levels with ``--record``, the own checks of every A0 level and of B1, the equivalence proofs of every final netlist of both revisions, the GDS comparison of both changed levels, and the hand-off of both revisions. It took 74 minutes on 15 cores and ended with exit status 0. The final DEF of every level of both revisions, the tile's GDS and the cluster's views came out byte for byte as in the working build of the same commit.

::

   SIGNOFF PASS pec_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pec_router: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pec_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pec_cluster_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pec_tile_b1: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-own pec_cluster 4 of 4, pec_router 4 of 4, pec_tile 8 of 8, b1-check-own 6 of 6
   eq-final-all: pec_cluster, pec_router, pec_tile, B1 pec_cluster, B1 pec_tile EQUIVALENT
   gds_compare pec_cluster, pec_tile: PASS, no frozen layer and no placed instance differs
   handoff a0: 33 files, 489.0 MB; handoff b1: 33 files, 489.2 MB

The ``lock`` check passed in every configuration (3 of 3 items at the A0 levels, 2 of 2 in B1). ``record`` wrote the figures into ``runs/signoff.csv`` and compared nothing, as every ``--record`` run does. The excerpts are in ``runs/signoff/pec_*_run16.txt`` and ``runs/signoff/make_signoff_run16.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pec_cluster``
     - ``pec_router``
     - ``pec_tile``
     - ``pec_cluster_b1``
     - ``pec_tile_b1``
   * - setup slack at SS
     - +34.4 ps
     - +16.8 ps
     - +41.0 ps
     - +34.4 ps
     - +41.0 ps
   * - hold slack at FF
     - +7.4 ps
     - +9.5 ps
     - +4.9 ps
     - +7.5 ps
     - +4.5 ps
   * - clock skew, port skew
     - 21.1, 11.1 ps
     - 29.8, 19.0 ps
     - 23.6, 14.3 ps
     -
     -
   * - placed cells
     - 25,625
     - 18,410
     - 13,087
     - as A0
     - as A0
   * - power on the workload
     - 17.67 mW
     - 19.89 mW
     - 92.45 mW in all
     - 17.67 mW
     - 92.45 mW in all
   * - IR drop
     - 0.28%
     - 0.24%
     - 1.07%
     -
     -

Own checks: flat timing across the three levels, func setup +40.6 ps at SS and hold +9.0 ps at FF (shift +4,638 and +9.0 ps), the same in B1; three abutted tiles over the mesh links +346.0 ps setup at SS and +107.4 ps hold at FF, and +322.8 and +91.4 ps with two tiles clocked 28 ps late; IR split totals 1.33% on both rails; SLVT 9.6%, 2.3% and 10.7%; spares 2.33% (8.1 um), 2.32% (9.1 um) and 3.86% (16.0 um).

The router's setup slack is the lowest of the three (+48.0 ps in run 12): its worst path runs from the input ``gbf_valid`` into ``u_gb_inject``'s registers, which count their budget from a mean clock arrival that the SRAMs, now sinks of the tree, made later (200.8 ps at SS, against 184.1 ps in run 12, by the flow's clock report). The route_eco stage moved one cell, the router's clock gate ``u_fabric.u_out_gate``, from RVT to LVT, whose enable from ``fab_out_ready`` sign-off had found 0.1 ps short on the layouts before that stage. The cluster and the top needed no swap.

Not part of this run: ``make bench-b1`` (the testbench with probes on the B1 RTL), which depends on the RTL alone and stands from run 13; the CI trial, which ran afterwards from a fresh clone of commit fe90d6b (the release's records and documents on top of ba14eae) with an empty HOME and passed 18 of 18 landing checks in 13 minutes.
