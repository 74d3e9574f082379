Run 32: release 1.4
===================

Release 1.4 is commit 7887891, the commit that holds run 31's record. ``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of it beside the project's locked files, so that sign-off's ``lock`` check compared them, with its build folder linked to an empty folder. It synthesized and laid out every level of the base, B1 and the grade from nothing (four threads a stage), then signed off the eight configurations one after the other with 8 cores each under the release bars, and ran the own checks of both revisions and the grade, the equivalence proofs of every final netlist, the GDS comparison of both B1 levels and the three hand-offs. It took 7,252 s (2 h 1 min) in all: the layouts 13 minutes, the eight sign-offs 1 h 33 min, the own checks, proofs, comparisons and hand-offs the last 15 minutes. A CI trial of the same commit ran beside its layouts and first sign-off.

Every final DEF, SPEF, netlist, GDS and database of the clean build, every level's LEF and timing views, and every file of the three hand-offs but their manifests equal the working build of run 31 byte for byte (108 files: base, B1 and grade), so the figures are run 31's, which sign-off's ``record`` check compared in each configuration.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict under ``--release``
     - Setup at SS
     - Hold
     - Power
   * - ``pec_cluster``
     - SIGNOFF PASS, 28 passed
     - +32.5 ps
     - +12.2 ps
     - 18.15 mW
   * - ``pec_router``
     - SIGNOFF PASS, 28 passed
     - +45.6 ps
     - +6.2 ps
     - 19.96 mW
   * - ``pec_tile``
     - SIGNOFF PASS, 30 passed
     - +86.9 ps
     - +8.7 ps
     - 94.72 mW
   * - ``pec_cluster_b1``
     - SIGNOFF PASS, 30 passed
     - +34.0 ps
     - +12.2 ps
     - 18.14 mW
   * - ``pec_tile_b1``
     - SIGNOFF PASS, 31 passed
     - +86.9 ps
     - +8.7 ps
     - 94.71 mW
   * - ``pec_cluster_1200``
     - SIGNOFF PASS, 28 passed
     - +34.5 ps
     - +12.5 ps
     - 20.81 mW
   * - ``pec_router_1200``
     - SIGNOFF PASS, 28 passed
     - +28.1 ps
     - +13.3 ps
     - 22.80 mW
   * - ``pec_tile_1200``
     - SIGNOFF PASS, 30 passed
     - +48.9 ps
     - +8.6 ps
     - 108.66 mW


The ``lock`` check passed in all eight, and the ``record`` check in each (16 items at each partition, 17 at each tile), so no figure moved from run 31's record. ``make check-own``: 5 of 5 at each partition and 9 of 9 at the tile, in the base and in the grade; ``make b1-check-own``: 9 of 9, with ``make b1-frozen-nets-check``. The crosstalk bound passed at every level with run 31's figures (data nets, setup at SS / hold at FF: base +31.06 / +12.44, +5.29 / +6.81, +47.26 / +5.42 ps; B1 +29.93 / +12.44, +46.41 / +5.18 ps; grade +31.03 / +9.96, +5.16 / +10.01, +11.92 / +8.47 ps), so ``tb/pending`` stays empty. ``make eq-final-all`` proved all eight final netlists equal to their RTL, ``make gds-compare`` found no frozen layer and no placed instance different at either B1 level, and ``make handoff`` wrote the A0, B1 and grade hand-offs (33 files each). ``make signoff`` ended with exit status 0. Excerpts are in ``runs/signoff/*_run32.txt``.

Not done here: the figures were not recorded again, since they equal the record; DRC ran on the windows that sign-off samples.
