Run 18: a crosstalk delay bound on the routed base revision
===========================================================

Sign-off times no crosstalk, and the top is laid out with the place-and-route tool's blanket noise cures off. ``make crosstalk LEVEL=pec_tile`` (commit 084f845) bounds the delay that coupling can add on a level's routed nets, from the coupling capacitance of the flow's extraction (``final.spef``). It was run on copies of the base revision's routed levels from the working build. Their final stages were made by the scripts and constraints of commit 7502691, this branch's base, as the input hashes of each stage record show. The same target ran on the cluster and the router, each with its own constraints.

Method
------

The check times func mode with the sign-off constraints (``SIGNOFF_MODE=func``) and the partitions by their views, once for setup at SS and once for hold at FF. Each run reads the SPEF three times. At the nominal factor 1 every coupling capacitance counts once to ground. At the bound it counts twice for setup at SS (every neighbour switching against the net) and not at all for hold at FF (every neighbour switching with it). A third reading takes factor 2 on late paths and 0 on early ones, so that the capture clock also moves against the launch. It is reported and not judged.

For every net the check takes the stage delay from each input arc of its driver through the wire to each sink, and reports the sink where the bound adds the most (setup) or takes the most (hold). The coupling of a net is the change of its wire capacitance between the two readings. Summed over the tile's nets it came to 13,666.3 fF at both corners, the file's own sum. A net whose slack at the bound falls below zero is listed with the end of its worst path, and every failing path is written out in full. The worst path of each clock group is cut at its start point, at nominal and at the bound.

The top's extraction reads the partitions as abstracts, so their own wires are hidden from it. The check measures the top's signal wire over each partition from the final DEF. For every net over a partition it adds twice the plate capacitance of its layer over a full plane on the partition's top layer for setup, and that plate once for hold, and scales the net's own delay per fF of coupling by it. For M7 over M6 the kit's extraction rules give at most 0.0639 fF/um, at any spacing. The tile's DEF holds no signal wire over a partition, so nothing was added in this run. The bad case ``wire_over`` of ``make crosstalk-bad`` exercises the sum: 1 mm of M7 over ``u_cluster0`` on net ``_00002_`` came to 63.94 fF, +251.14 ps at setup and -74.82 ps at hold.

Results
-------

The bound breaks timing at every level. ``make crosstalk`` ends with exit status 2 on each::

   crosstalk pec_tile: FAIL, setup -11.12 ps at the bound (+31.56 nominal), hold -13.29 ps (+2.70 nominal), 184 nets below zero
   crosstalk pec_cluster: FAIL, setup -14.49 ps at the bound (+22.12 nominal), hold +1.95 ps (+8.46 nominal), 2 nets below zero
   crosstalk pec_router: FAIL, setup -151.32 ps at the bound (+11.48 nominal), hold -0.98 ps (+9.89 nominal), 1135 nets below zero

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pec_tile``
     - ``pec_cluster``
     - ``pec_router``
   * - coupling, of all extracted capacitance
     - 13,666.3 of 33,648.4 fF (40.6%)
     - 6,526.1 of 30,047.5 fF (21.7%)
     - 15,674.2 of 42,223.9 fF (37.1%)
   * - nets with coupling
     - 5,337
     - 7,687
     - 9,169
   * - setup at SS, nominal: WNS, TNS, failing ends
     - +31.56, 0, 0
     - +22.12, 0, 0
     - +11.48, 0, 0
   * - setup at SS, bound
     - -11.12, -24.10, 3
     - -14.49, -14.49, 1
     - -151.32, -8,117.54, 221
   * - hold at FF, nominal
     - +2.70, 0, 0
     - +8.46, 0, 0
     - +9.89, 0, 0
   * - hold at FF, bound
     - -13.29, -677.26, 76
     - +1.95, 0, 0
     - -0.98, -0.98, 1
   * - late 2, early 0 (not judged): setup, hold WNS
     - -42.27, -39.33
     - -27.83, -7.97
     - -158.79, -15.62
   * - worst added delay at SS
     - 66.28 ps, ``net6479``
     - 58.66 ps, ``net5636``
     - 75.00 ps, ``net7706``
   * - worst lost delay at FF
     - 26.46 ps, ``net7170``
     - 35.85 ps, ``_07254_``
     - 32.66 ps, ``net7706``
   * - nets below zero at the bound
     - 184 (22 setup, 167 hold)
     - 2 (setup)
     - 1,135 (1,133 setup, 2 hold)
   * - time of one run of the target
     - 11.5 s
     - 19.1 s
     - 16.3 s

The nominal figures are those of the flow's extraction, which the flow's final reports also give (tile +31.6 ps setup at SS, +2.7 ps hold at FF). Sign-off's own extraction gave +41.0 and +4.9 ps in run 16.

At the top the clock tree decides most of it. The worst setup path runs from ``fab_in_data[79]`` into the router, and the worst hold path from ``mesh_n_in_data[55]`` into it. Both port budgets count from the mean clock arrival of the top's registers, and the reference register sits at the end of ``core_clk``'s tree, whose first four nets from the root carry 24% to 36% coupling. From the report:

.. list-table::
   :header-rows: 1

   * - Worst path at the bound, ps
     - setup nominal
     - setup bound
     - hold nominal
     - hold bound
   * - start point arrival
     - 847.18
     - 892.12 (+44.94)
     - 195.21
     - 170.13 (-25.08)
   * - data path
     - 138.67
     - 204.43 (+65.76)
     - 16.85
     - 15.58 (-1.27)
   * - required
     - 1,081.97
     - 1,085.43 (+3.46)
     - 209.07
     - 199.00 (-10.07)
   * - slack
     - +96.12
     - -11.12
     - +2.99
     - -13.29

The three setup failures are two fabric inputs into the router (``fab_in_data[79]`` and ``[89]``, whose input buffers and two inverters drive wires with 48% to 69% coupling, 14.3 to 31.1 ps added each) and ``mesh_w_out_valid`` from ``core_rst_sampled_n``, through nets with 53% to 77% coupling. Of the 76 hold failures, 72 are mesh inputs into the router (63 from the north, 5 from the east, 4 from the west), whose own nets lose at most 15.4 ps, and four are paths from ``core_clk`` into ``cfg_clk`` registers of ``u_regs``. ``cfg_clk`` reaches those through a chain of eleven delay buffers with short wires: on the worst of them, into ``u_regs.done_q``, the start point arrives 26.29 ps earlier at the bound and the required time only 3.40 ps earlier (+16.71 to -6.35 ps). The tile's 161 clock nets hold 93 with coupling (137.1 fF), each adding up to 7.48 ps at SS and losing up to 5.63 ps at FF.

The largest added delay, 66.28 ps, is on ``net6479``, the port buffer of ``axi_wstrb[1]`` (a delay cell) to its load, 64% of whose load is coupling. Its setup slack stays +487.70 ps at the bound, but its hold slack falls to +2.01 ps, and that of the AXI inputs to +0.59 ps at the least (``axi_araddr[5]``). The mesh and fabric buses that run in the channels along the partitions carry the largest couplings (``net7170``, the router's ``mesh_e_out_data[35]`` to its port buffer, 19.47 fF, 78%).

In the cluster the one failing end is ``u_fill.flit_data_q[25]`` from the port ``fill_flit[25]`` (``net4808`` adds 55.85 ps). In the router 221 setup ends fail, 189 of them in the output ports' flit registers and 184 of their paths starting at an input port's switch pointer (data path +195.58 ps on the worst, into ``g_output[8]``).

Bad inputs
----------

``make crosstalk-bad`` ran six cases against the routed tile in 37.5 s, and every one was refused for its own reason:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Refused with
   * - ``no_coupling``
     - the SPEF without its coupling lines
     - the timer finds no coupling capacitance
   * - ``added_section``
     - an inductance section after the first net, which the place-and-route tool reads without a word
     - section ``*INDUC`` is not read by this check
   * - ``dropped_net``
     - the SPEF without its first net
     - 1 loaded net without parasitics
   * - ``missing``
     - no SPEF
     - no extracted parasitics
   * - ``unmatched_sdc``
     - a false path from a port that the tile lacks, read after the tile's constraints
     - constraints match nothing
   * - ``wire_over``
     - a DEF whose first net on M7 also runs 1 mm over ``u_cluster0``
     - ``_00002_`` charged +251.14 / -74.82 ps, breaks timing

These cases need the routed tile, so ``make check-own-bad``, which CI runs without a layout, does not include them. ``make crosstalk`` is not among the own checks of ``make check-own`` either, since it fails on the base revision.

Not covered
-----------

* Glitch noise on quiet nets. Only delay is bounded.
* Timing windows. Every neighbour is taken to switch against the net (or with it) in the same cycle, so the bound is an upper one. The reading that also moves the capture clock is more pessimistic again (tile -42.27 ps setup, -39.33 ps hold) and is not judged.
* The slower input edge that a coupled net hands to the next stage counts in that stage's added delay, so nets without coupling can show some (up to 12.40 ps in the router).
* Wires of the partitions beside the top's. Within the extraction rules' coupling reach of a partition edge the top has 1,122.1 um of signal wire (M2 79.1, M3 181.2, M4 337.0, M5 321.6, M6 203.2 um), which the check measures and does not bound.
* Wires of the chip over the tile, in the M7 bands kept for the broadcast buses and on M8 and M9.
* Wires of the partitions over their SRAM macros, whose views hide their inside as the partitions' views do at the top.
* Scan shift mode, and corners other than SS for setup and FF for hold.
* The 1,200 MHz grade, which did not exist on this branch. It runs the same target with ``XTALK_DIR=build/g1200/pec_tile``, ``XTALK_SDC="constraints/grade_1200.sdc constraints/pec_tile.sdc"``, ``XTALK_VIEWS_pec_cluster``, ``XTALK_VIEWS_pec_router`` and ``XTALK_OUT`` set to its folders.
