Run 27: the tiles' clocks on nominal wire estimates (trials)
============================================================

Run 25 tied the grade partitions' late port registers at the top to the wire estimates: run 24's ``coupling_estimate`` of 0.4 raises every layer's capacitance by 40% at SS and lowers it by 40% at FF, and the estimates price clock trunks by those layers as well. This run tries the mend on the grade's tile and the base's, in a build of its own started from run 25's build, while release 1.3 (run 26) ran from its own clean checkout. Nothing here is signed off.

The change
----------

``clock_estimate_nominal`` (``flow/common.tcl``, commits f7c1147 and 70c3bf4) names the steps at which a level reads its clocks on nominal wire values: ``tree`` while the clock tree is built and its partitions and ``cfg_clk`` are balanced, ``balance`` while the partitions' branches are balanced after global routing. The layers go nominal (``set_wire_values 0.0``) for those steps and the coupling share comes back for every repair; with any step named, the tree stage's ``clock_tree.blocks.rpt`` reads nominal values too. No level names a step, and with none named every level of the base, B1 and the grade rebuilds byte for byte (below), so release 1.3's layouts stand as they are.

Four trials, each with the setting added to ``flow/pec_tile.cfg.tcl`` in the trial build only; the partitions are unchanged (their final DEF and SPEF equal run 25's byte for byte):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile
     - Steps
   * - 1
     - grade
     - ``balance``; it also gave the tree a nominal ``set_wire_rc -clock``, and the tree stage came out byte for byte as run 25's, since the estimates price clock trunks by their layers, not by the clock wire values
   * - 2
     - grade
     - ``tree balance``
   * - 3
     - base
     - ``tree balance``
   * - 4
     - base
     - ``balance`` (the tree stage byte for byte as run 25's)

Trial 1 ran on an earlier form of the change; trials 2 and 3 on the code of commit f7c1147, which took a single on/off switch; trial 4 on that code with the tree's half taken out by hand. Trials 2 and 4 were built again with commit 70c3bf4 and the settings above, and their tree-stage and global-route DEF and final DEF, SPEF, netlist and GDS equal their first builds byte for byte.

The flow's reports
------------------

Each partition's mean register arrival (its pin's arrival plus its view's insertion) against the top's registers, in ps; a minus sign is early. "As found" is the balance after global routing, on estimates; "as routed" is the last stage's reading on the extracted wires before its threshold swaps; "final" is ``final.blocks.rpt`` on the flow's extraction after the last stage.

.. list-table::
   :header-rows: 1

   * - Tile
     - As found after global routing
     - As routed
     - Final, SS
     - Final, FF
   * - grade, run 25
     - -35.7 to -24.0 (a buffer added to each branch)
     - +19.0 to +31.9
     - +9.8 to +15.5
     - +11.5 to +19.2
   * - grade, trial 1
     - -8.7 to +8.9 (a buffer added at cluster 3)
     - +6.1 to +19.6
     - -5.1 to +11.7
     - +4.8 to +9.6
   * - grade, trial 2
     - -11.1 to +9.2 (two buffers added, two resized)
     - +12.9 to +18.5
     - -1.8 to +8.0
     - +3.4 to +11.0
   * - base, run 25
     - -39.5 to -15.0 (three buffers added, two resized)
     - +17.4 to +28.3
     - +8.9 to +20.6
     - +8.2 to +19.5
   * - base, trial 3
     - -9.1 to +19.3 (five resized)
     - +5.2 to +16.5
     - -5.4 to +2.3
     - +2.8 to +13.9
   * - base, trial 4
     - -2.2 to +9.9 (two resized)
     - +4.4 to +17.5
     - -3.6 to +9.6
     - +2.3 to +10.2

The top's tree, its cells and the flow's last slack (SS setup, FF hold, on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Tile
     - Top's registers, mean arrival SS / FF
     - Clock tree cells
     - ``cfg_clk`` delay buffers
     - Hold buffers: all / functional registers / scan hops
     - Top's placed cells
     - Setup / hold
     - Crosstalk bound, data nets
   * - grade, run 25
     - 322.6 / 193.6 ps
     - 323
     - 9
     - 663 / 462 / 182
     - 14,019
     - +59.3 / +7.8 ps
     - +46.02 / +7.82 ps
   * - grade, trial 1
     - 322.5 / 193.5 ps
     - not read
     - 9
     - not read
     - 14,115
     - +59.8 / +8.5 ps
     - not run
   * - grade, trial 2
     - 289.9 / 174.9 ps
     - 284
     - 9
     - 323 / 213 / 103
     - 13,677
     - +56.5 / +8.3 ps
     - +32.45 / +5.82 ps
   * - base, run 25
     - 340.7 / 210.4 ps
     - 331
     - 10
     - 710 / 473 / 129
     - 13,882
     - +40.7 / +9.3 ps
     - +32.86 / +3.87 ps
   * - base, trial 3
     - 389.5 / 240.6 ps
     - 205
     - 13
     - 768 / 637 / 57
     - 13,732
     - +16.9 / +7.7 ps
     - +15.79 / +7.65 ps
   * - base, trial 4
     - 340.1 / 209.9 ps
     - 328
     - 10
     - 697 / 517 / 134
     - 13,816
     - +40.8 / +8.4 ps
     - +40.25 / +5.64 ps

The crosstalk bound is ``make crosstalk LEVEL=pec_tile`` on the flow's extraction, as in ``make signoff``; it passes in every trial that ran it. In trial 3 the tree builder, on nominal values, built the base's top tree with 126 fewer cells and 49 ps more latency at SS; ``cfg_clk``'s root then took 13 delay buffers to stay level with ``core_clk`` at FF, and the flow's worst setup fell to +16.9 ps on a ``cfg_clk``-to-``core_clk`` path (``u_regs.layer_q[15]`` to ``u_sequencer.pass_last_q[7]``). Why the same setting shortened the grade's tree and lengthened the base's was not traced. B1 was cut again on trial 3's base tile by the same ECO stages: its bound passes (+15.81 / +7.65 ps), and its frozen lists differ from the configuration's in three nets (one changed net not listed, two listed nets unchanged), which the script's rewrite would take.

Sign-off and flat timing of trial 2
-----------------------------------

``signoff run -j 4 signoff/pec_tile_1200.toml --only parasitics,slack,clocks,electrical`` on trial 2 (SIGNOFF PARTIAL, 4 of 4 groups passed; not a sign-off), against run 25's full sign-off of the grade tile:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 25
     - trial 2
   * - setup at SS
     - +63.6 ps
     - +65.0 ps
   * - hold at FF
     - +7.8 ps
     - +8.2 ps
   * - clock latency
     - 325.6 ps
     - 290.1 ps
   * - clock skew
     - 27.0 ps
     - 19.9 ps
   * - port skew
     - 15.0 ps
     - 10.9 ps

``make grade-timing GRADE=1200`` on that run and on run 25's partition runs (74 s) reads the mean clock arrival of each partition's port registers against the top's registers, flat:

.. list-table::
   :header-rows: 1

   * - Grade layouts
     - Clusters at SS
     - Router at SS
     - Clusters at FF
     - Router at FF
   * - run 21 (release 1.2)
     - +1.2 to +5.0 ps
     - +2.7, +9.9 ps
     - +2.5 to +6.5 ps
     - +4.4, +9.6 ps
   * - run 25 (release 1.3)
     - +13.8 to +20.4 ps
     - +19.5, +19.9 ps
     - +14.0 to +22.7 ps
     - +17.9, +18.6 ps
   * - trial 2
     - +5.3 to +13.3 ps
     - +10.1, +10.5 ps
     - +7.4 to +16.7 ps
     - +9.7, +10.4 ps

Flat setup is +58.5 ps and flat hold +8.2 ps at FF (+52.5 and +7.8 in run 25). Trials 1, 3 and 4 had no sign-off run and no flat reading.

Release 1.3's layouts with no step named
----------------------------------------

With commit 70c3bf4 and no step named, every stage of the base's three levels, B1's two ECO levels and the grade's three levels ran again in the trial build (the stages' inputs had changed), and every final DEF, SPEF, netlist and GDS equals run 25's byte for byte (32 files). The same held at commit f7c1147. The setting therefore changes nothing in release 1.3.

What it decided
---------------

The estimates' coupling share on the clock trunks is the larger part of the partitions' late arrival. Balancing the branches after global routing on nominal values (``balance``) moves the partitions' final arrival at SS from +8.9 to +20.6 ps to -3.6 to +9.6 ps (base) and from +9.8 to +15.5 ps to -5.1 to +11.7 ps (grade) in the flow's reading, with the tree unchanged; it cost 96 more cells at the grade's top and 0.9 ps of the flow's hold slack at the base's, and raised the base's bound. Building the tree on nominal values as well (``tree``) helps the grade's tile much further (port registers 6 to 9 ps nearer flat, a tree 33 ps shorter, half the top's hold buffers) and hurts the base's (a longer tree and 24 ps of setup on the ``cfg_clk`` crossing), for a reason not yet found. Release 1.2's +1.2 to +9.9 ps is not reached in any trial; part of the rest lies between the view-based balance and flat timing (trial 2's final report puts the grade's partitions -1.8 to +8.0 ps from the top's registers at SS, flat timing +5.3 to +13.3) and in branches that the balance after routing leaves up to 11.1 ps late with their buffers on SLVT.

Not done here: the other sign-off groups, the own checks other than the bound, B1 on trial 4, and a record and release with any setting. Taking it into a release needs the setting in ``flow/pec_tile.cfg.tcl`` (or the grade's configuration for the grade alone), a new layout of the base, B1 and grade tiles, B1's frozen lists from the script, a ``--record`` run and a ``--release`` run.
