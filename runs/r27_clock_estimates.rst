Run 27: the grade's top with its clocks on nominal wire estimates (trial)
========================================================================

Run 25 tied the grade partitions' late port registers at the top to the wire estimates: run 24's ``coupling_estimate`` of 0.4 raises every layer's capacitance by 40% at SS and lowers it by 40% at FF, and the estimates price clock trunks by those layers as well. This run tries the mend on the grade's tile, in a build of its own started from run 25's grade build, while release 1.3 (run 26) ran from its own clean checkout.

The change
----------

Commit f7c1147 adds ``clock_estimate_nominal``. A level that sets it puts the layers at nominal values (``set_wire_values 0.0``) while the clock tree is built and its partitions and ``cfg_clk`` are balanced, while the partitions' branches are balanced after global routing, and for the tree stage's ``clock_tree.blocks.rpt``; the coupling share comes back for every repair. No level sets it in that commit. With it off, every level of the base, B1 and the grade rebuilds byte for byte (below), so release 1.3's layouts stand as they are.

Two trials, each with ``set clock_estimate_nominal 1`` added to ``flow/pec_tile.cfg.tcl`` in the trial build only, and the grade's partitions unchanged (their final DEF and SPEF equal run 25's byte for byte):

* Trial 1 held the layers nominal only around the balance after global routing. It also gave the tree stage a nominal ``set_wire_rc -clock``, and the tree stage came out byte for byte as run 25's: the estimates price clock trunks by their layers, not by the clock wire values.
* Trial 2 is the change as committed: the tree, its balances and both reports at nominal values.

The flow's reports
------------------

Each partition's mean register arrival (its pin's arrival plus its view's insertion) against the top's registers, in ps; a minus sign is early. ``final.blocks.rpt`` reads the flow's extraction after the last stage.

.. list-table::
   :header-rows: 1

   * - Grade tile
     - Tree stage, SS / FF (estimates)
     - After global routing, as found (estimates)
     - As routed, before the swaps
     - Final, SS
     - Final, FF
   * - run 25
     - -16.7 to -14.0 / +9.3 to +17.9
     - -35.7 to -24.0 (one buffer added to each branch)
     - +19.0 to +31.9
     - +9.8 to +15.5
     - +11.5 to +19.2
   * - trial 1
     - as run 25
     - -8.7 to +8.9 (one buffer added, at cluster 3)
     - +6.1 to +19.6
     - -5.1 to +11.7
     - +4.8 to +9.6
   * - trial 2
     - -5.1 to +1.5 / +1.3 to +8.2
     - -11.1 to +9.2 (two buffers added, two resized)
     - +12.9 to +18.5
     - -1.8 to +8.0
     - +3.4 to +11.0

On nominal estimates the tree builder also built a shorter tree: the top's registers' mean arrival on the extracted wires fell from 322.6 to 289.9 ps at SS (174.9 ps at FF, against 193.6). The top has 13,677 placed cells and 2,742 buffers after routing, against 14,019 and 3,183 in run 25 (13,517 and 13,522 after the tree stage, so the difference comes from the repairs after global routing). By ``make hold-paths`` and ``make cell-classes`` on trial 2, the top's hold buffers fell from 663 to 323: 462 to 213 on functional register paths (median launch-to-capture skew +30.9 to +21.8 ps) and 182 to 103 on scan hops; the tile's placed cells fell from 138,894 to 138,552. ``cfg_clk``'s root took nine delay buffers as before; by the flow's report after the swaps it now arrives 4.3 ps after ``core_clk`` at FF, where run 25 had it 7.2 ps before.

Sign-off and flat timing
------------------------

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

Flat setup is +58.5 ps and flat hold +8.2 ps at FF (+52.5 and +7.8 in run 25).

Release 1.3's layouts with the switch off
-----------------------------------------

With commit f7c1147 and no level setting the switch, every stage of the base's three levels, B1's two ECO levels and the grade's three levels ran again in the trial build (the stages' inputs had changed), and every final DEF, SPEF, netlist and GDS equals run 25's byte for byte. The switch therefore changes nothing in release 1.3.

What it decided
---------------

The estimates' coupling share on the clock trunks is the larger part of the partitions' late arrival: on nominal estimates the grade's partitions' port registers come 6 to 9 ps nearer the top's registers flat, the tree is 33 ps shorter and the top needs 342 fewer cells (340 fewer hold buffers). Release 1.2's +1.2 to +9.9 ps is not reached; the rest lies between the view-based balance and flat timing (the flow's final report puts the partitions -1.8 to +8.0 ps from the top's registers at SS, flat timing +5.3 to +13.3) and in the branches that the balance after routing leaves up to 11.1 ps late with their buffers on SLVT.

Not done here: the base tile and B1 with the switch on, the crosstalk bound, the other sign-off groups and the own checks on trial 2, and a record and release with it. Turning it on takes ``set clock_estimate_nominal 1`` in ``flow/pec_tile.cfg.tcl``, a new layout of the base, B1 and grade tiles, B1's frozen lists from the script, a ``--record`` run and a release.
