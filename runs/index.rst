Runs
====

One row for each run that decided something. Slack is the worst setup slack at the slow corner and hold the worst hold slack at the fast corner, in ps; TNS is setup at the slow corner. Area is cell area without fill and taps, in um2. The records beside this file give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1 (r01)
     - all, P = 4 and 3
     - synthesis
     - met by estimate (cluster, router); tile -16
     -
     -
     -
     -
     - cluster 5,895, router 6,103 (P = 3)
   * - 2 (r02)
     - pec_cluster, P = 4
     - detailed placement
     - +34.4
     - 0
     -
     -
     -
     - 6,038
   * - 2 (r02)
     - pec_router
     - detailed placement
     - +29.7
     - 0
     -
     -
     -
     - 3,329
   * - 2 (r02)
     - pec_tile, P = 4
     - detailed placement
     - -5.4
     - -11.0
     -
     -
     -
     - 1,960
   * - 3 (r03)
     - pec_tile, P = 3, first
     - detailed placement
     - -79.6
     - -1,059.0
     -
     -
     -
     - 1,823
   * - 3 (r03)
     - pec_cluster, P = 3
     - GDS
     - +19.6 (sign-off +27.1)
     - 0
     - +14.0 (sign-off +16.6)
     - 0
     - 0
     - 5,044
   * - 3 (r03)
     - pec_router
     - GDS
     - +15.2 (sign-off +17.7)
     - 0
     - +17.5 (sign-off +17.2)
     - 3 (free tracks)
     - 0
     - 3,880
   * - 3 (r03)
     - pec_tile, P = 3
     - GDS
     - +31.0 (sign-off +38.7)
     - 0
     - +15.5 (sign-off +18.0)
     - 0
     - 0
     - 2,447
   * - 4 (r04)
     - pec_cluster, whole sign-off
     - SIGNOFF PASS
     - +27.1
     - 0
     - +16.6
     - 0
     - 0
     - 5,043
   * - 5 (r05)
     - pec_router, whole sign-off
     - SIGNOFF FAIL (lvs wells, IR 0.441%)
     - +17.7
     - 0
     - +17.2
     - 3 (free tracks)
     - 0
     - 3,880
   * - 6 (r06)
     - pec_router, whole sign-off
     - SIGNOFF PASS
     - +23.6
     - 0
     - +16.0
     - 6 (free tracks)
     - 0
     - 3,899
   * - 7 (r07)
     - pec_tile, whole sign-off
     - SIGNOFF FAIL (IR 3.02%)
     - +45.9
     - 0
     - +14.8
     - not kept
     - 0
     - 2,455
   * - 8 (r08)
     - pec_cluster and pec_router again, whole sign-off
     - SIGNOFF PASS (both)
     - +27.1, +23.6
     - 0
     - +16.6, +16.0
     - 0, 6 (free tracks)
     - 0
     - 5,044, 3,899
   * - 8 (r08)
     - pec_tile, whole sign-off
     - SIGNOFF FAIL (DRC M7.W.2, 6 markers)
     - +50.1
     - 0
     - +18.0
     - 1 (one edge)
     - 0
     - 2,425
   * - 9 (r09)
     - pec_tile, whole sign-off
     - SIGNOFF PASS
     - +37.7
     - 0
     - +16.5
     - 2 (one edge short)
     - 0
     - 2,479
   * - 10 (r10)
     - every level, ``make signoff`` from a clean checkout
     - SIGNOFF PASS at every level, own checks pass
     - as runs 8 and 9
     - 0
     - as runs 8 and 9
     - as runs 8 and 9
     - 0
     - as runs 8 and 9
   * - 11 (r11)
     - every level, closure trials on side builds
     - slack-only sign-off on trial layouts
     - see the record
     - 0
     - cluster +4.8 / +6.9, router +6.9 / +10.6, tile +8.9 / +11.1 / +13.8 at the trial margins
     - router 1 at first, 0 after repair; tile 0
     - not run
     - see the record
   * - 12 (r12)
     - pec_cluster, pec_router, pec_tile, whole sign-off of the closed base revision
     - SIGNOFF PASS at every level, own checks pass
     - +32.4, +48.0, +51.0
     - 0
     - +9.6, +2.3, +8.9
     - 0, 0 (1 at first), 0
     - 0
     - 4,809, 3,638, 2,329
   * - 13 (r13)
     - pec_cluster_b1, pec_tile_b1, B1 by metal-only ECO, whole sign-off
     - SIGNOFF PASS (both); own checks pass on the rebuilt B1 layouts
     - +31.4, +51.0
     - 0
     - +9.6, +8.9
     - ECO only
     - 0
     - 4,809, 2,329 (as A0)
   * - 14 (r14)
     - every level of both revisions, ``make signoff`` from a clean checkout: release 1.0
     - SIGNOFF PASS at all five configurations, every own check, GDS comparison and hand-off pass
     - as runs 12 and 13
     - 0
     - as runs 12 and 13
     - as runs 12 and 13
     - 0
     - as runs 12 and 13
   * - 15 (r15)
     - every level, trials on where the layout's added cells came from
     - global route and timing-only sign-off on trial layouts
     - cluster +28.6, router +41.3, tile +38.0 (timing only, before the B1 hooks)
     - 0
     - +8.2, +6.6, +8.9
     - 0 at every level
     - not run
     - see the record
   * - 16 (r16)
     - every level of both revisions, ``make signoff`` from a clean checkout: release 1.1
     - SIGNOFF PASS at all five configurations with the lock check, every own check, the equivalence proofs, GDS comparison and hand-off pass
     - +34.4, +16.8, +41.0 (B1 +34.4, +41.0)
     - 0
     - +7.4, +9.5, +4.9 (B1 +7.5, +4.5)
     - 0, 0, 0
     - 0
     - 4,723, 3,513, 1,874
   * - 17 (r17)
     - every level of release 1.1's B1 layouts (and of A0) at the 1,200 MHz grade's constraints, each alone and flat
     - timing only, at 0.833 ns
     - -65.9, -44.6, -69.4; flat -69.4 (A0 -65.8, -44.6, -69.4)
     - -85,131.1, -648.7, -3,596.7; flat -344,763.7
     - +9.4, +9.1, +5.4; flat +9.0 (A0 +8.0, +9.1, +4.4)
     - as run 16
     - as run 16
     - as run 16
   * - 18 (r18)
     - pec_tile, pec_cluster, pec_router, crosstalk bound on the routed base revision
     - ``make crosstalk``: FAIL at every level, the bound breaks timing
     - nominal +31.56, +22.12, +11.48; at the bound -11.12, -14.49, -151.32
     - at the bound -24.10, -14.49, -8,117.54
     - nominal +2.70, +8.46, +9.89; at the bound -13.29, +1.95, -0.98
     -
     -
     -
   * - 19 (r19)
     - pec_tile, pec_cluster, pec_router, crosstalk bound on the data nets with the clock nets at nominal, base revision and 1,200 MHz grade
     - ``make crosstalk``: FAIL at every level on the data nets alone
     - base -13.32, -13.15, -151.23; grade -27.22, -20.66, -125.38 (every net at the bound: base -11.12, -14.49, -151.32; grade -23.16, -22.71, -124.11)
     - base -13.32, -13.15, -7,803.34; grade -130.09, -24.31, -2,567.71
     - base -0.22, +0.89, -1.18; grade -8.70, -1.23, -1.27 (every net: base -13.29, +1.95, -0.98; grade -8.82, -0.81, -1.14)
     -
     -
     -
   * - 20 (r20)
     - the 1,200 MHz grade's first layouts, every level, B1 RTL at 0.833 ns
     - sign-off of the three grade configurations (no record yet; the tile's outline 0.864 um too wide), flat timing
     - +17.6, +34.4, +16.5; flat +16.5
     - 0
     - +9.6, +5.2, +8.6; flat +2.9
     - 0, 0, 0
     - 0 at every level
     - 4,787.9, 3,515.8, 1,951.5
   * - 21 (r21)
     - the 1,200 MHz grade laid out again (outline, pin budgets by group, cfg_clk at FF, thresholds after routing, spaced nets), every level
     - SIGNOFF PASS at all three grade configurations with --record, every own check of the grade, equivalence to the B1 RTL
     - +33.4, +32.7, +39.8; flat +33.4
     - 0
     - +7.8, +4.1, +8.9; flat +8.3
     - 0, 0, 0
     - 0 at every level
     - 4,757.4, 3,498.9, 1,892.8
   * - 22 (r22)
     - every level of both revisions and of the 1,200 MHz grade, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout: release 1.2
     - SIGNOFF PASS at all eight configurations under the release bars, with the lock and record checks; every own check, the equivalence proofs, GDS comparison and hand-offs pass
     - as runs 16 and 21
     - 0
     - as runs 16 and 21
     - 0
     - 0
     - as runs 16 and 21
   * - 23 (r23)
     - the release 1.2 router laid out again, base and grade, and read for the cause of its crosstalk bound
     - routed; bound -151.23 / -1.18 (base) and -168.46 / -9.79 (grade), as runs 19 and 21
     - +11.48 (base), +6.71 (grade), the bound's nominal reading
     - 0
     - +9.89, +3.40
     - 0
     - 0
     - router 3,513.2 (base), 3,498.9 (grade)
   * - 24 (r24)
     - every level of the base, B1 and the grade laid out again with the crosstalk mends (estimates at the bound, wire length limit, chain ends, enable copies, clock nets on the double-spacing rule, swaps at the bound)
     - routed; the crosstalk bound passes at all eight levels
     - flow: +31.5, +45.3, +40.7 (base); +42.8, +15.6, +59.3 (grade)
     - 0
     - flow: +12.3, +7.7, +9.3 (base); +12.4, +13.7, +7.8 (grade)
     - 0
     - 0
     - 4,761.7, 3,581.7, 1,970.5 (base); 4,855.2, 3,614.9, 2,014.4 (grade)
   * - 25 (r25)
     - every level of both revisions and of the 1,200 MHz grade, ``make signoff SIGNOFF_ARGS=--record`` in the working build of commit 0bebbbf (run 24's layouts)
     - SIGNOFF PASS at all eight configurations with the lock check, the record written; every own check (crosstalk bound included), the equivalence proofs, GDS comparison and hand-offs pass
     - +48.6, +45.6, +57.5 (base); +43.0, +28.1, +63.6 (grade); flat +56.6, +52.5
     - 0
     - +12.1, +6.2, +9.2 (base); +12.3, +13.3, +7.8 (grade); flat +9.2, +7.8
     - 0
     - 0
     - 4,761.7, 3,581.7, 1,970.5 (base); 4,855.2, 3,614.9, 2,014.4 (grade)
   * - 26 (r26)
     - release 1.3: every level of both revisions and of the 1,200 MHz grade, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit f833fe0 with an empty build folder
     - SIGNOFF PASS at all eight configurations under the release bars, with the lock and record checks; every own check (crosstalk bound included), the equivalence proofs, GDS comparison and hand-offs pass; every final file equal to run 25's byte for byte
     - +48.6, +45.6, +57.5 (base); +43.0, +28.1, +63.6 (grade); flat +56.6, +52.5
     - 0
     - +12.1, +6.2, +9.2 (base); +12.3, +13.3, +7.8 (grade); flat +9.2, +7.8
     - 0
     - 0
     - 4,761.7, 3,581.7, 1,970.5 (base); 4,855.2, 3,614.9, 2,014.4 (grade)
   * - 27 (r27)
     - trials: the base's and the grade's tiles with their clocks read on nominal wire estimates (``clock_estimate_nominal``, set in the trial build only), four settings; every level rebuilt with none
     - routed; grade trial 2's sign-off parasitics, slack, clocks and electrical groups pass (PARTIAL, not signed off); the bound passes in the three trials that ran it; with no setting all eight levels equal run 25 byte for byte
     - grade trial 2: +65.0 (sign-off's slack group), flat +58.5; base trial 3 +16.9, trial 4 +40.8 (flow)
     - 0
     - grade trial 2: +8.2, flat +8.2; base trial 3 +7.7, trial 4 +8.4 (flow)
     - 0 beyond the tracks (the base's tile, as in run 25: one gcell edge over the adjusted capacity)
     - router 0 (sign-off's drc not run)
     - not read
   * - 28 (r28)
     - the three RTL mends (15-bit coordinates, a START held through a ``core_clk`` reset, ``WLIST_p``'s bits): base, B1 and grade laid out again, ``make signoff SIGNOFF_ARGS=--record`` in the working build of commit d24f8f9
     - routed; SIGNOFF OPEN at all eight configurations, with bench, gatesim, coverage and mutants open on the locked axi case and every other check passing; every own check, the equivalence proofs, GDS comparison and hand-offs pass; a first layout at 52% widened the tile to 78,558 um² and failed the outline goal
     - +51.4, +45.6, +100.6 (base); +40.5, +28.1, +71.4 (grade); flat +91.9, +55.5
     - 0
     - +12.2, +6.2, +9.7 (base); +9.7, +13.3, +9.4 (grade); flat +9.6, +9.4
     - 1 or 2 tracks over the adjusted capacity at each level; one edge short of its tracks at the grade tile
     - 0
     - 5,136.8, 3,581.7, 2,026.6 (base); 5,168.2, 3,614.9, 1,982.1 (grade)
   * - 29 (r29)
     - run 28's layouts from a clean checkout of commit 20bdb4c with an empty build folder, ``make signoff``
     - all 60 final files equal run 28's byte for byte; SIGNOFF OPEN at all eight configurations on the locked axi case alone, the record check passing at each; every own check, the equivalence proofs, GDS comparison and hand-offs pass
     - as run 28
     - 0
     - as run 28
     - as run 28
     - 0
     - as run 28
   * - 30 (r30)
     - queue words of one coordinate and four deltas (cluster 51.0% of its rows at the floorplan), a spare group beside a flop out of reach, base, B1 and grade laid out again; ``signoff run --record`` in full at all eight configurations in the working build
     - routed; SIGNOFF PASS at all eight configurations; the base's own checks, ``make b1-check-own``, the grade partitions' own checks, ``make eq-final-all`` and ``make gds-compare`` pass; the grade tile's bound fails at -0.63 ps (open in ``tb/pending``); no release
     - +32.5, +45.6, +86.4 (base); +34.5, +28.1, +58.3 (grade); flat +80.3
     - 0
     - +12.2, +6.2, +7.5 (base); +12.5, +13.3, +8.7 (grade); flat +7.6
     - 1 or 2 tracks over the adjusted capacity at each level; one edge short of its tracks at the grade tile
     - 0
     - 4,742.7, 3,581.7, 1,981.5 (base); 4,843.1, 3,614.9, 2,010.3 (grade)
   * - 31 (r31)
     - the route ECO's swaps judged at the bound's own reading (clock nets at the nominal coupling), base, B1 and grade laid out again from an empty build folder; ``signoff run`` in full at all eight configurations in the working build, with ``--record`` at the five whose layouts changed
     - routed; SIGNOFF PASS at all eight configurations; every own check of the base, B1 and the grade passes, the grade tile's bound among them (-0.63 -> +11.92 ps), with ``make eq-final-all``, ``make gds-compare`` and the hand-offs; no release
     - +32.5, +45.6, +86.9 (base); +34.5, +28.1, +48.9 (grade); flat +80.3, +40.0
     - 0
     - +12.2, +6.2, +8.7 (base); +12.5, +13.3, +8.6 (grade); flat +8.7, +8.6
     - 1 or 2 tracks over the adjusted capacity at each level; one edge short of its tracks at the base tile, 6 tracks on 6 edges (5 short) at the grade tile
     - 0
     - 4,742.7, 3,581.7, 2,025.5 (base); 4,843.1, 3,614.9, 2,008.7 (grade)
   * - 32 (r32)
     - release 1.4: ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 7887891 with an empty build folder, 2 h 1 min
     - every final file, view and hand-off file equals run 31's working build byte for byte (108 files); SIGNOFF PASS at all eight configurations under the release bars, ``lock`` and ``record`` passing at each; every own check, the equivalence proofs, GDS comparison and hand-offs pass
     - as run 31
     - 0
     - as run 31
     - as run 31
     - 0
     - as run 31
   * - 33 (r33)
     - tests for the survivors of sign-off's mutants: an extra bench with the idle mesh data check and the ``end_marker``, ``sram_test_mode`` and ``core_reset`` runs at every configuration (commit 51d1c1b); ``signoff run`` in full at all eight configurations on run 31's layouts in its working build
     - SIGNOFF PASS at all eight configurations; mutants caught with both benches: cluster 27, router 27, tile 30 of 30 (base), cluster 28, tile 30 (B1), cluster 28, router 27, tile 30 (grade)
     - as run 31
     - 0
     - as run 31
     - as run 31
     - 0
     - as run 31
