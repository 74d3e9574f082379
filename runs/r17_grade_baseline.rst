Run 17: the release 1.1 layouts at the 1,200 MHz grade's constraints
=====================================================================

The 1,200 MHz grade is laid out from the B1 RTL, so its starting point is the B1 configuration of release 1.1 (run 16, commit ba14eae): ``pec_cluster_b1``, ``pec_router`` and ``pec_tile_b1``. Their sign-off runs' own final netlists and parasitics (``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``), the partitions' views and LEFs were copied into the build folder, and ``make views`` wrote the SRAM views. ``make grade-timing`` then timed them at the grade's periods and budgets, ``constraints/grade_1200/grade.sdc`` read ahead of each level's own constraints with ``SIGNOFF_MODE=func``::

   make grade-timing GRADE_RUN_pec_cluster=pec_cluster_b1 GRADE_RUN_pec_tile=pec_tile_b1 \
     GRADE_VIEWS_pec_cluster=build/b1/pec_cluster

It runs eight sessions, one corner each: the cluster and the router alone, the tile by its partitions' views, and the three levels flat as ``make flat-timing`` does, setup at SS and hold at FF. It took 23 to 26 s on 4 threads in four runs and ended with status 2, since the four SS sessions fail, as layouts made for 943 ps must. Two runs gave the same report byte for byte. The figures below come from its report, ``build/checks/grade_timing/grade.rpt``. The base revision's layouts were timed the same way (``make grade-timing GRADE_TIMING_DIR=build/checks/grade_timing_a0``, 21 to 30 s).

Slack at 0.833 ns
-----------------

.. list-table::
   :header-rows: 1

   * - B1 layouts
     - Setup WNS at SS
     - Setup TNS
     - Failing endpoints
     - Hold WNS at FF
     - Failing endpoints
   * - ``pec_cluster``
     - -65.9 ps
     - -85,131.1 ps
     - 2,701
     - +9.4 ps
     - 0
   * - ``pec_router``
     - -44.6 ps
     - -648.7 ps
     - 50
     - +9.1 ps
     - 0
   * - ``pec_tile``, partitions by their views
     - -69.4 ps
     - -3,596.7 ps
     - 123
     - +5.4 ps
     - 0
   * - flat
     - -69.4 ps
     - -344,763.7 ps
     - 10,980
     - +9.0 ps
     - 0

The base revision's layouts give the same failing counts and worst slacks within 0.1 ps (cluster -65.8 ps), with setup totals of -85,095.1 ps in the cluster and -344,619.9 ps flat, and hold at +8.0 ps in the cluster and +4.4 ps at the tile. Hold at SS, which the SS sessions also report, is +26.8 ps or more at every level.

The same sessions with the base constraints alone (``GRADE_TIMING_SDC=`` and a folder of their own) read the B1 layouts at 943 ps as sign-off did, except at the partitions' ports. The cluster reads +22.9 ps on ``drain_valid[0]`` against sign-off's +34.4 ps on ``pass_valid``, and hold +9.4 ps against +7.5 ps, because the place-and-route tool's timer captures an output delay at the reference register's early clock arrival, where sign-off takes the late one (``tools/README.rst``). The router reads +16.8 ps as sign-off does and the tile +40.6 ps against +41.0 ps. No partition port fails at 833 ps in the tool's reading, which is the more pessimistic at outputs, so no port endpoint in the counts above depends on that difference.

Failing endpoints by class
--------------------------

Each failing endpoint's worst path is sorted by its start and end registers. The decoder class runs from an SRAM's read data into ``u_decoder`` or ``u_act_decoder``, or inside one decoder. The switch class starts at a PE queue's credit count (``credits_q``, whose compare ``credit_ok`` is the B1 rule) or in ``u_switch``. The PE class starts in a PE's window and count registers (``weight_slot_q``, ``act_slot_q``, the counts, markers, done flags and ``half_q``), or at a queue's head or count and ends in the PE. The psum class ends in ``u_psum``. A port class takes any path that starts or ends at a port. Everything else is listed under other in the report, with every endpoint named. The last columns give the endpoints that pass by less than 50 ps and the worst path of the class.

.. list-table:: ``pec_cluster`` alone
   :header-rows: 1

   * - Class
     - Failing
     - Worst
     - Within 50 ps
     - Worst path
   * - SRAM read into the decoders
     - 125
     - -64.5 ps
     - 87
     - ``gen_weight_sram[0].u_sram.u_macro/rd_out[8]`` to ``gen_weight_sram[0].u_decoder.stage1_offsets_q[17]``
   * - switch credit to grant
     - 0
     - +31.5 ps
     - 2
     - ``u_act_queue.gen_reader[2].credits_q[1]`` to ``u_switch.act_address_q[1]``
   * - PE intersect and advance
     - 709
     - -61.3 ps
     - 290
     - ``gen_pe[0].u_pe.weight_slot_q[2][16]`` to ``u_act_queue.gen_reader[0].count_q[2]``
   * - psum read, add and write
     - 1,840
     - -60.1 ps
     - 459
     - ``gen_pe[2].u_pe.u_psum.pending_q[1]`` to ``gen_pe[2].u_pe.u_psum.gen_bank[1].gen_entry[4].entry_q[16]``
   * - partition ports
     - 0
     - +22.9 ps
     - 115
     - ``gen_pe[0].u_pe.u_psum.out_valid_q`` to ``drain_valid[0]``
   * - other
     - 27
     - -65.9 ps
     - 65
     - ``gen_pe[0].u_pe.issue_weight_q[1][1]`` to ``gen_pe[0].u_pe.product_value_q[31]``

The cluster's other endpoints are the multiplier stage of the PEs (25, from ``issue_weight_q`` into ``product_value_q``, -65.9 ps), which holds the level's worst path, and the fill link into the pass queue (2, ``u_fill.flit_valid_q`` into ``u_passes.lane_place_q``, -5.3 ps). Of the psum endpoints 950 start at ``wide_q``, 503 at ``pending_q`` and 387 at the PEs' ``product_entry_q``, all ending in the psum entries. The base revision's credit paths keep more than 50 ps.

.. list-table:: ``pec_router`` alone
   :header-rows: 1

   * - Class
     - Failing
     - Worst
     - Within 50 ps
     - Worst path
   * - partition ports
     - 0
     - +16.8 ps
     - 32
     - ``gbf_valid`` to ``u_gb_inject.request_dst[0]``
   * - other
     - 50
     - -44.6 ps
     - 345
     - ``g_input[4].u_input.switch_ptr[3]`` to ``g_output[0].u_output.out_flit[8]``

The router's failing endpoints are the mesh switch traversal from an input's ``switch_ptr`` into an output's ``out_flit`` (48, -44.6 ps) and the fabric queue's ``read_ptr`` into ``u_os.os_bank_free`` (2, -20.9 ps).

.. list-table:: ``pec_tile`` by its partitions' views
   :header-rows: 1

   * - Class
     - Failing
     - Worst
     - Within 50 ps
     - Worst path
   * - across the top
     - 0
     - +7.0 ps
     - 4
     - ``u_cluster1/pass_ready`` to ``u_sequencer.desc_wbase_q[8]``
   * - mesh ports
     - 0
     - +16.6 ps
     - 2
     - ``u_router/mesh_s_out_valid`` to ``mesh_s_out_valid``
   * - fabric ports
     - 0
     - +28.6 ps
     - 66
     - ``u_router/fab_out_data[61]`` to ``fab_out_data[61]``
   * - other
     - 123
     - -69.4 ps
     - 144
     - ``gen_lane[0].u_requant.scale_q[1]`` to ``gen_lane[0].u_requant.part_low_q[18]``

The top's failing endpoints lie in the requantizer's two multiply stages (77 from ``scale_q`` into ``part_low_q`` and ``part_high_q``, 14 from those into ``product_q``, 7 from ``zero_q`` into ``value_q`` and ``clip_q``), the reduction (10 from ``raw_q`` into ``pairs_q``, 10 from ``sum_q`` into the requantizer, 2 from ``pairs_q`` into ``sum_q``) and the performance counters (3, ``mac_q`` into ``count_q``). No AXI4-Lite path comes within 50 ps.

.. list-table:: the three levels flat
   :header-rows: 1

   * - Class
     - Failing
     - Worst
     - Within 50 ps
     - Worst path
   * - SRAM read into the decoders
     - 500
     - -64.5 ps
     - 348
     - ``u_cluster0/gen_weight_sram[0].u_sram.u_macro/rd_out[8]`` to ``u_cluster0/gen_weight_sram[0].u_decoder.stage1_offsets_q[17]``
   * - switch credit to grant
     - 0
     - +31.5 ps
     - 8
     - ``u_cluster1/u_act_queue.gen_reader[2].credits_q[1]`` to ``u_cluster1/u_switch.act_address_q[1]``
   * - PE intersect and advance
     - 2,836
     - -61.4 ps
     - 1,160
     - ``u_cluster1/gen_pe[0].u_pe.weight_slot_q[2][16]`` to ``u_cluster1/u_act_queue.gen_reader[0].count_q[2]``
   * - psum read, add and write
     - 7,363
     - -60.1 ps
     - 1,833
     - ``u_cluster0/gen_pe[2].u_pe.u_psum.pending_q[1]`` to ``u_cluster0/gen_pe[2].u_pe.u_psum.gen_bank[1].gen_entry[4].entry_q[16]``
   * - across the top
     - 0
     - +9.9 ps
     - 4
     - ``u_cluster1/u_passes.ready_q`` to ``u_sequencer.desc_wbase_q[8]``
   * - mesh ports
     - 0
     - +34.0 ps
     - 2
     - ``u_router/g_output[2].u_output.out_valid`` to ``mesh_s_out_valid``
   * - fabric ports
     - 0
     - +13.1 ps
     - 66
     - ``fab_in_data[25]`` to ``u_router/u_fabric.u_in.edge_data[25]``
   * - other
     - 281
     - -69.4 ps
     - 749
     - ``gen_lane[0].u_requant.scale_q[1]`` to ``gen_lane[0].u_requant.part_low_q[18]``

Flat, every endpoint that fails at a level alone fails again, in each of the four clusters, and one psum entry that passes alone (``gen_pe[2].u_pe.u_psum.gen_bank[1].gen_entry[3].entry_q[12]``) fails by 0.2 ps in three of them. The other class is the top's 123, the router's 50 and each cluster's 27. No path between levels fails.

The partitions' pins in the flat timing
---------------------------------------

For each partition instance and pin group, the flat session at SS takes the worst setup path through the group's pins apart at the partition's edge. The edge is the first cell pin inside the partition on an input path and the last one on an output path, so the net that crosses the edge counts outside. Data delays count from the launch register's late clock arrival, or from the tile's mean arrival where the path starts at a tile port, whose budget references it. Clock arrivals are taken midway between early and late, as sign-off's ``sdc.tcl`` takes them, against the mean of the partition's own rising-edge ``core_clk`` registers (7,137 in each cluster at 363.7 to 368.1 ps, 6,206 in the router at 372.3 ps, 366.3 ps over the tile). The rest is the capture register's setup time (the tile's output delay at a tile port), the 28 ps uncertainty and the capture clock's early arrival below its midpoint, less the pessimism removed. The launching side takes its clock's late arrival beyond the midpoint (late - mid). The outside share is held to the partition's budget (505 ps at an input, 555 ps at an output) and the partition's share to the period less the uncertainty and the budget (300 and 250 ps), and the two shares add up to 805 ps less the slack. The table gives the worst instance of each group. ``grade.rpt`` lists every instance and ``flat_slow.decomposition.rpt`` the full paths.

.. list-table::
   :header-rows: 1

   * - Pins
     - Instance
     - Slack
     - Launch - mean
     - Late - mid
     - Outside
     - Inside
     - Capture - mean
     - Rest
     - Outside share
     - Partition share
   * - cluster pass in
     - ``u_cluster1``
     - +182.2
     - -19.3
     - 25.8
     - 367.1
     - 191.8
     - -6.7
     - 78.7
     - 373.5 / 505
     - 249.3 / 300
   * - cluster pass out
     - ``u_cluster1``
     - +9.9
     - +5.6
     - 27.5
     - 505.9
     - 188.4
     - -18.7
     - 77.0
     - 573.6 / 555
     - 221.5 / 250
   * - cluster fill in
     - ``u_cluster2``
     - +379.3
     - +3.3
     - 27.2
     - 154.4
     - 152.8
     - +1.5
     - 117.6
     - 184.9 / 505
     - 240.9 / 300
   * - cluster fill out
     - ``u_cluster0``
     - +406.1
     - +6.7
     - 27.5
     - 155.6
     - 166.3
     - +3.5
     - 74.3
     - 198.4 / 555
     - 200.6 / 250
   * - cluster drain in
     - ``u_cluster1``
     - +173.5
     - -20.0
     - 25.3
     - 387.0
     - 204.9
     - +2.1
     - 64.4
     - 392.3 / 505
     - 239.2 / 300
   * - cluster drain, mac_count out
     - ``u_cluster1``
     - +217.0
     - +0.3
     - 28.1
     - 327.5
     - 166.9
     - -20.0
     - 73.3
     - 392.7 / 555
     - 195.2 / 250
   * - cluster control in
     - ``u_cluster0``
     - +16.7
     - +2.6
     - 0.0
     - 556.1
     - 187.6
     - +5.9
     - 75.9
     - 558.7 / 505
     - 229.6 / 300
   * - cluster control out
     - ``u_cluster0``
     - +41.5
     - +4.8
     - 29.2
     - 144.1
     - 155.3
     - +2.6
     - 460.7
     - 574.2 / 555
     - 189.3 / 250
   * - router mesh in
     - ``u_router``
     - +49.5
     - -6.0
     - 0.0
     - 504.1
     - 193.4
     - -5.1
     - 86.9
     - 498.1 / 505
     - 257.4 / 300
   * - router mesh out
     - ``u_router``
     - +34.0
     - -5.2
     - 27.7
     - 174.7
     - 148.2
     - -6.0
     - 447.7
     - 600.4 / 555
     - 170.6 / 250
   * - router fabric in
     - ``u_router``
     - +13.1
     - -6.0
     - 0.0
     - 560.3
     - 169.0
     - -7.7
     - 88.9
     - 554.3 / 505
     - 237.6 / 300
   * - router fabric out
     - ``u_router``
     - +47.2
     - -8.2
     - 26.9
     - 123.9
     - 176.6
     - -6.0
     - 460.7
     - 562.5 / 555
     - 195.3 / 250
   * - router fill in
     - ``u_router``
     - +406.1
     - -1.9
     - 27.5
     - 172.8
     - 149.1
     - -5.1
     - 74.3
     - 198.5 / 505
     - 200.5 / 300
   * - router fill out
     - ``u_router``
     - +379.3
     - -4.0
     - 27.2
     - 157.1
     - 150.1
     - -5.8
     - 117.6
     - 252.5 / 555
     - 173.3 / 250
   * - router drain (``os_*``) in
     - ``u_router``
     - +408.1
     - -17.8
     - 25.5
     - 184.3
     - 156.1
     - -2.0
     - 74.8
     - 192.0 / 505
     - 204.9 / 300
   * - router drain (``os_*``) out
     - ``u_router``
     - +131.5
     - -2.5
     - 28.2
     - 428.8
     - 145.8
     - -23.2
     - 78.0
     - 502.1 / 555
     - 171.5 / 250
   * - router pass (``gbf_*``) in
     - ``u_router``
     - +362.2
     - -22.5
     - 25.5
     - 161.8
     - 229.6
     - -4.7
     - 71.8
     - 164.8 / 505
     - 278.0 / 300
   * - router pass (``gbf_*``) out
     - ``u_router``
     - +144.6
     - -3.6
     - 26.6
     - 409.1
     - 168.7
     - -21.9
     - 65.6
     - 468.6 / 555
     - 191.7 / 250
   * - router control in
     - ``u_router``
     - +49.6
     - -6.0
     - 0.0
     - 497.3
     - 208.7
     - +1.9
     - 85.2
     - 491.3 / 505
     - 264.1 / 300
   * - router control out
     - ``u_router``
     - +78.7
     - +2.8
     - 28.4
     - 81.3
     - 175.1
     - -6.0
     - 460.7
     - 520.0 / 555
     - 206.3 / 250

All figures are in ps. The cluster's groups are those of ``flow/pec_cluster.cfg.tcl``. The router's mesh group is ``mesh_*``, fabric ``fab_*``, fill the cluster links ``clu_*``, drain the encoder's writes into output staging (``os_*``), pass the sequencer's fill requests (``gbf_*``), and control the reset, scan, test and ``tile_x``, ``tile_y`` pins. The control groups' worst paths are scan paths from and to the tile's scan ports, which func mode times at the tile's 416 ps.

Six groups use more than their outside budget in the flat timing. The cluster's ``pass_ready`` takes 505.9 ps outside, through the top's logic into ``u_sequencer.desc_wbase_q``, 573.6 ps against 555 with the launch and capture clocks, and is the tightest flat path of any partition pin (+9.9 ps in ``u_cluster1``). The router's mesh outputs reach ``mesh_s_out_valid`` through 174.7 ps of the top's cells and wires (an AND2 and two BUFx2) ahead of the tile's 403 ps. The fabric ports and the clusters' scan ports take the tile's 416 ps and 111 to 144 ps of the top's wires and buffers. Every such group still passes, because its partition share stays under its own limit. No partition share exceeds its limit.

Port registers of the router against its mean
---------------------------------------------

The router alone at SS has a mean ``core_clk`` arrival of 200.4 ps over 6,206 registers (macros and clock gates left out, as sign-off's ``sdc.tcl`` leaves them). The reference pin that ``at_mean_arrival`` chose, ``g_input[3].u_input.g_entry[7].value[8]``, lies 0.0 ps from the mean, with an early arrival of 182.9 ps and a late one of 217.8 ps. Read from netlists, ``mean_clock_arrival`` of ``sdc.tcl`` takes the six SRAM clock pins among its sinks, and its mean is the same to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Input group
     - Capture registers
     - Earliest
     - Median
     - Latest
     - Worst path
     - Its capture register
   * - pass (``gbf_*``)
     - 29
     - -5.3
     - -4.2
     - -0.8
     - ``gbf_valid`` to ``u_gb_inject.request_dst[0]``, +16.8
     - -0.9 (early 182.2, late 216.8)
   * - fabric
     - 143
     - -8.9
     - -5.6
     - +5.1
     - ``fab_out_ready`` to ``u_os.os_bank_free[1]``, +18.2
     - -2.5 (early 180.5, late 215.2)
   * - control
     - 13
     - -8.0
     - -2.1
     - +7.1
     - ``scan_in[6]`` to ``u_fabric.u_in.u_queue.g_entry[1].value[24]``, +35.7
     - +1.9 (early 184.3, late 220.2)
   * - mesh
     - 308
     - -8.8
     - -5.2
     - +2.4
     - ``mesh_n_in_data[23]`` to ``edge_flit[0][23]``, +48.7
     - -0.9 (early 182.1, late 216.7)
   * - drain (``os_*``)
     - 75
     - -5.5
     - -2.7
     - -0.8
     - ``os_wr_valid`` to ``u_os.write_valid``, +61.9
     - -5.5 (early 178.2, late 211.5)
   * - fill
     - 8
     - -8.9
     - -4.4
     - -2.0
     - ``clu_act_free[1]`` to ``act_free[1]``, +88.8
     - -3.9 (early 181.1, late 211.9)

Arrivals are in ps against the mean, slacks in ps at 833 ps. One more input path ends at the enable of the clock gate ``u_fabric.u_out_gate`` and is not counted. The input registers lie from 8.9 ps ahead of the mean to 7.1 ps behind it, and each group's median 2.1 to 5.6 ps ahead. Every register of the pass group is clocked ahead of the mean, by 0.8 to 5.3 ps. The ``gbf_valid`` path loses far more to the clock derates than to its register's place in the tree: its 505 ps start from the reference pin's late arrival (217.8 ps) and its register captures at its early arrival (182.2 ps). Of those 35.6 ps, 0.9 ps is the register's offset from the mean and 34.7 ps the 5% early and late derates on the two clock paths, of which the timer removes no common pessimism, since the input delay's reference is not on the data's clock path. The path keeps +16.8 ps at 833 ps, as at 943 ps, because the grade leaves the partitions' inputs the same 300 ps.

Not timed
---------

Shift mode, the typical corner, hold at SS beyond the figure each SS session prints, and the mesh links between abutted tiles at 833 ps (``make mesh-timing``) were not run. Sign-off itself did not time these layouts at the grade, so every figure here is from the place-and-route tool's timer, whose output ports read up to 27 ps below sign-off's (above). The tile's own session reads the partitions' views of the 943 ps layouts. The decomposition covers setup at SS only. Crosstalk is timed nowhere, and every path through an SRAM rests on its typical-only view with a 10% derate. The grade's own layouts do not exist yet: with ``GRADE=1200`` the same target reads ``build/signoff/pec_cluster_1200`` and the other runs of that name, and the partitions' views from ``build/g1200``.
