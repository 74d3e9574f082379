Run 22: release 1.2
===================

Release 1.2 is commit 527ec9c. ``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of it beside the project's locked files, so that sign-off's ``lock`` check compared them, with the build folder that the clone's first attempt had filled, from empty, 15 minutes before. That attempt, at commit a15ab5a, whose flow, constraints and configurations are those of 527ec9c, built every level of both revisions and of the grade from scratch, then gave sign-off ``--release --record`` together, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``) at every configuration. It was stopped, the Makefile's comment and the README were put right (527ec9c), and the clone moved to that commit. The second call found every stage up to date and took 6,303 s (105 min), sign-off with 8 cores, one configuration at a time. Every final DEF, GDS and SPEF of the clean build equals the working build's byte for byte (base, B1 and grade), so the base's figures are run 16's and the grade's run 21's, which sign-off's ``record`` check compared within its 2%.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict under ``--release``
     - Setup at SS
     - Hold
     - Power
   * - ``pec_cluster``
     - SIGNOFF PASS, 28 passed
     - +34.4 ps
     - +7.4 ps
     - 17.67 mW
   * - ``pec_router``
     - SIGNOFF PASS, 28 passed
     - +16.8 ps
     - +9.5 ps
     - 19.89 mW
   * - ``pec_tile``
     - SIGNOFF PASS, 30 passed
     - +41.0 ps
     - +4.9 ps
     - 92.45 mW
   * - ``pec_cluster_b1``
     - SIGNOFF PASS, 30 passed
     - +34.4 ps
     - +7.5 ps
     - 17.67 mW
   * - ``pec_tile_b1``
     - SIGNOFF PASS, 31 passed
     - +41.0 ps
     - +4.5 ps
     - 92.45 mW
   * - ``pec_cluster_1200``
     - SIGNOFF PASS, 28 passed
     - +33.4 ps
     - +7.8 ps
     - 20.15 mW
   * - ``pec_router_1200``
     - SIGNOFF PASS, 28 passed
     - +32.7 ps
     - +4.1 ps
     - 22.44 mW
   * - ``pec_tile_1200``
     - SIGNOFF PASS, 30 passed
     - +39.8 ps
     - +8.9 ps
     - 105.33 mW

The ``lock`` check passed in all eight, and the ``record`` check (16 items) in each. The own checks passed at every level of the base (4 of 4, 4 of 4, 8 of 8), of B1 (6 of 6) and of the grade (4 of 4, 4 of 4, 8 of 8). ``make eq-final-all`` proved all eight final netlists equal to their RTL, the grade's to the B1 RTL. ``make gds-compare`` passed at both changed levels of B1, and ``make handoff`` wrote the hand-offs of A0, B1 and the grade (33 files each). Excerpts are in ``runs/signoff/*_run22.txt``.

Not done here: the figures were not recorded again, since they equal the record; the crosstalk bound is outside ``make signoff``; DRC ran on the windows that sign-off samples.

After the release, commit 1aa31a5 made one procedure serve both post-route threshold balances in ``flow/clocks.tcl`` and tidied ``flow/route_eco.tcl``. Rebuilt from the clock tree on, all 70 final files of the base, B1 and the grade equal release 1.2's byte for byte.
