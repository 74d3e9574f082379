Run 20: the 1,200 MHz grade's first layouts
===========================================

The grade's three levels were laid out from the B1 RTL with ``make synth layout LEVEL=... GRADE=1200`` (commits 1b19121 to 8d2609a), each partition with one input and one output budget (505 and 555 ps, the base's 300 and 250 ps inside kept against 805 ps), and the tile with the grade's edge budgets (mesh 403, fabric and the rest 416, AXI4-Lite 840 ps). Synthesis met 833 ps by its estimate at every level. The first tile came out with hold at FF of -0.8 ps in the flow's final report, on ``mesh_n_in_data`` into the router, and two stages were added after routing before sign-off: each partition's clock branch takes its thresholds by the extracted wires (8f770bc), and the setup swaps go by each cell's gain on its path (8d2609a). Sign-off then ran once on each configuration, and ``make grade-timing GRADE=1200`` timed the three sign-off runs alone and flat.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - Power on the workload
     - Failed
   * - ``pec_cluster_1200``
     - +17.6 ps
     - +9.6 ps
     - 20.22 mW
     - record (no row yet)
   * - ``pec_router_1200``
     - +34.4 ps
     - +5.2 ps
     - 22.67 mW
     - record
   * - ``pec_tile_1200``
     - +16.5 ps
     - +8.6 ps
     - 105.76 mW
     - record, levels (the partitions' reports say FAIL for want of a record), goals

Every other check passed at all three levels. The goal that failed is the outline: ``die_area_um2`` 76,345 against at most 76,100. The cluster's logic, synthesized for 833 ps, had widened its core by one step of 0.432 um, and the tile by twice that, to 268.272 um. The grade now keeps the base's outlines (7658a89).

Flat timing
-----------

``make grade-timing GRADE=1200`` on the three sign-off runs (30 s):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS at SS
     - Failing
     - Hold WNS at FF
     - Failing
   * - ``pec_cluster``
     - +16.9 ps
     - 0
     - +9.7 ps
     - 0
   * - ``pec_router``
     - +33.4 ps
     - 0
     - +5.2 ps
     - 0
   * - ``pec_tile``, partitions by their views
     - +16.5 ps
     - 0
     - +2.9 ps
     - 0
   * - flat
     - +16.5 ps
     - 0
     - +2.9 ps
     - 0

No endpoint failed at any level. The worst flat path is the top's reduction (``u_reduce.raw_q[0]`` to ``pairs_q[13]``), and the classes that failed in run 17 now pass by at least +34.8 ps (decoder), +39.9 ps (PE) and +38.7 ps (psum).

Pin groups taken apart
----------------------

The flat decomposition at SS gives, for the worst path through each partition pin group, the outside share (the launch clock beyond the mean, and the delay outside the partition) and the partition's share, against 805 ps. The budgets of run 21 split each path's slack evenly between the two and round to 5 ps (``scripts/grade_budgets.py``). The router's fabric ready pins were taken out of the fabric group for run 21, because ``fab_out_ready`` drives a clock gate whose clock comes 92 ps before the router's mean arrival; their figures come from a second session of the same runs.

.. list-table::
   :header-rows: 1

   * - Partition, group
     - In: outside / partition / slack
     - Budget in
     - Out: outside / partition / slack
     - Budget out
   * - cluster pass
     - 413.4 / 221.7 / +169.8
     - 500
     - 544.0 / 182.8 / +78.3
     - 585
   * - cluster fill
     - 183.1 / 216.4 / +405.5
     - 385
     - 190.1 / 147.7 / +467.2
     - 425
   * - cluster drain and ``mac_count``
     - 325.2 / 260.2 / +219.7
     - 435
     - 430.6 / 180.9 / +193.5
     - 525
   * - cluster control and scan
     - 547.4 / 236.9 / +20.7
     - 560
     - 577.9 / 174.7 / +52.3
     - 605
   * - router mesh
     - 504.0 / 223.6 / +77.4
     - 545
     - 590.0 / 153.6 / +61.3
     - 620
   * - router fabric data and valid
     - 542.9 / 239.7 / +22.4
     - 555
     - 547.6 / 196.6 / +60.8
     - 580
   * - router fabric ready
     - 503.0 / 258.8 / +43.2
     - 525
     - 528.3 / 176.7 / +100.0
     - 580
   * - router fill (``clu_*``)
     - 157.0 / 180.9 / +467.2
     - 390
     - 222.8 / 176.7 / +405.5
     - 425
   * - router drain (``os_*``)
     - 161.7 / 210.5 / +432.8
     - 380
     - 423.5 / 209.3 / +172.3
     - 510
   * - router pass (``gbf_*``)
     - 304.5 / 184.6 / +315.9
     - 460
     - 502.5 / 197.7 / +104.7
     - 555
   * - router control and scan
     - 494.5 / 234.4 / +76.1
     - 535
     - 588.8 / 165.1 / +51.0
     - 615

Six groups had used more than the single budget of 505 or 555 ps outside (cluster control in and out, router fabric in, mesh out, control out and fabric out) and passed flat only because their partition's side was short.

The router's input budget
-------------------------

The router's worst base path (``gbf_valid`` into ``u_gb_inject``) was taken to lose its budget to a mean arrival that the SRAMs, as sinks of the tree, had made later. The port registers' arrivals say otherwise. In the base router (run 17) the pass group's 29 capture registers sit 0.8 to 5.3 ps before the mean and the worst path's register 0.9 ps before it, and here the router's input groups' capture registers sit 4.3 to 11.8 ps before the mean. Of the 35.6 ps by which the base path's capture came before its budget's start, 34.7 ps is the clock derate. The budget counts from the reference register's late arrival (217.8 ps) and the capture from the port register's early one (182.2 ps), and the timer credits no common clock path between a reference pin and a register. That loss is the same on every partition input at the same depth of tree, so the grade budgets above, which come from flat paths, already carry it; the reference is sign-off's (``at_mean_arrival``) and was not changed.

The top's clock
---------------

``final.blocks.rpt`` of the first tile put the partitions +2.3 to +9.8 ps after the top's registers at FF and +14.6 to +28.0 ps at SS, where the global routes had put them within 5 ps. With each partition's branch given its thresholds after routing, the tile of this run had them at -2.1 to +4.0 ps at FF and -2.1 to +8.4 ps at SS. Its top held 1,161 hold buffers (the base's 640), 445 of them on paths from the register bank (``cfg_clk``) into the sequencer: ``cfg_clk``'s root delay was set at SS, which left its registers 22 ps before ``core_clk``'s at FF (core_clk 223 to 256 ps, cfg_clk 224 ps mean). Run 21 sets that delay at FF.

Crosstalk
---------

``make crosstalk GRADE=1200`` (run 18's method) on the first tile, cluster and router:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, nominal / bound
     - Hold at FF, nominal / bound
     - Nets below zero
   * - ``pec_tile``
     - +6.52 / -23.16 ps
     - +5.17 / -8.82 ps
     - 262
   * - ``pec_cluster``
     - +14.39 / -22.71 ps
     - +10.43 / -0.81 ps
     - 37
   * - ``pec_router``
     - +28.90 / -124.11 ps
     - +5.72 / -1.14 ps
     - 802

At the top the worst setup path (``fab_in_data[77]`` into the router) moves its start by +54.9 ps at the bound, through the coupling of ``core_clk``'s tree under the budget's reference register, against +15.9 ps at the capture and +28.8 ps of data.

Not done in this run: the own checks at the grade, the equivalence proofs of the grade's final netlists (run 21 has them), shift-mode flat timing, and the mesh timing of three grade tiles.
