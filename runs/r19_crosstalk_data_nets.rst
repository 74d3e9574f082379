Run 19: the crosstalk bound on the data nets, base revision and 1,200 MHz grade
================================================================================

In run 18 most of the tile's failures at the bound came from the coupling of ``core_clk``'s tree, which moves the register that the port budgets count from. The flow has no shielding, and the upper levels of the tree already run on the double-spacing non-default rule, so the layout cannot reduce that part. ``make crosstalk`` (commit b8415dd) now judges the data nets at the bound with every clock net held at the nominal factor, and reports the full bound beside it. It was run on copies of the routed base revision (the layouts of run 18, whose tile figures it repeats exactly) and on copies of the 1,200 MHz grade's three levels, with ``GRADE=1200``. The grade's final stages were made by the scripts and constraints of commit e4998bf, as the input hashes of each stage record. Their parasitics begin with the SHA-256 digests ``3543dc77e049`` (tile), ``37ee2a35964c`` (cluster) and ``e8d716114173`` (router).

Method
------

A clock net is one whose driver carries a clock, or a clock's source port: 197 nets at the base tile, where run 18 counted only the tree builder's 161 ``clknet`` nets. Each timer run reads the SPEF at nominal and at the bound, as before. It then writes the clock nets' own sections of the SPEF, with its header, name map and ports, into the check's folder, and reads that file at factor 1 over the bound. The reader replaces only the nets that a file holds, so the data nets keep the bound. This is exact only because each coupling capacitance is listed under both of its nets, each net charging its own share to ground. The check now refuses a SPEF that lists a coupling under one net only. Every level of both layouts passed (363,836 to 526,674 coupling capacitances).

The check also compares every timed net's wire capacitance in the data-net reading with the one it should have. At the base tile all 197 clock nets had their nominal wire and all 14,837 data nets that of the bound, in both runs. The clock net with the most coupling and its most coupled data neighbour, from the report (fF):

.. list-table::
   :header-rows: 1

   * - Net at the base tile, SS
     - nominal
     - bound
     - data-net reading
   * - ``clknet_3_0_0_core_clk`` (clock)
     - 20.0039
     - 28.1466
     - 20.0039
   * - ``net8060`` (data, 2.27 fF to it)
     - 19.1267
     - 33.4104
     - 33.4104

The verdict, the failing paths and the list of failing nets go by this reading. A failing net's path end is the end of its worst path over every clock group. The check had taken the first group's path before, which at the grade tile named ``u_regs.rdata[2]`` (a passing end in the ``cfg_clk`` group) for nets whose worst path ends at ``u_sequencer.log2s_q[0]``.

Results
-------

Every level fails on its data nets alone. Slack is in ps, setup at SS and hold at FF. Nets below zero are given as setup / hold, and in the data-net reading they count data nets only.

.. list-table::
   :header-rows: 1

   * - Level
     - Reading
     - Setup WNS
     - TNS
     - Failing ends
     - Hold WNS
     - TNS
     - Failing ends
     - Nets below zero
   * - base ``pec_tile``
     - nominal
     - +31.56
     - 0
     - 0
     - +2.70
     - 0
     - 0
     - 0 / 0
   * -
     - bound, every net
     - -11.12
     - -24.10
     - 3
     - -13.29
     - -677.26
     - 76
     - 22 / 167
   * -
     - data nets, judged
     - -13.32
     - -13.32
     - 1
     - -0.22
     - -0.22
     - 1
     - 5 / 3
   * -
     - late 2, early 0
     - -42.27
     - -344.43
     - 22
     - -39.33
     - -5,478.52
     - 401
     -
   * - base ``pec_cluster``
     - nominal
     - +22.12
     - 0
     - 0
     - +8.46
     - 0
     - 0
     - 0 / 0
   * -
     - bound, every net
     - -14.49
     - -14.49
     - 1
     - +1.95
     - 0
     - 0
     - 2 / 0
   * -
     - data nets, judged
     - -13.15
     - -13.15
     - 1
     - +0.89
     - 0
     - 0
     - 2 / 0
   * -
     - late 2, early 0
     - -27.83
     - -27.83
     - 1
     - -7.97
     - -65.94
     - 26
     -
   * - base ``pec_router``
     - nominal
     - +11.48
     - 0
     - 0
     - +9.89
     - 0
     - 0
     - 0 / 0
   * -
     - bound, every net
     - -151.32
     - -8,117.54
     - 221
     - -0.98
     - -0.98
     - 1
     - 1,133 / 2
   * -
     - data nets, judged
     - -151.23
     - -7,803.34
     - 214
     - -1.18
     - -1.21
     - 2
     - 1,066 / 5
   * -
     - late 2, early 0
     - -158.79
     - -11,711.25
     - 341
     - -15.62
     - -1,048.11
     - 207
     -
   * - grade ``pec_tile``
     - nominal
     - +6.52
     - 0
     - 0
     - +5.17
     - 0
     - 0
     - 0 / 0
   * -
     - bound, every net
     - -23.16
     - -196.70
     - 23
     - -8.82
     - -106.70
     - 53
     - 140 / 130
   * -
     - data nets, judged
     - -27.22
     - -130.09
     - 12
     - -8.70
     - -37.92
     - 14
     - 163 / 42
   * -
     - late 2, early 0
     - -82.74
     - -6,353.33
     - 236
     - -69.21
     - -13,822.20
     - 548
     -
   * - grade ``pec_cluster``
     - nominal
     - +14.39
     - 0
     - 0
     - +10.43
     - 0
     - 0
     - 0 / 0
   * -
     - bound, every net
     - -22.71
     - -25.74
     - 2
     - -0.81
     - -0.81
     - 1
     - 35 / 2
   * -
     - data nets, judged
     - -20.66
     - -24.31
     - 2
     - -1.23
     - -1.23
     - 1
     - 23 / 2
   * -
     - late 2, early 0
     - -28.46
     - -42.43
     - 4
     - -7.03
     - -16.38
     - 6
     -
   * - grade ``pec_router``
     - nominal
     - +28.90
     - 0
     - 0
     - +5.72
     - 0
     - 0
     - 0 / 0
   * -
     - bound, every net
     - -124.11
     - -2,451.60
     - 102
     - -1.14
     - -2.33
     - 4
     - 794 / 8
   * -
     - data nets, judged
     - -125.38
     - -2,567.71
     - 104
     - -1.27
     - -3.40
     - 4
     - 775 / 8
   * -
     - late 2, early 0
     - -140.38
     - -4,427.15
     - 177
     - -18.25
     - -3,064.35
     - 464
     -

At the tiles the clock tree decides most failing ends. At the base tile all 76 hold ends that fail at the full bound pass once the clock nets are at nominal, and the one hold failure of the data nets (``axi_araddr[5]`` into ``u_regs.read_word_q[3]``, -0.22 ps) passes at the full bound (+0.60 ps). At the grade tile the clock tree's coupling raises the failing ends from 12 to 23 for setup and from 14 to 53 for hold. Holding the clock nets at nominal can make setup worse, because the capture clock then gains nothing either. The worst setup path of the base tile, from the report:

.. list-table::
   :header-rows: 1

   * - ``core_rst_sampled_n`` to ``mesh_w_out_valid``, ps at SS
     - nominal
     - bound, every net
     - data nets
   * - start point arrival
     - 430.66
     - 479.37 (+48.71)
     - 442.99 (+12.33)
   * - data path
     - 260.31
     - 366.85 (+106.54)
     - 366.85 (+106.54)
   * - required
     - 796.52
     - 836.78 (+40.26)
     - 796.52 (+0.00)
   * - slack
     - +105.55
     - -9.44
     - -13.32

The start point still moves in the data-net reading because the register's clock-to-output delay grows with its own output net's coupling. In the partitions the clock tree changes the figures little (cluster setup -13.15 to -14.49 ps, router -151.23 to -151.32 ps).

The trunk on the non-default rule is 19 nets at the base tile and 22 at the grade tile, and carries 31.7 of the clock nets' 145.7 fF of coupling (45.2 of 160.7 fF at the grade). The rest lies on lower levels of the tree and on the clock gates' outputs, which do not carry the rule.

The failing data nets are written one DEF name a line to ``build/checks/crosstalk/LEVEL.failing_nets.txt`` and, for the grade, ``build/g1200/checks/crosstalk/LEVEL.failing_nets.txt`` (8, 2 and 1,071 nets in the base revision, 205, 25 and 783 in the grade). Every name was found in the routed database of its level. A listed net is one whose slack falls below zero, whether or not it carries coupling itself. Of the grade tile's 205 nets, 63 are coupled. By path end, with the coupled nets (coupling, share of the net's load):

.. list-table::
   :header-rows: 1

   * - Side
     - Path end
     - Slack
     - Nets
     - Coupled nets
   * - setup
     - ``u_reduce.sum_q[66]``
     - -27.22
     - 23
     - ``net8061`` 13.10 fF 62%, ``net8475`` 10.46 fF 62%, ``_09010_`` 10.02 fF 63%, ``net8476`` 9.43 fF 62%, ``_01133_`` 3.68 fF 48%, ``_01129_`` 1.10 fF 22%
   * - setup
     - ``u_sequencer.log2s_q[0]``
     - -24.82
     - 10
     - ``_03101_`` 1.86 fF 35%, ``net9768`` 1.83 fF 46%, ``_00254_`` 0.14 fF 9%
   * - setup
     - ``u_reduce.pairs_q[13]``
     - -20.60
     - 32
     - ``_01246_`` 5.62 fF 48%, ``_10968_`` 4.45 fF 56%, ``_01319_`` 2.38 fF 30%, ``net8887`` 2.28 fF 36%, ``net8888`` 1.92 fF 34%
   * - setup
     - ``sat_flag_q``
     - -18.64
     - 19
     - ``_01933_`` 4.33 fF 38%, ``_03512_`` 3.12 fF 39%, ``_03514_`` 2.79 fF 37%, ``_10895_`` 0.96 fF 24%, ``u_regs.status_w1c_strobe`` 0.93 fF 24%, ``_03578_`` 0.92 fF 11%, ``_01821_`` 0.85 fF 14%, ``net10006`` 0.26 fF 21%
   * - setup
     - ``u_reduce.pairs_q[67]``
     - -9.90
     - 22
     - ``net8115`` 11.12 fF 62%, ``_10974_`` 9.77 fF 69%, ``net8766`` 8.18 fF 62%, ``net8764`` 6.95 fF 54%, ``net7877`` 5.16 fF 42%
   * - setup
     - ``mesh_e_out_data[29]``
     - -7.62
     - 2
     - ``net7251`` 18.45 fF 74%
   * - setup
     - ``u_reduce.sum_q[76]``
     - -7.23
     - 26
     - ``_01136_`` 8.77 fF 71%, ``net7833`` 8.60 fF 64%, ``net8657`` 7.68 fF 44%, ``net8654`` 7.04 fF 65%, ``net8656`` 4.79 fF 52%, ``net7834`` 3.77 fF 43%
   * - setup
     - ``u_reduce.sum_q[50]``
     - -5.57
     - 21
     - ``net7808`` 11.51 fF 74%, ``net7809`` 10.16 fF 50%
   * - setup
     - ``u_reduce.pairs_q[55]``
     - -4.28
     - 4
     - ``_09360_`` 14.68 fF 74%, ``net8774`` 6.03 fF 71%, ``net8773`` 4.55 fF 61%
   * - setup
     - ``fab_out_data[91]``
     - -2.62
     - 2
     - ``net7217`` 14.87 fF 61%, ``fab_out_data[91]`` 0.57 fF 3%
   * - setup
     - ``u_reduce.sum_q[49]``
     - -0.88
     - 1
     - none
   * - setup
     - ``u_reduce.sum_q[51]``
     - -0.70
     - 1
     - none
   * - hold
     - ``u_regs.write_data_q[22]``
     - -8.70
     - 3
     - ``net6548`` 4.45 fF 64%, ``axi_wdata[22]`` 0.25 fF 31%
   * - hold
     - ``u_regs.write_data_q[28]``
     - -4.21
     - 3
     - ``net6554`` 2.47 fF 42%, ``axi_wdata[28]`` 0.13 fF 18%
   * - hold
     - ``u_regs.write_data_q[18]``
     - -3.56
     - 3
     - ``net6543`` 4.63 fF 58%
   * - hold
     - ``u_regs.write_data_q[17]``
     - -3.46
     - 3
     - ``net6542`` 3.36 fF 52%, ``axi_wdata[17]`` 0.29 fF 21%
   * - hold
     - ``u_regs.write_data_q[4]``
     - -3.45
     - 3
     - ``net6560`` 3.95 fF 54%, ``axi_wdata[4]`` 0.21 fF 28%
   * - hold
     - ``u_regs.write_data_q[7]``
     - -3.38
     - 3
     - ``net6563`` 3.20 fF 50%, ``axi_wdata[7]`` 0.10 fF 10%
   * - hold
     - ``u_regs.write_data_q[13]``
     - -2.71
     - 3
     - ``net6538`` 1.63 fF 32%, ``axi_wdata[13]`` 0.23 fF 22%
   * - hold
     - ``u_regs.write_data_q[3]``
     - -2.44
     - 3
     - ``net6559`` 2.70 fF 42%
   * - hold
     - ``u_regs.write_data_q[11]``
     - -2.14
     - 3
     - ``net6536`` 2.58 fF 42%
   * - hold
     - ``u_regs.write_data_q[20]``
     - -2.07
     - 3
     - ``net6546`` 3.57 fF 50%, ``axi_wdata[20]`` 0.10 fF 12%
   * - hold
     - ``u_regs.write_data_q[19]``
     - -0.76
     - 3
     - ``net6544`` 3.44 fF 47%
   * - hold
     - ``u_regs.write_data_q[25]``
     - -0.56
     - 3
     - ``net6551`` 1.28 fF 24%, ``axi_wdata[25]`` 0.11 fF 18%
   * - hold
     - ``u_regs.write_data_q[5]``
     - -0.32
     - 3
     - ``net6561`` 1.90 fF 32%
   * - hold
     - ``u_regs.write_data_q[6]``
     - -0.18
     - 3
     - ``net6562`` 1.60 fF 28%

The setup failures end at the reduction's ``sum_q`` and ``pairs_q`` registers, at ``sat_flag_q``, at ``u_sequencer.log2s_q[0]`` and at two output ports. The hold failures are AXI write data into ``u_regs.write_data_q``, each through the net of its input buffer (``net65xx``), which carries 24% to 64% coupling. The base tile's eight nets are ``_01925_``, ``mesh_w_out_valid``, ``net7448``, ``net8060`` and ``net8064`` (setup, to ``mesh_w_out_valid``) and ``_10254_``, ``axi_araddr[5]`` and ``net6427`` (hold, to ``u_regs.read_word_q[3]``).

One run of the target took 17 to 45 s at each level. The grade tile, run twice, gave the same tables, report and list.

Bad inputs
----------

``make crosstalk-bad`` ran eleven cases against the routed base tile in 107.5 s. The six of run 18 were refused as before, and the five new ones ended in 'cannot judge':

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Refused with
   * - ``one_sided``
     - the SPEF with the first coupling line taken off its first net only
     - 1 group of coupling capacitances not listed alike under both of its nets
   * - ``clock_missing``
     - no clock nets' SPEF
     - no clock-net parasitics
   * - ``clock_empty``
     - an empty clock nets' SPEF
     - the reader's syntax error on the file
   * - ``clock_first_net``
     - the SPEF's first net (``_00001_``, a data net) alone
     - 105 clock nets not at nominal, and 1 data net not at the bound
   * - ``clock_whole_file``
     - the whole SPEF in place of the clock nets'
     - 5,232 data nets not at the bound

Not covered
-----------

* Nets on a failing path that carry no coupling are listed too (142 of the grade tile's 205), so spacing them alone gains nothing. Their stage delay can still grow with the slower edge of a coupled net ahead of them.
* The clock tree's coupling is reported and not judged. Whether the non-default rule on the tree's lower levels, which carry most of the clock nets' coupling, would reduce it was not examined.
* Everything that run 18 leaves out: glitch noise, timing windows, the partitions' wires beside the top's, the chip's wires over the tile, scan shift mode and other corners.
* The grade's layouts in the working build were laid out again after the copies were taken, so these figures hold for the digests above only.
