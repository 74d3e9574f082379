Run 24: the crosstalk bound closed at every level
=================================================

The mends that run 23's cause calls for were tried first on the router's own routed layout, where the bound takes minutes, then taken to every level of the base, B1 and the 1,200 MHz grade (commits a937229 to 0bebbbf; plan, Crosstalk). Every figure of the final rows below comes from the working build of commit 0bebbbf: ``make synth layout LEVEL=...`` for each level, with and without ``GRADE=1200``, then ``make b1``, then ``make crosstalk`` for each level (B1 through ``make own-check CHECK=crosstalk`` with the B1 folders, as ``make b1-check-own`` runs it). The data nets' reading is judged; setup at SS, hold at FF, in ps.

Trials on the router
--------------------

The first trials were laid out in earlier builds from flow states that were not committed; their builds are gone, and their figures stand here as their crosstalk reports gave them.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Grade router at the bound: setup / hold
   * - release 1.2 (run 23)
     - none
     - -168.46 / -9.79
   * - 1
     - the estimates' signal capacitance raised by 0.4 at SS and lowered by 0.4 at FF
     - -31.6 / not kept
   * - 2
     - alone: double spacing on nets chosen by length on M5 in the logic column
     - -109, with global routing over capacity in the column; not kept
   * - 3
     - 1, a 50 um wire length limit on repair, scan ports joined after the timing-driven placement
     - -38.7 / +8.0
   * - 4
     - 3, and the threshold swaps after routing judged at the bound (61 swaps)
     - -4.14 / +2.85
   * - 5
     - 4, the chains' first and last flops nearest their ports, the cluster at 0.4 too
     - the bound passed; nominal setup -27.5 on ``fab_out_ready`` into the fabric output gate's enable
   * - 6
     - 5, a copy of a clock gate's enable driver placed at the gate
     - tile stopped at the clock-tree stage: a copy's name was taken twice (fixed in ee22b7c)

Trial 5 passed the bound at every other level (base cluster +36.32 / +10.84, router +7.20 / +8.25, tile +47.52 / +4.74; grade cluster +30.65 / +11.07, tile +32.33 / +5.60). The enable's OR2 sat 64 um from its gate, which the tree clocks about 96 ps before the registers' mean; trial 6 places a copy at the gate.

The clock tree's lower levels
-----------------------------

On the base router of trial 6 (now with unique copy names), every clock net without a non-default rule was given the tree's double-spacing rule (419 leaf and gate-output nets). The router's own layout, before and after:

.. list-table::
   :header-rows: 1

   * - Base router
     - Without
     - With
   * - clock nets' coupling
     - 281.9 fF (2.0% of the level's)
     - 119.3 fF (0.8%)
   * - nominal setup / hold
     - +36.50 / +6.65
     - +45.19 / +6.81
   * - data nets at the bound
     - +9.28 / +6.65
     - +7.93 / +6.81
   * - late 2, early 0, clock nets included
     - -23.91 / -6.91
     - -6.70 / -1.51
   * - detailed routing
     - 0 violations
     - 0 violations

Every level takes it (``clock_ndr_lower``, commit c34c3f9).

The last miss
-------------

With all of the above the grade router missed hold at the bound by -1.40 ps on six nets, at its input ports (``mesh_n_in_valid`` into ``edge_valid[0]``: +9.66 ps nominal, a margin of 8 ps in the flow, 10.66 ps lost on the port buffer's net, 50% of it coupling). Its hold repair now aims 14 ps past zero (commit f850916), which passed with +10.01 ps for 242 more cells.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2: data nets at the bound
     - This run: data nets at the bound
     - Nominal
     - Every net at the bound (not judged)
     - Late 2, early 0 (not judged): before / after
     - Coupling share of the extracted capacitance
   * - base ``pec_cluster``
     - -13.15 / +0.89, 2 nets
     - +32.88 / +9.77
     - +32.88 / +12.33
     - +33.66 / +9.33
     - -27.83 / -7.97; +28.02 / +5.58
     - 20.2%
   * - base ``pec_router``
     - -151.23 / -1.18, 1,066 nets
     - +7.93 / +6.81
     - +45.19 / +6.81
     - +5.73 / +7.67
     - -158.79 / -15.62; -6.70 / -1.51
     - 34.7% (37.1%)
   * - base ``pec_tile``
     - -13.32 / -0.22, 8 nets
     - +32.86 / +3.87
     - +40.69 / +9.27
     - +42.19 / -0.32
     - -42.27 / -39.33; +8.85 / -21.46
     - 35.8%
   * - B1 ``pec_cluster_b1``
     - (as the base)
     - +32.88 / +10.06
     - +32.88 / +12.33
     - +33.66 / +10.22
     - +28.03 / +6.47
     - 20.2%
   * - B1 ``pec_tile_b1``
     - (as the base)
     - +32.88 / +3.94
     - +40.69 / +9.27
     - +42.20 / +0.13
     - +8.85 / -21.00
     - 35.8%
   * - grade ``pec_cluster``
     - -2.19 / +0.60, 9 nets
     - +34.76 / +12.09
     - +42.49 / +12.38
     - +34.39 / +12.15
     - -14.15 / -3.11; +29.31 / +7.62
     - 19.4%
   * - grade ``pec_router``
     - -168.46 / -9.79, 1,072 nets
     - +2.18 / +10.01
     - +16.01 / +13.74
     - +1.71 / +8.25
     - -168.48 / -24.25; -19.33 / -0.66
     - 33.5% (37.9%)
   * - grade ``pec_tile``
     - +13.98 / +0.98, with 14 spaced nets
     - +46.02 / +7.82
     - +59.32 / +7.82
     - +50.65 / +7.82
     - -8.32 / -11.03; +35.57 / -3.47
     - 36.9%

The bound passes at every level of the three products with no net listed and no spaced-net list. The release 1.2 figures are runs 19 and 21 and, for the routers, run 23's rebuild of them; the base's "late 2, early 0" before-figures are run 19's. The router's clock nets carry 119.3 fF (base) and 113.5 fF (grade) of coupling, against 279.6 and 254.7 fF before.

What the bound cost
-------------------

Placed cells by class (``make cell-classes``), this run against release 1.2 (runs 16 and 21):

.. list-table::
   :header-rows: 1

   * - Class
     - base cluster
     - base router
     - base top
     - base tile in all
     - grade tile in all
   * - setup rebuffers
     - 771 (506)
     - 392 (291)
     - 1,224 (738)
     - 4,700 (3,053)
     - 4,525 (3,173)
   * - hold buffers
     - 400 (312)
     - 821 (667)
     - 710 (640)
     - 3,131 (2,555)
     - 3,873 (2,443)
   * - slew repeaters
     - 158 (133)
     - 767 (168)
     - 436 (208)
     - 1,835 (908)
     - 1,766 (723)
   * - logic rebuilt by repair
     - 146 (174)
     - 309 (486)
     - 212 (377)
     - 1,105 (1,559)
     - 3,136 (1,147)
   * - clock tree
     - 300 (302)
     - 365 (377)
     - 331 (198)
     - 1,896 (1,783)
     - 1,989 (1,819)
   * - placed
     - 25,941 (25,625)
     - 19,171 (18,410)
     - 13,882 (13,087)
     - 136,817 (133,997)
     - 138,894 (134,201)

The tile gains 2,820 cells in the base and 4,693 in the grade. Repair now sizes and buffers for 40% more wire capacitance at SS, which is the setup rebuffers' and slew repeaters' rise; the router's 50 um length limit alone accounts for most of its 599 more slew repeaters. Hold repair sees 40% less at FF, and so pads more: hold buffers rise at every level, most in the grade router (1,158 against 474), whose margin is also 14 ps. The grade cluster rebuilds more logic in repair (668 against 180 a copy). The top's clock-tree class now holds the enable drivers' copies (40 in the base, 33 in the grade) beside the tree builder's copies of clock gates (77 and 72 in this run). The SLVT share rose to 11.6%, 1.9% and 12.5% in the base (9.6%, 2.3%, 10.7%) and 13.8%, 2.6% and 12.6% in the grade (11.5%, 2.5%, 12.2%), all under the 35% limit.

The top's hold buffers on scan hops rose from 19 to 129 (base) and from 39 to 182 (grade), while those on functional paths fell from 618 to 577 and from 511 to 476 (``make hold-paths LEVEL=pec_tile``). The top's chains now begin and end at the flops nearest their ports, and hold repair reads the FF estimates without coupling; which of the two adds the scan hops' buffers was not separated.

Not judged here: sign-off's figures of these layouts, which run 25 gives.
