Bridport-PEC integration manual
===============================

Bridport-PEC is one tile of a 16-tile NPU, laid out on ASAP7 for a core clock of 1.06 GHz. The chip places 16 identical tiles in a 4 x 4 array, abutted edge to edge, and joins neighbours through the tile's mesh ports. Each tile holds four instances of the cluster partition (``pec_cluster``), one router partition (``pec_router``) and the top's own logic (``pec_tile``), with 22 SRAM macros and 139,273 placed cells (run 31). Behaviour at the ports and in the registers is given in the Bridport-PEC interface, and the floorplan, clocking and budgets are derived in the Bridport-PEC plan.

Two revisions are delivered. The B1 stepping is a metal-only change of the cluster and the top, and the router is the same in both. Every figure in this manual is A0's unless it says otherwise, and names the run or report that it comes from. Runs are those of the project's run table. Release 1.4 (commit 7887891, run 32) holds run 31's layouts, signed off at every level of both revisions and the grade, and ``make handoff`` writes them.

Hand-off
--------

``make handoff`` writes one folder for each revision, ``build/handoff/a0`` and, once the B1 layouts exist, ``build/handoff/b1``. Each holds a folder for every level and a manifest. In B1 the router's files are A0's. The target fails, and names the file, when any input is missing or was not written by the stage that the flow's records say wrote it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final layout. The tile's GDS contains its partitions' layouts
   * - ``LEVEL.lef``
     - the abstract view
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the timing views
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, with the level's port budgets
   * - ``manifest.txt``
     - every other file of the folder with its sha256, its size, its source and the commit that it was built from

The kit has one set of RC rules, so the layout is extracted once and the SS, TT and FF SPEF files of a level are copies of that one extraction, with the same sha256. The manifest says so. The commit given for a file is the first commit whose project files equal every file that the flow's stage records list as inputs of the stages behind it. Synthesis and the SRAM run-time views keep no such record, and the manifest names where the trace stops.

The timing views are written one corner a session from the level's constraints without ``set_driving_cell``, with propagated clocks and the level's parasitics. The tile's views read its partitions' views in turn. Each SDC is written by the timer from the level's committed constraints with the mode set as sign-off sets it, so the mode's case analysis is fixed and the port budgets count from a named register, and it is then read back and must time the layout as the committed constraints do at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, voltage, temperature
     - Used for
   * - SS
     - slow, 0.63 V, 100 C
     - setup and hold
   * - TT
     - typical, 0.7 V, 25 C
     - power and static IR drop
   * - FF
     - fast, 0.77 V, 0 C
     - hold

The voltages and temperatures are those that the views state. The kit's cells and SRAM views are not part of the hand-off. The signed-off databases, sign-off reports and equivalence results stay in the build folders. Every level's final netlist was proved equal to its synthesized netlist at sign-off, and to its RTL by ``make eq-final-all``, in both revisions (run 31).

Outline and abutment
--------------------

The tile is 267.408 x 284.58 um (76,099 um²), fixed at RTL freeze (Bridport-PEC plan, RTL freeze) and held by sign-off's ``goals`` check (run 31). The core margin is 1.08 um on every side. Sixteen abutted tiles make an array of 1,069.632 x 1,138.32 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - ``u_cluster0``
     - N
     - 1.152 to 87.336
     - 148.08 to 283.08
   * - ``u_cluster1``
     - FN
     - 180.0 to 266.184
     - 148.08 to 283.08
   * - ``u_cluster2``
     - FS
     - 1.152 to 87.336
     - 1.104 to 136.104
   * - ``u_cluster3``
     - S
     - 180.0 to 266.184
     - 1.104 to 136.104
   * - ``u_router``
     - N
     - 99.216 to 168.12
     - 94.08 to 252.84

The partitions' outlines are 86.184 x 135.0 um (``pec_cluster``) and 68.904 x 158.76 um (``pec_router``), and the top's own logic lies above and below the router (Bridport-PEC plan, Tile outline).

Tiles must abut with no gap. Every mesh pin stands at the same position as its partner on the opposite edge, so that ``mesh_e_out_data[i]`` meets the east neighbour's ``mesh_w_in_data[i]`` and ``mesh_n_out_data[i]`` the north neighbour's ``mesh_s_in_data[i]`` without a wire. The mesh link budget below assumes this. ``make mesh-timing`` times three abutted tiles, one with neighbours to the east and to the north (run 31).

Pins
----

Every signal pin lies on one of the tile's edges, on M3 to M6, as the tile's LEF gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Along the edge (um)
   * - north
     - ``mesh_n_*``
     - M3, M5
     - x = 121.0 to 135.5
   * - west
     - ``mesh_w_*``
     - M4, M6
     - y = 137.2 to 146.9
   * - east
     - ``mesh_e_*``
     - M4, M6
     - y = 137.2 to 146.9
   * - south
     - ``fab_in_*``
     - M3, M5
     - x = 103.0 to 108.3
   * - south
     - ``axi_*``, ``irq``, ``cfg_clk``, ``cfg_rst_n``
     - M3, M5
     - x = 108.3 to 120.9
   * - south
     - ``mesh_s_*``
     - M3, M5
     - x = 121.0 to 135.5
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``tile_x``, ``tile_y``
     - M3, M5
     - x = 146.3 to 158.9
   * - south
     - ``fab_out_*``
     - M3, M5
     - x = 159.0 to 164.3

Each mesh side has 154 pins: valid, 75 data bits and credit in each direction. The supply pins are M9 straps 1.6 um wide that run from y = 1.071 to 283.509 um, 19 for VDD at x = 13.37 + 13.3704k um and 20 for VSS at x = 8.37 + 13.3704k um. The partitions' pins are on M4 at the cluster's inner edge and on M3 to M6 at the router's four edges (Bridport-PEC plan, Pins and keep-outs), with their supplies on M6.

At the array's outer edges a mesh side has no neighbour. Its ``mesh_<s>_in_valid`` and ``mesh_<s>_out_credit`` must be held low, so that no flit enters there and the side's output, which never sends, gains no credit. Routing in x and then y never sends a flit off the array, because ``dst_x`` and ``dst_y`` name only the 16 tiles (Bridport-PEC interface, Routing).

Tile position
-------------

``tile_x`` and ``tile_y`` (2 bits each) give the tile's column and row, and are tied at chip level. The east neighbour has ``tile_x + 1`` and the south neighbour ``tile_y + 1``, so tile (0, 0) is at the array's north-west corner (Bridport-PEC interface, Routing). The pins pass through the top to the router, which registers them on every ``core_clk`` edge without a reset, so the ties must be in place before the first layer and may never change while the tile runs. After scan shift the position registers hold shifted data until the next functional clock edge reloads them. The constraints time both pins as ``core_clk`` inputs with a 470 ps budget, which a tie meets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Clocks
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - every level
   * - ``cfg_clk``
     - 1.886 ns (530 MHz)
     - 10 ns
     - the top's AXI4-Lite register bank and scan chain 43

``cfg_clk`` is divided by two from ``core_clk``'s source outside the tile, so each of its rising edges falls on every second rising edge of ``core_clk``. Paths between the two clocks are timed as one synchronous system, and the tile has no synchronizer between them. The chip must deliver both clocks to the tile's pins with matched arrival, since the constraints create both at the pins at time zero and leave only the clock uncertainty of 28 ps for setup and 8 ps for hold (Bridport-PEC plan, Clocks and modes). The constraints give ``cfg_clk`` a 50% duty cycle. In shift both clocks run at 10 ns, so ``cfg_clk`` is then not divided from ``core_clk``.

Inside the tile, the ``cfg_clk`` tree of the register bank is balanced against ``core_clk``'s register arrival. The flow's clock report of the final stage (``final.clock.rpt``, layout of run 31) puts the mean arrival of ``cfg_clk`` 5.0 ps after ``core_clk``'s at SS and 6.3 ps before it at FF, since the flow sets ``cfg_clk``'s root delay at FF, where the paths from the register bank into the sequencer bind hold, and then takes the root buffers' thresholds again on the extracted wires. The tile's Liberty views carry each clock's insertion delay as a minimum and a maximum clock tree path.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the top's registers (ps)
     - Register spread (ps)
     - Clock tree path in the tile's view, rise, smallest input slew (ps)
   * - ``core_clk``
     - SS
     - 404.5
     - 23.0
     - 373.3 to 434.7
   * - ``core_clk``
     - TT
     - not reported
     - not reported
     - 280.9 to 329.0
   * - ``core_clk``
     - FF
     - 246.4
     - 15.3
     - 228.9 to 271.4
   * - ``cfg_clk``
     - SS
     - 409.5
     - 3.1
     - 397.3 to 410.4
   * - ``cfg_clk``
     - TT
     - not reported
     - not reported
     - 294.7 to 303.8
   * - ``cfg_clk``
     - FF
     - 240.1
     - 2.2
     - 233.9 to 241.0

The first two columns of figures come from the flow's clock report, which covers SS and FF only. The last comes from the tile's views in the A0 hand-off. The partitions' registers arrive 7.7 to 17.2 ps after the top's registers at SS and 6.2 to 16.4 ps after them at FF (``final.blocks.rpt``, layout of run 31).

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own clocks, and are asserted and released on that clock's rising edge. Each level registers a reset once at its boundary in three stages. The partitions' stages follow the top's.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Stages at the top
     - Stages in a partition
     - Shortest pulse
     - Port budget
   * - ``core_rst_n``
     - ``core_clk``
     - 3
     - 3
     - 8 cycles
     - 470 ps
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 3
     - none
     - 8 cycles
     - 470 ps

Either reset may be asserted alone. With a reset pin sampled low at edge t0 and high from edge t1 on, a ``core_clk`` port takes no transfer at edges t0 + 1 to t1 + 5 and can take one at t1 + 6, and a ``cfg_clk`` port takes none at its edges t0 + 1 to t1 + 3 and can take one at t1 + 4. ``core_rst_n`` must be common to every tile of the array, because each mesh output regains 8 credits at release on the assumption that its neighbour's buffers are empty too (Bridport-PEC interface, Clocks and resets).

Port budgets
------------

Budgets are external delays at SS, counted from the mean clock arrival at the level's registers. The hand-off SDC names the register that stands for that mean. At the A0 tile it is ``u_reduce.raw_q[233]$_DFF_P_`` for ``core_clk`` and ``u_regs.act_q[22]$_SDFFE_PP0P_`` for ``cfg_clk``. Every minimum delay is 0, every input is driven by a ``BUFx4_ASAP7_75t_R``, and the limits are 320 ps of transition and a fanout of 32.

.. list-table:: Tile
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``mesh_*``
     - ``core_clk``
     - 458 ps
     - 458 ps
     - 10 fF
   * - ``fab_*``
     - ``core_clk``
     - 470 ps
     - 470 ps
     - 20 fF
   * - ``core_rst_n``, ``tile_x``, ``tile_y``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[42]``
     - ``core_clk``
     - 470 ps
     -
     -
   * - ``scan_out[0]`` to ``scan_out[42]``
     - ``core_clk``
     -
     - 470 ps
     - 10 fF
   * - ``axi_*``
     - ``cfg_clk``
     - 950 ps
     - 950 ps
     - 10 fF
   * - ``cfg_rst_n``, ``scan_in[43]``
     - ``cfg_clk``
     - 470 ps
     -
     -
   * - ``irq``, ``scan_out[43]``
     - ``cfg_clk``
     -
     - 470 ps
     - 10 fF
   * - every port in shift
     - its clock at 10 ns
     - 4 ns
     - 4 ns
     - as above

.. list-table:: Partitions
   :header-rows: 1

   * - Mode
     - Input delay
     - Output delay
     - Load
   * - func, every partition pin
     - 615 ps
     - 665 ps
     - 10 fF
   * - shift
     - 5 ns
     - 5 ns
     - 10 fF

A partition keeps 300 ps of the 915 ps for an input and 250 ps for an output, and the top's wires take part of the rest (Bridport-PEC plan, Partition pins). The shift budget of a partition is the tile's 4 ns plus 1 ns for the top's ``scan_en`` tree and chain wires.

Mesh link
^^^^^^^^^

A mesh link has no register between two tiles, so the path from one router's output register to its neighbour's input register must close in 943 - 28 = 915 ps. With an external delay D at each end, each tile keeps 915 - D inside, and two abutted tiles close the link when 2 (915 - D) is at most 915, that is when D is at least 457.5 ps. The mesh ports are therefore constrained at 458 ps each way. The 330 ps in the tile's sign-off configuration is only the least that sign-off accepts (Bridport-PEC plan, Port budgets).

The 28 ps of uncertainty covers jitter and the difference between the two tiles' mean clock arrivals together, so chip integration must hold that difference within it (Bridport-PEC design review, R3-7).

.. list-table::
   :header-rows: 1

   * - Three abutted tiles (``make mesh-timing``, run 31)
     - Setup at SS
     - Hold at FF
   * - clocked together
     - +340.2 ps
     - +110.6 ps
   * - two tiles clocked 28 ps late
     - +312.2 ps
     - +85.5 ps

Upper layers and the M7 bands
-----------------------------

The partitions route on M2 to M6 and no level routes a signal on M1. The top routes signals on M2 to M7 and uses M8 and M9 for power only. A third of M7 is kept for the chip's broadcast buses, in nine north-south bands 10 um wide, one every 30 um from the tile's west edge (0 to 10 um, 30 to 40 um and so on to 240 to 250 um). The bands take 90 um of the width, 33.7% (``make check-floorplan``, run 31), and lie at the same positions in every tile, so a bus runs straight down a column of the array.

The tile's floorplan puts a routing obstruction over each band, so neither its signals nor its M7 straps enter them. The tile's LEF blocks M1 to M9 over the whole outline except M7 over the bands, where its obstruction covers only the strips between them (10 to 30 um, 40 to 60 um and so on to 250 to 267.408 um). ``make check-floorplan`` checks the obstructions, not the routed wires. A count of the M7 wire statements in the tile's final DEF (layout of run 31), made for this manual, found none of 1,255 inside a band.

Bumps and supply
----------------

M8 and M9 are fed from a bump array over the tile. VDD bumps stand at x = 13.37 + 53.48i um and y = 11.86 + 47.43j um, and VSS bumps at x = 35.11 + 53.48i um and y = 35.57 + 47.43j um, for i = 0 to 4 and j = 0 to 5. That is 30 bumps for each rail and 60 for each tile, and since 267.408 um is 5 x 53.48 and 284.58 um is 6 x 47.43, the array continues at the same pitch across tile borders. Every bump column lies over an M9 strap of its own rail (Bridport-PEC plan, Bumps). Sign-off feeds each bump at three points 6 um apart on the M9 strap under its pad.

The supply is 0.7 V at TT. On the workload of the tile's testbench the tile draws 94.7 mW at TT (sign-off ``power``, run 31), about 135 mA, or 4.5 mA on average for each of the 30 bumps of a rail. Power rests on the SRAMs' stated figures of 3.0 mW (``fakeram_256x64``) and 2.0 mW (``fakeram7_128x64``), and no other workload was measured.

Static IR drop
^^^^^^^^^^^^^^

Drops add along the path from a bump to a cell, so the 2% allowed on each rail is shared between the levels (Bridport-PEC plan, Static IR drop).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured from
     - Measured (run 31)
   * - each partition
     - 0.4%
     - 2.8 mV
     - its M6 supply pins
     - cluster 0.33%, router 0.24% (sign-off ``ir``)
   * - top
     - 1.6%
     - 11.2 mV
     - the bumps
     - 1.10% (sign-off ``ir``)
   * - total
     - 2.0%
     - 14 mV
     -
     - 1.361% on VDD, 1.409% on VSS (``make ir-split``)

Sign-off holds the feed points of every bump at the supply, so the 2% starts at the bumps. Drop in the bumps, the package and the chip's own distribution comes on top of it.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - held at 0
     - held at 0
     - as above
   * - shift
     - free, timed as an input at 4 ns
     - held at 1
     - both at 10 ns

In shift, ``test_mode`` disables every SRAM's chip enable. ``scan_en`` drives a buffer tree at each level and the test enable of every clock gate. Capture at the functional rate is not constrained. The shift mode leaves ``scan_en`` free, so its timing also covers a capture cycle at 10 ns. ``test_mode`` must be held low in normal operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops a chain (run 31)
   * - 8c to 8c + 7
     - cluster c
     - ``core_clk``
     - 837 to 838
   * - 32 to 39
     - router
     - ``core_clk``
     - 768 to 769
   * - 40 to 42, and 43
     - top
     - ``core_clk``, and ``cfg_clk`` for chain 43
     - 339 to 549

The chain lengths come from ``make check-floorplan`` (run 31). Every flop is an SDFHx1, which has only an inverted output, so each chain inverts once for every flop it passes and its output follows the parity of its length. ``make scan-shift`` shifts all 44 chains of the tile (run 31).

B1 stepping
-----------

B1 changes metal only. Every layer through M1, every placement and the clock tree are those of A0, the changes use spare cells placed in A0, and the new connections are made on V1 and above (Bridport-PEC plan, B1 stepping). No port of any level changes. The router is unchanged, and its A0 files stand for B1.

.. list-table::
   :header-rows: 1

   * - Change
     - A0
     - B1
   * - pair-delivery switch grant, all four clusters
     - a PE queue must hold two credits
     - a PE queue that holds one credit is granted a word
   * - ``STATUS`` bit 2, top
     - reserved, reads 0, and writes do nothing
     - ``SAT``, a sticky saturation flag, cleared by writing one
   * - scan chains 40 to 42
     - as above
     - the flag's flop joins one of them, whose parity then changes

Results are the same in both revisions. Only the cycle at which a PE receives a word may differ, and so the throughput on workloads that the queues limit, which ``PERF.PEAK`` shows. In A0 the paths through each queue's credit compare were closed with 150 ps of extra setup margin in the layout flow, for the B1 gates and wires.

``SAT`` is set at the ``core_clk`` edge that ends a cycle in which any requantize lane puts out a clipped value. A write to ``STATUS`` with bit 2 set clears it, and so does either reset once it reaches the top. The flag is a ``core_clk`` register and the clear comes from the ``cfg_clk`` register bank, so the clear acts at both ``core_clk`` edges of the ``cfg_clk`` cycle after the write's handshake. A clip at the same edge as a clear leaves the flag set, and a clip at the first of the two edges is cleared again at the second unless a lane clips there too. A write with bit 2 clear leaves the flag as it is (Bridport-PEC interface, B1 stepping).

1,200 MHz grade
---------------

The 1,200 MHz grade is a separate tile for the faster product, with the same outline, pins, pin order, bumps, M7 bands and abutment as the base, and the B1 stepping's behaviour (``STATUS.SAT`` and the one-credit grant). ``make handoff GRADE=1200`` writes its files as ``build/g1200/handoff/g1200``, in the same form as each revision's. Its clocks are ``core_clk`` at 833 ps and ``cfg_clk`` at 1,666 ps. The mesh ports' outside delay, 403 ps, is half the link less the uncertainty, as in the base, and so tighter than the 35% share of the period that the requirements' 330 ps makes at 943 ps; the fabric ports and the other ``core_clk`` ports take 416 ps and the AXI4-Lite ports 840 ps of ``cfg_clk``, the base's budgets scaled with the period. Two grade tiles close a mesh link in 805 ps with +237.8 ps of setup at SS and +118.4 ps of hold at FF over the link nets (run 31). The grade was signed off in the working build (run 31); its SRAMs' stated power is 3.4 and 2.3 mW, and the tile draws 108.66 mW on the workload against the base's 94.72 mW.

Known limits
------------

* A weight packet sent during a layer, which the interface forbids, can still hang the tile when output staging is full and the read that frees it waits behind the weights on the fabric input. The cluster's unit tests cover the fix that was taken, and no tile testbench case covers the remaining hang (Bridport-PEC design review, R3-1). Software must load weights before START.
* The SRAM views have a typical corner only. They are derated by 10% early and late at every corner, so every slack through an SRAM is an estimate (Bridport-PEC plan, Clocks and modes). The kit holds no layout for the two SRAMs either, so their 22 instances are empty cells in the hand-off GDS and the chip must supply their layouts.
* The drop analysis draws a partition's current at the middle of its M6 supply pins, and the tile's grid crosses every partition's middle with two M7 pairs for that reason (run 7, run 9). A partition's real current enters over all its straps, so the top's drop at the partitions is likely overstated. It was not measured another way.
* The partitions' registers arrive 6.2 to 16.4 ps after the top's at FF and 7.7 to 17.2 ps after them at SS (flow extraction, run 31). At the clock-tree stage the flow's estimates, which price the clock trunks with the same 40% coupling factor as the signal wires, had put them 3.7 to 14.8 ps before the top's registers at SS and 13.3 to 23.1 ps after them at FF; the top's tree is balanced again after routing at SS only (Bridport-PEC plan, Crosstalk). Flat timing across the tile finds +8.7 ps of hold and +80.3 ps of setup (run 31).
* Sign-off times no crosstalk. The project's bound, which doubles the extracted coupling on the data nets for setup at SS and removes it for hold at FF, passes at every level of both revisions and the grade (run 31; Bridport-PEC plan, Crosstalk), but it is no noise analysis: it leaves out glitches, the neighbours' timing windows and the coupling between the top's wires and the partitions' wires beneath them.
* The tile's timing views rest on the partitions' views. The timer warned, when it wrote them, that a model cannot show pins that switch together, such as the clusters' ``drain_ready`` inputs, nor the effect of partition pins that the top ties to a constant, such as some bits of ``pass_desc``.

These were not checked:

* DRC ran on the windows that sign-off samples, and LVS traces metal to the cells' pins, since the kit has no LVS deck (run 31). The kit has no antenna rules.
* No DRC or LVS was run on abutted tiles, so the seams between tiles are unchecked.
* The tile's views were not compared with flat timing across the tile, and no sign-off run reads them. The hand-off's SDC files were read back in the project's timer only.
* The mesh links were timed with neighbours clocked up to 28 ps apart and no further.
