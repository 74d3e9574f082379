Run 26: release 1.3
===================

Release 1.3 is commit f833fe0, the commit that holds run 25's record. ``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of it beside the project's locked files, so that sign-off's ``lock`` check compared them, with its build folder linked to an empty folder. It synthesized and laid out every level of the base, B1 and the grade from nothing (four threads a stage), then signed off the eight configurations one after the other with 8 cores each under the release bars, and ran the own checks of both revisions and the grade, the equivalence proofs of every final netlist, the GDS comparison of both B1 levels and the three hand-offs. It took 16,467 s (4 h 34 min) in all: the layouts 27 minutes, the eight sign-offs 3 h 29 min, the own checks, proofs, comparisons and hand-offs the last 38 minutes. Run 27's trials ran beside its layouts and its first five sign-offs, in builds of their own on four threads, so those sign-offs ran slower than they would alone.

Every final DEF, SPEF, netlist, GDS and database of the clean build, and every partition's LEF and timing views, equal the working build of run 25 byte for byte (60 files: base, B1 and grade), so the figures are run 25's, which sign-off's ``record`` check compared in each configuration.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict under ``--release``
     - Setup at SS
     - Hold
     - Power
   * - ``pec_cluster``
     - SIGNOFF PASS, 28 passed
     - +48.6 ps
     - +12.1 ps
     - 17.91 mW
   * - ``pec_router``
     - SIGNOFF PASS, 28 passed
     - +45.6 ps
     - +6.2 ps
     - 19.96 mW
   * - ``pec_tile``
     - SIGNOFF PASS, 30 passed
     - +57.5 ps
     - +9.2 ps
     - 93.73 mW
   * - ``pec_cluster_b1``
     - SIGNOFF PASS, 30 passed
     - +47.7 ps
     - +12.1 ps
     - 17.91 mW
   * - ``pec_tile_b1``
     - SIGNOFF PASS, 31 passed
     - +57.5 ps
     - +9.2 ps
     - 93.73 mW
   * - ``pec_cluster_1200``
     - SIGNOFF PASS, 28 passed
     - +43.0 ps
     - +12.3 ps
     - 20.33 mW
   * - ``pec_router_1200``
     - SIGNOFF PASS, 28 passed
     - +28.1 ps
     - +13.3 ps
     - 22.80 mW
   * - ``pec_tile_1200``
     - SIGNOFF PASS, 30 passed
     - +63.6 ps
     - +7.8 ps
     - 106.75 mW

The ``lock`` check passed in all eight, and the ``record`` check in each (16 items at each partition, 17 at each tile). ``make check-own``: 5 of 5 at each partition and 9 of 9 at the tile, in the base and in the grade; ``make b1-check-own``: 9 of 9. The crosstalk bound passed at every level with run 25's figures (data nets, setup at SS / hold at FF: base +32.88 / +9.77, +7.93 / +6.81, +32.86 / +3.87 ps; B1 +32.88 / +10.06, +32.88 / +3.94 ps; grade +34.76 / +12.09, +2.18 / +10.01, +46.02 / +7.82 ps), so ``signoff/pending`` stays empty. Flat timing reads as in run 25 (func +56.6 / +9.2 ps in the base, +52.5 / +7.8 ps in the grade; shift +4,133.9 ps in the base and +4,133.3 ps in B1, whose figure run 25's record gave for both, now corrected there). ``make eq-final-all`` proved all eight final netlists equal to their RTL, ``make gds-compare`` found no frozen layer and no placed instance different at either B1 level, and ``make handoff`` wrote the A0, B1 and grade hand-offs (33 files each), whose files equal the working build's hand-offs by hash and size; their manifests name commit 9b69dcb where the working build's named 0bebbbf as the first commit whose files equal the stages' inputs, since the clean clone's history reaches that branch through its merge. Excerpts are in ``runs/signoff/*_run26.txt``.

Not done here: the figures were not recorded again, since they equal the record; DRC ran on the windows that sign-off samples.
