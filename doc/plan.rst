Bridport-PEC plan
=================

Bridport-PEC is one tile of a 16-tile mobile NPU, built on ASAP7 for a core clock of 1.06 GHz. It runs convolution and matrix layers on run-length-compressed INT8 weights and activations and multiplies only the pairs in which both operands are nonzero. Four cluster partitions do the arithmetic. One router partition holds the global buffer, the output staging and a 9-port mesh router that links the clusters, the four neighbour tiles and the buffer. The top level holds the AXI4-Lite register bank, the layer sequencer, the cross-cluster reduction, the requantizer and the output encoder. Behaviour at the ports and in the registers is specified in the Bridport-PEC interface.

Figures marked as estimates rest on cell counts before the first synthesis, or on the SRAMs' views, which have a typical corner only. The first synthesis and the first full pass replaced the cell counts, and the outline was fixed at RTL freeze.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Own cells (estimate)
     - SRAM macros
     - Layers
   * - ``pec_cluster``
     - 4 times (``u_cluster0`` to ``u_cluster3``)
     - 20,000
     - 2 fakeram_256x64 (weights), 2 fakeram7_128x64 (activations)
     - M1 to M6
   * - ``pec_router``
     - once (``u_router``)
     - 20,000
     - 4 fakeram_256x64 (global buffer), 2 fakeram7_128x64 (output staging)
     - M1 to M6
   * - ``pec_tile``
     - top
     - 12,000
     - none
     - signals M1 to M7, power on M8 and M9

The requirements give the tile about 112,000 placed cells and 22 macros; the measured size is under Cells by class below. Each macro sits behind its wrapper (``pec_sram_256x64``, ``pec_sram_128x64``). The partitions are hardened once each and instantiated without parameter override.

The size follows ``PES_PER_CLUSTER`` (P) in ``pec_pkg``, planned at 4 and allowed from 3 to 6 once the first synthesis gives the area. P is then chosen to come nearest to 112,000 placed cells. Peak throughput is 8P products a cycle, 32 at the planned size. A cluster's two weight SRAMs supply 10 entries a cycle (five from each), and every PE takes up to two. With each PE's list in one SRAM the peak holds up to 4 PEs. At 5 PEs one SRAM serves three PEs that need 6 entries, so the tile reaches 36 products a cycle instead of 40. At 6 PEs the cluster needs 12 entries against 10, so the tile stays at 40 instead of 48 even with striped lists. The architects are told before the size is chosen if the first synthesis points above 4.

The first synthesis gave 29,744 cells for a cluster at P = 4 and 22,886 at P = 3, against the estimate of 20,000, because the psum files, queues and PE windows alone hold about 7,000 flip-flops at P = 3. With the growth seen at the first placement the tile would place about 169,000 cells at P = 4 and about 135,000 at P = 3, so P is set to 3 (run 1 in ``runs/``). Peak throughput is then 24 products a cycle, and the weight supply (10 entries a cycle against 6) does not bind.

Cells by class
^^^^^^^^^^^^^^

At P = 3, the smallest size that the architecture allows, the tile places 133,997 cells over its four clusters, the router and the top (run 16), of which 114,782 are synthesized logic. The requirements' figure of about 112,000 is near the synthesized logic alone, and the layout adds 17% on top of it: 12,784 repair and port cells, 4,609 spares and 1,783 clock-tree cells, against 26,564, 4,686 and 1,711 in run 12. ``make cell-classes`` counts each level's final layout by class. A cell is synthesized logic when the synthesized netlist has an instance of its name (scan swaps keep the name), and the layout's own cells are told apart by the names that the flow's steps give them.

.. list-table::
   :header-rows: 1

   * - Class
     - ``pec_cluster`` (each)
     - ``pec_router``
     - ``pec_tile`` top
     - Tile in all
     - Tile in all, run 12
   * - synthesized logic
     - 22,829
     - 14,264
     - 9,202
     - 114,782
     - 113,906
   * - setup rebuffers
     - 506
     - 291
     - 738
     - 3,053
     - 9,448
   * - hold buffers
     - 312
     - 667
     - 640
     - 2,555
     - 8,536
   * - slew repeaters
     - 133
     - 168
     - 208
     - 908
     - 4,281
   * - fanout repeaters
     - 33
     - 18
     - 2
     - 152
     - 0
   * - scan enable tree
     - 225
     - 195
     - 62
     - 1,157
     - 0
   * - port buffers
     - 253
     - 1,317
     - 1,071
     - 3,400
     - 2,853
   * - logic rebuilt by repair
     - 174
     - 486
     - 377
     - 1,559
     - 1,446
   * - spares
     - 858
     - 627
     - 550
     - 4,609
     - 4,686
   * - clock tree
     - 302
     - 377
     - 198
     - 1,783
     - 1,711
   * - ties
     - 0
     - 0
     - 39
     - 39
     - 39
   * - placed
     - 25,625
     - 18,410
     - 13,087
     - 133,997
     - 146,906

Each class has its cause, and run 15 gives the trials. The top's slew repeaters of run 12 (4,241) were the place-and-route tool's blanket noise cures on nets into, over and along the partitions, which met every slew, load and fanout limit without them; the cures are off at the top (Layers and channels). Most setup rebuffers came from timing-driven global placement, which kept the buffers of its repairs on a rough placement; placement now drops them, and repair starts on the legal placement. The scan enable is a designed tree (Scan). Most hold buffers of the partitions padded scan hops between registers on different clock leaves; the chains are now stitched again in clock-tree order after the tree is built (Scan), and the SRAMs' clock pins stay on the tree as sinks (Clocking). The remaining hold buffers pad functional paths into registers clocked after their launch register, by a median of 21 ps in the cluster, 17 ps in the router and 30 ps at the top, and the SRAMs' inputs; scan hops keep 26, 8 and 19 (``make hold-paths``, run 16). The top's chains keep the location order. Every switching port keeps its buffer, which sign-off's ``electrical`` check asks for: that is all of the router's 1,317 and the top's 1,071. The spares follow the cell area (Spare cells). ``make repeater-nets`` names the nets that carry each level's repair buffers, with their spans, and ``make hold-paths`` the path behind each hold buffer, with the clock arrivals at both ends and the modes that time it.

Operation
---------

The fabric port writes activations into the global buffer and sends weights to the clusters as packets. At the start of each pass the sequencer has the router send every cluster its activation list as one fill packet, into the activation bank that the cluster is not reading. In each cluster, run-length decoders turn the weight and activation words into coordinate lists, and the pair-delivery switch feeds them into credit-based queues, one pair of queues for each PE. Each PE intersects its weight list with the activation list, issues up to two products a cycle and accumulates them into one half of its psum file. After the last pass of a group the PEs drain that half to the top, which adds the four clusters' lanes, requantizes the sums to INT8, encodes them as run-length lists and writes them into the output staging, from which the fabric reads them. Packets between tiles cross the mesh, routed in x first and then in y.

A decoded word carries the coordinate of its first kept entry in full and, for each of the other four, one less than its distance from that entry. Coordinates take 15 bits, enough for 256 weight words of five entries each up to 16 apart, and a distance takes 6, since the entries of one word lie at most 64 apart. A queue word is then 83 bits, or 86 with a weight list's log2 S, against 119 with five full coordinates. The PE adds the distances back as a word enters its window, so the adders lie on the refill path and not in the intersect-and-advance loop.

Pipeline and latencies
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Basis
   * - SRAM clock to read data, into the decoder's register
     - 1
     - 218 ps clock-to-output, 240 ps with the 10% derate of a typical-only view, out of 915 ps
   * - switch grant to PE queue write
     - 3 planned
     - with the credit return, within the 7-cycle loop below
   * - PE queue credit back to the switch
     - 2 planned
     -
   * - PE intersect and advance
     - 1
     - a loop by architecture
   * - product multiply
     - 1
     - one registered stage
   * - psum read, add and write of one slot
     - 1
     - a loop by architecture, so back-to-back updates of one slot need no bypass
   * - requantize multiply
     - 2
     - two registered stages
   * - mesh input register to mesh output register
     - 4
     - limit 6. Buffer write with route computation, switch allocation, switch traversal
   * - mesh link credit round trip
     - 7
     - see below

Flow control
^^^^^^^^^^^^

A mesh link is registered only at the routers' edges, so its credit round trip is 7 cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - the sender's output register launches a flit and spends a credit
   * - 1
     - the receiver's input register takes the flit
   * - 2
     - the flit is written into the input buffer and its route computed
   * - 3
     - switch allocation takes the flit out of the buffer and frees its entry
   * - 4
     - the receiver's credit register drives ``in_credit``
   * - 5
     - the sender's credit input register takes the pulse
   * - 6
     - the sender's credit counter counts it
   * - 7
     - the sender can launch on the returned credit

An input buffer must hold at least the round trip plus one, so it has 8 flits and a link runs at one flit a cycle. Any register later added to the top's mesh or credit wires lengthens the loop and requires a deeper buffer, so the top's wires carry none.

The pair-delivery switch grants a decoded word to a PE queue only while it holds enough of that queue's credits: two at the base revision, one at the B1 stepping. A PE consumes up to two entries a cycle, so a full word of five entries lasts 2.5 cycles. A word keeps its credit for the loop L (from grant to queue write, and back through the credit return) plus the 2.5 cycles in which the PE uses it, so full rate needs L / 2.5 + 1 words outstanding. With a queue of Q words and a rule of R credits, at most Q - R + 1 words are outstanding after a grant, so L may not exceed 2.5 (Q - R). Five words give 7.5 cycles at the base rule and 10 at the B1 rule. The loop may therefore take up to 7 cycles. The protocol model counts the switch's stages as a 7-cycle loop when the credit counter takes each grant from the grant register, and the RTL takes it from the arbiter's output, which shortens the loop by a cycle and is also what keeps the B1 rule from overflowing a queue (Bridport-PEC protocol models). The margin for added registers is therefore one cycle, not two. The activation queues follow the same rule, since the activation word is written into every PE's queue at once.

The router holds two fill tokens for each cluster, one for each of its activation banks, so a fill packet that is let onto a cluster's output always has a free bank and streams without waiting (Bridport-PEC interface, Cluster fills).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Clocks
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - tile port
     - every level
   * - ``cfg_clk``
     - 1.886 ns (530 MHz)
     - tile port, divided by two from ``core_clk``'s source outside the tile
     - the top's AXI4-Lite register bank only

The rising edges of ``cfg_clk`` fall on every second rising edge of ``core_clk``, so paths between the two are timed as one synchronous system and no synchronizer is used. The chip must deliver both clocks to the tile's ports with matched arrival. Uncertainty is 28 ps for setup and 8 ps for hold on every clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - ``scan_en``
     - Clocks
   * - func
     - ``scan_en`` = 0, ``test_mode`` = 0
     - 0
     - as above
   * - shift
     - ``test_mode`` = 1
     - free, timed as an input at the shift budget
     - both ports at 10 ns (100 MHz)

The layout flow's own constraints hold neither pin, so that shift paths behind the clock gates get hold repair and the ``scan_en`` tree is timed. In shift, ``test_mode`` disables every SRAM's chip enable.

Setup is timed at SS (0.63 V, 100 C), hold at FF (0.77 V, 0 C) and at SS, both with 5% early and late derates on cells and nets. Power and static IR drop are taken at TT (0.7 V, 25 C). The SRAM views have a typical corner only and are derated by 10%, so every slack through an SRAM is an estimate.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own clocks. Every register uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Each level registers its reset once at its boundary in a ``pec_reset_pipe`` of ``RESET_STAGES`` = 3 and spreads it from the last stage, which has a full cycle to reach its registers. The partitions' pipes follow the top's.

.. list-table::
   :header-rows: 1

   * - Reset
     - Stages at the top
     - Stages in a partition
     - Depth to the deepest registers
   * - ``core_rst_n``
     - 3
     - 3
     - 6
   * - ``cfg_rst_n``
     - 3
     - none
     - 3

The shortest reset pulse is the depth of the deepest tree plus two cycles, 8 cycles of its own clock, for both resets. With the pin sampled low on 8 edges, the partitions' registers take their reset on two edges before the release enters the tree. Every clock gate's enable includes its local reset, so gated registers see the same edges. What the ports do around a reset is given in the Bridport-PEC interface, Clocks and resets.

Floorplan
---------

Partition outlines
^^^^^^^^^^^^^^^^^^

The fakeram_256x64 is 16.72 x 42.0 um and the fakeram7_128x64 16.72 x 21.6 um. Their pins all lie on the left edge, on M4, so a macro faces its logic with its long edge and macros are stacked in columns. A partition's height is set by its column, and its width by its standard cells at 52% utilization. Utilization is the standard cells' area, taps, fill and decaps left out, over the rows less the share that keep-outs hold back, at the floorplan (``make check-floorplan``). The floorplan scripts size a partition by the same measure: the cluster's width beside its column is its cell area over 0.52 plus the keep-outs' held share, spread over the column's height, and the router's height adds its macros with their halos and the keep-outs' held share to its cell area over 0.52. Sign-off's placement check reports a figure of its own for the final layout, which counts taps and macros as well and the cells that the clock tree and repair add (run 31: cluster 78.0%, router 66.9%, tile 79.6%); it is not the start measure.

The table below is the planning estimate, made before synthesis, with cell area estimated at 0.12 um² a cell, within the 0.10 to 0.13 um² that ASAP7's 7.5-track cells average. It counted the macros into the 52% and so does not use the measure above. The outlines in use come from the floorplan scripts and were fixed at RTL freeze (Tile outline).

.. list-table::
   :header-rows: 1

   * -
     - ``pec_cluster``
     - ``pec_router``
   * - Column
     - one column: 128x64, 256x64, 256x64, 128x64 from the bottom, on the outer edge
     - two columns of three, on the west and east edges: 256x64 above the channel level, 256x64 and 128x64 below it
   * - Column height
     - 127.2 um of macros, 3 gaps of 2.16 um, core margin and row snapping: about 136 um
     - 42.0 + 14.0 (gap at the channel level) + 42.0 + 2.16 + 21.6 = 121.8 um, with margins about 124 um
   * - Macro area
     - 2 x 702.2 + 2 x 361.2 = 2,127 um²
     - 4 x 702.2 + 2 x 361.2 = 3,531 um²
   * - Cell area (estimate)
     - 20,000 x 0.12 = 2,400 um²
     - 20,000 x 0.12 = 2,400 um²
   * - Core at 52%, planning estimate (macros counted)
     - (2,400 + 2,127) / 0.52 = 8,705 um²
     - (2,400 + 3,531) / 0.52 = 11,406 um²
   * - Outline, planning estimate
     - 8,705 / 136 = 64 um wide, 64 x 136 um
     - 11,406 / 124 = 92 um wide, 92 x 124 um
   * - Width at 0.10 and 0.13 um² a cell, planning estimate
     - 58 to 67 um
     - 86 to 95 um

In that estimate the cells of a cluster fill about 39% of the area beside its column (2,400 um² over 45 x 136 um). The rest takes the growth that scan, the clock tree and hold repair bring, and the wiring of the switch, where congestion is expected. Note that the cluster keeps about 7,000 bits in flip-flops (the psum files hold 4 x 2 x 16 x 24 = 3,072 bits, the PE queues about 4,000), which as SDFHx1 scan flops (0.36 um²) come to about 2,500 um² alone. The cluster may therefore average more than 0.13 um² a cell. The floorplan then widens the clusters, which the aspect ratio allows up to about 110 um.

Tile outline
^^^^^^^^^^^^

The clusters sit in the four quadrants and the router in a centre column, between the cluster pairs. The top's own logic fills the centre column above the router (TOP-N) and below it (TOP-S). The outline below is the one fixed at RTL freeze. It follows from the partitions' measured outlines at the first full pass (runs 3 and 6), each laid out at 52% utilization, and from channels of at most 12 um:

* Width: the west clusters start at 1.152 um, on the vertical tracks inside the 1.08 um core margin. The router starts 11.88 um east of them and the east clusters 11.88 um east of the router, since each edge is moved down onto the vertical tracks (0.144 um) rather than past 12 um. The east clusters end at 1.152 + 86.184 + 11.88 + 68.904 + 11.88 + 86.184 = 266.184 um, the core is rounded up to the row grid (265.248 um), and the die is 267.408 um wide.
* Height: two cluster rows of 135.0 um and a 12 um channel give a core of 282.42 um, rounded to row pairs, and a die of 284.58 um.
* Area: 267.408 x 284.58 = 76,099 um² (0.0761 mm²), with an aspect ratio of 1.06.

The cluster's core keeps the 85.104 um width of RTL freeze. With 15-bit list coordinates, and queue words that carry one of them with four 6-bit distances (Operation), its standard cells start at 51.0% of its rows less the keep-outs' held share, and the grade's at 52.1% (``make check-floorplan``, run 30).

The planning estimate was 245 x 285 um. The height is as planned, because the cluster column sets it. The width grew by 22 um, because the clusters came out at 86 um instead of 64, with three PEs and about 7,000 flip-flops each, while the router came out narrower and taller than planned (its height now follows its area, not its column).

.. code-block:: text

   y 284.6 +--------+------+-------------+------+--------+
           |        |      |    TOP-N    |      |        |
           |   C0   |      +-------------+      |   C1   |
           |   N    |      | GB0     GB2 |      |   FN   |
     148.1 +--------+      | GB1     GB3 |      +--------+
           |  mesh_w       |   router    |       mesh_e  |
     136.1 +--------+      |             |      +--------+
           |   C2   |      | OS0     OS1 |      |   C3   |
           |   FS   |      +-------------+      |   S    |
           |        |      |    TOP-S    |      |        |
       y 0 +--------+------+-------------+------+--------+
   x       0      87.3   99.2         168.1   180.0    267.4

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - x (um)
     - y (um)
   * - ``u_cluster0`` (C0)
     - N
     - 1.152 to 87.336
     - 148.08 to 283.08
   * - ``u_cluster1`` (C1)
     - FN
     - 180.0 to 266.184
     - 148.08 to 283.08
   * - ``u_cluster2`` (C2)
     - FS
     - 1.152 to 87.336
     - 1.104 to 136.104
   * - ``u_cluster3`` (C3)
     - S
     - 180.0 to 266.184
     - 1.104 to 136.104
   * - ``u_router``
     - N
     - 99.216 to 168.12
     - 94.08 to 252.84
   * - TOP-N
     -
     - 87.336 to 180.0
     - 252.84 to 283.5
   * - TOP-S
     -
     - 87.336 to 180.0
     - 1.08 to 94.08
   * - east-west channels
     -
     - 1.152 to 87.336 and 180.0 to 266.184
     - 136.104 to 148.08 (11.976 um)
   * - north-south channels, beside the router
     -
     - 87.336 to 99.216 and 168.12 to 180.0 (11.88 um)
     - 94.08 to 252.84

The router is placed in y so that its west mesh pins lie level with the east-west channel. ``make check-floorplan`` measures every channel between two partitions that face each other with nothing between them.

In its own orientation (N) a cluster has its column on the west edge with the macros mirrored (MY), so their pins face east, and its own pins on the east edge. The decoders and the switch lie next to the weight SRAMs, the PEs between the switch and the east edge, and the drain and router link at the east edge. The mirrored copies (FN, FS, S) turn every cluster's pins towards the centre column. The router's west column is mirrored (MY) and its east column is not, so both face inward. Each column holds two global buffer SRAMs at the top and one output staging SRAM at the bottom, and the stretch between them carries the east and west mesh pins and the cluster links.

Pins and keep-outs
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``pec_cluster`` (own orientation)
     - east, on M4
     - every signal pin, in groups along the edge from the south: the pass descriptor, then the fill link, then clock, reset and scan, then drain and ``mac_count``. The pass descriptor runs from the top's sequencer to all four clusters, which are mirrored in y, so its pins sit nearest the channel between the cluster rows (run 11)
   * - ``pec_router``
     - north, between the columns
     - ``mesh_n_*``
   * -
     - west and east, between the staging and global buffer SRAMs
     - ``mesh_w_*`` and ``mesh_e_*`` in the middle, the fill links (``clu_*``) of clusters 0 and 1 above them and of clusters 2 and 3 below them, each on its cluster's side
   * -
     - south, between the columns
     - ``fab_in_*``, ``mesh_s_*``, then ``gbf_*``, ``os_*``, ``tile_x``, ``tile_y``, clock, reset and scan over the logic that they feed, then ``fab_out_*`` (run 11)
   * - ``pec_tile``
     - north, over the centre column
     - ``mesh_n_*``
   * -
     - west and east, over the east-west channels
     - ``mesh_w_*`` and ``mesh_e_*``, on M4 and M6
   * -
     - south, over the centre column
     - ``mesh_s_*``, ``fab_*``, ``axi_*``, ``irq``, clocks, resets, ``tile_x``, ``tile_y``, ``scan_en``, ``test_mode``, scan chains

Each mesh pin sits at the same position as its partner on the opposite edge (``mesh_n_out_data[i]`` at the same x as the northern neighbour's ``mesh_s_in_data[i]``), so tiles abut.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Size
     - Purpose
   * - macro halo
     - 2.16 um on every side, no cells
     - covers the gaps between stacked macros, where rows would get no taps
   * - SRAM pin face
     - 5.4 um in front of each column, at most 60% density
     - the hold buffers on the SRAM inputs, which need about 50 ps at every corner (about five buffers an input)
   * - cluster pin edge
     - 2.16 um, at most 50% density
     - pin access and port buffers
   * - channels
     - 12 um
     - only the top's port buffers and repeaters

Layers and channels
^^^^^^^^^^^^^^^^^^^

Partitions route signals on M2 to M6 and bring their supply pins out on M6. No signal is routed on M1 at any level, so every connection to a cell pin passes through V1, which the B1 stepping relies on. The top routes signals on M2 to M7 and uses M8 and M9 for power only.

The east and west mesh buses cannot cross a partition, which takes M1 to M6, and cannot use M7, whose tracks run north and south and have lost a third to the chip's buses. They run in the east-west channels between the cluster pairs, on M2, M4 and M6, the horizontal layers. Each carries 154 wires (valid, 75 data bits and credit, each way). A 12 um channel holds 250 M4 tracks (48 nm pitch) and 187 M6 tracks (64 nm), 437 together, so the bus takes 35% of them. M2 adds about 300 tracks, partly taken by the rails and the buffers' pins, and is kept in reserve. North-south wires between the north clusters and TOP-S use the north-south channels on M3 and M5 (333 and 250 tracks) and M7 over the router.

M7 has 4,178 tracks across the tile (64 nm pitch). A third of them is reserved for the chip's broadcast buses, in nine north-south bands 10 um wide, one every 30 um from the tile's west edge (0 to 10, 30 to 40, and so on to 240 to 250 um). Together they take 90 um of the 267.4 um width, 33.7%, about 1,400 tracks. Every tile has the same outline and its bands start at its west edge, so a bus lies at the same position in every tile of a column of the array. Spread evenly, the bands leave two thirds of the M7 tracks over every region, so the top's north-south wires over the router and in the channels always find tracks. The top's M7 power straps stand in the gaps between bands. The bands are fixed with the outline at RTL freeze.

Because the partitions take M1 to M6 over their whole area and M7 runs north and south, a top wire between the channels on either side of a partition goes round it. The clock tree gives a clock gate a copy for each region round the router in which it has registers (Clocking). The place-and-route tool's blanket noise cures, which sharpen every net into, over or along a hardened block because the block's own wires are hidden from it, are off at the top: each partition buffers its ports at the pins, the top crosses the partitions on M7 alone, and the cures had put 4,213 repeaters on nets that met every limit (run 15). The crosstalk bound (Verification) covers the top's own wires and finds none of its signal wires over a partition, but not the partitions' wires beside the top's in the channels (run 18).

Port budgets
------------

Tile
^^^^

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``mesh_n_*``, ``mesh_e_*``, ``mesh_s_*``, ``mesh_w_*``
     - ``core_clk``
     - 458 ps
   * - ``fab_*``
     - ``core_clk``
     - 470 ps
   * - ``core_rst_n``, ``tile_x``, ``tile_y``
     - ``core_clk``
     - 470 ps
   * - ``axi_*``
     - ``cfg_clk``
     - 950 ps
   * - ``irq``, ``cfg_rst_n``
     - ``cfg_clk``
     - 470 ps
   * - scan chains, ``scan_en``, ``test_mode``
     - shift
     - 4 ns (470 ps in func)

A mesh link has no register between two tiles, so the path from one router's output register to the neighbour's input register must close in 943 - 28 = 915 ps. A tile's sign-off sees only its own part. An external delay D leaves 915 - D inside each tile, and two abutting tiles close the link when 2 (915 - D) is at most 915, that is when D is at least 457.5 ps. The mesh ports are therefore constrained at 458 ps each way. The 330 ps of the specification's limits is only the minimum. At 330 ps each tile could keep 585 ps, and two such tiles would need 1,170 ps, 255 ps more than the cycle. The two tiles' mean clock arrivals must also agree within the uncertainty, which is for chip integration to hold.

Top wires
^^^^^^^^^

Wire lengths come from the floorplan above. A buffered wire on M4 to M6 takes about 25 to 40 ps per 100 um on ASAP7, and the budgets use 40 ps, plus 20 ps for each port buffer or repeater.

.. list-table::
   :header-rows: 1

   * - Wire
     - Length
     - Estimate
   * - tile north edge to the router's north edge (``mesh_n_*``)
     - 92 um
     - 37 + 20 = 57 ps
   * - tile south edge to the router's south edge (``mesh_s_*``, ``fab_*``)
     - 69 um
     - 27 + 20 = 47 ps
   * - tile west or east edge to the router's column gap (``mesh_w_*``, ``mesh_e_*``)
     - 77 um
     - 31 + 20 = 51 ps
   * - router north edge to a north cluster's fill pins
     - about 60 um
     - 24 + 20 = 44 ps
   * - a north cluster's drain pins to TOP-S, the longest
     - about 220 um
     - 88 + 3 x 20 = 148 ps

Partition pins
^^^^^^^^^^^^^^

Every partition port is registered next to its pin. Inside the partition an input keeps 300 ps for its buffers, hold buffers and the register's setup, and an output keeps 250 ps for the register's clock-to-output and its drive. The outside gets the rest of 915 ps. Budgets count from the mean clock arrival at the registers, and the minimum delay is 0 (hold between levels is closed at the top and checked by flat timing).

.. list-table::
   :header-rows: 1

   * - Mode
     - Input delay
     - Output delay
   * - func, every partition pin
     - 915 - 300 = 615 ps
     - 915 - 250 = 665 ps
   * - shift
     - 5 ns
     - 5 ns

The shift budget is the tile's 4 ns plus 1 ns for the top's ``scan_en`` tree and chain wires. The AXI4-Lite ports and ``irq`` end at the top's register bank in TOP-S, which keeps 1,886 - 28 - 950 = 908 ps of ``cfg_clk`` for them, so no partition pin carries them. The outside shares hold as follows:

.. list-table::
   :header-rows: 1

   * - Path
     - Outside needs
     - Budget
   * - neighbour tile into a router mesh input
     - 458 + 57 = 515 ps
     - 615 ps
   * - router mesh output to the neighbour
     - 458 + 57 = 515 ps
     - 665 ps
   * - fabric into the router, and the router to the fabric
     - 470 + 47 = 517 ps
     - 615 and 665 ps
   * - router fill link into a cluster
     - 250 + 44 = 294 ps
     - 615 ps
   * - cluster drain to a register in TOP-S
     - 148 ps of wire and the top's input path
     - 665 ps

Clocking
--------

Each level has one ``core_clk`` tree, built at that level. A partition's tree starts at its ``core_clk`` pin and takes the SRAM clock pins as sinks among its registers, so that every SRAM is clocked together with the registers that feed and take its data. Joined one level above a leaf through a buffer of their own, as before run 16, the SRAMs came 20 to 40 ps after the registers around them, which set the partitions' register spread (52.5 ps in the cluster, 36.0 ps in the router at SS) and padded the SRAMs' inputs for hold. Clock nets route on M4 and above. The edge registers of every port are clocked without a clock gate, because the port budgets count from the mean clock arrival and sign-off bounds the skew of port registers.

Each routed partition's timing views are written one corner a session, from its constraints with no driving cell set, and give its measured insertion delay. The top balances its own ``core_clk`` registers against that delay, so that a register at the top and a register inside a partition see the same edge. The ``cfg_clk`` tree of the register bank is balanced against ``core_clk``'s register arrival, so that the synchronous paths between the two need little hold repair. Flat timing across the hierarchy confirms both.

Clock gates are instances of ``pec_clock_gate`` (the ASAP7 ICG with a test enable) at the PE, psum bank, PE queue, decoder and router port level. Each enable is the functional enable or the local reset, and the test enable is ``scan_en``. Synthesis keeps every instantiated gate.

At the top, the reduction's clock gates clock registers in the channels on both sides of the router, above it and below it. A clock wire between those regions goes round the router, which the tree builder prices as a straight wire, and in run 15 the pairs gate's registers came 70 ps late once routed. The clock-tree stage therefore gives each clock gate a copy for every region round the router in which it has registers but its largest, at the middle of that region's registers (seven copies of three gates in run 16), before the tree builder makes its own copies. Each buffer that the top puts in front of a partition's clock pin takes the size, of twelve, that brings the partition's mean register arrival nearest the top's at SS and FF, and is sized again on the global routes. The global routes put the partitions within 5 ps of the top's registers, but the extracted layout puts them 7.6 to 12.8 ps later at FF and 10.8 to 24.7 ps later at SS (``final.blocks.rpt``, run 16); the register spread at SS is 21.4 ps in the cluster, 26.9 ps in the router and 21.4 ps at the top. The top gives the tree's non-default rule to the upper half of its levels, as the partitions do, and not to the wires into the partitions' clock pins.

Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the thin-cell rule bars elsewhere. Hold is repaired to a margin that each level measured: sign-off's hold slack against the margin in slack-only runs at two or three margins, and the 0.7 ps by which flat timing across the tile found a partition's path worse than alone (run 9). The margins are 12 ps in the cluster, 8 ps in the router and 8 ps at the top (run 11), where all three were 20 ps.

Power
-----

.. list-table::
   :header-rows: 1

   * - Source
     - Planned at TT
     - Measured on the workload at TT
   * - 12 fakeram_256x64 at 3.0 mW
     - 36 mW
     - 36 mW (stated figure)
   * - 10 fakeram7_128x64 at 2.0 mW
     - 20 mW
     - 20 mW (stated figure)
   * - logic
     - 67 mW (112,000 cells at about 0.6 uW each)
     - 36.7 mW
   * - tile
     - 123 mW over 0.0698 mm², 1.76 W/mm²
     - 92.7 mW over 0.0761 mm², 1.22 W/mm²

The plan's figures were about 22 mW a cluster, 28 mW for the router and 7 mW for the top's own logic. Sign-off's power check, on the workload run of the tile's testbench, measured 17.7 mW a cluster (10.0 mW of it in the SRAMs), 20.0 mW for the router (16.1 mW in the SRAMs) and 1.7 mW for the top's own logic (runs 6 to 9). The logic draws about half of the planned figure on this workload; no other workload was measured. The SRAM figures are the whole count and rest on the stated power alone, so every power and drop figure is an estimate. The SRAM views already draw 1.345 pJ a clock edge, 2.85 mW at 1.06 GHz, and sign-off adds the stated figure on top, so the flow and sign-off read run-time copies of the two views with their internal and leakage power removed, made by a script from the kit's files.

Static IR drop
^^^^^^^^^^^^^^

The drops of the levels add along the path from a bump to a cell, so the 2% allowed on each rail is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured from
   * - each partition
     - 0.4%
     - 2.8 mV
     - its M6 supply pins
   * - top
     - 1.6%
     - 11.2 mV
     - the bumps, down to the partitions' pins and the top's cells
   * - total
     - 2.0%
     - 14 mV
     -

Bumps
^^^^^

M8 and M9 are fed from a bump array over the tile, at about 50 um pitch for each rail. With the outline fixed at RTL freeze, VDD bumps stand at x = 13.37 + 53.48i and y = 11.86 + 47.43j, and VSS bumps at x = 35.11 + 53.48i and y = 35.57 + 47.43j, for i = 0 to 4 and j = 0 to 5. That is 30 bumps a rail and 60 a tile, each rail on a 53.48 x 47.43 um grid. The reasons are these:

* A grid that ends in an M9 mesh, fed at points on the M9 straps under a 16 um bump pad with each rail's bumps 50 um apart, read 1.3% of drop at 1.6 W/mm² (sign-off command help, closing, asap7). Drop grows with the current density and with the square of the pitch.
* 267.408 um is 5 x 53.48 and 284.58 um is 6 x 47.43, so every tile carries the same bumps and the array continues at the same pitch across tile borders.
* Every fourth M9 pair (13.37 um pitch) lies under a bump column, VDD under the VDD columns and VSS under the VSS columns, so the rails' columns stand 21.74 um apart rather than half a pitch.

Sign-off feeds each bump at three points on the M9 strap under its pad, 6 um apart, as ``[power] sources`` in the tile's sign-off configuration, written by ``scripts/bump_sources.py``.

Grid
^^^^

Inside each partition, and in the top's own areas, cells are fed by rails on M1 and M2 under straps on M5 and M6 at 5.4 um pitch, and the SRAMs' M4 supply pins join the M5 straps. The top runs M7 straps, outside the broadcast bands, from the partitions' M6 pins up to M8 straps (east-west, 10 um pitch) and M9 straps (north-south, 13.37 um pitch), which pass under every bump column. A wider M7 pair (1.088 um) crosses the middle of each partition, where the drop analysis draws the partition's current from its M6 pins; the middles of all five partitions fall between the broadcast bands, and the flow stops if one does not. Under a band a cluster is fed sideways on M6 from the straps beside it, which counts in the top's share.

Cells are LVT first, with SLVT only where timing needs it and at most 35% of each level's cells. Clock gates stop idle PEs, queues, decoders and router ports.

Scan
----

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Tile scan ports
   * - cluster c
     - 8, ``core_clk``
     - 8c to 8c + 7
   * - router
     - 8, ``core_clk``
     - 32 to 39
   * - top
     - 3 ``core_clk`` and 1 ``cfg_clk``
     - 40 to 42, and 43

Every chain holds one clock domain and at most about 1,000 flops, balanced within each level. Every flip-flop becomes an SDFHx1 after the floorplan, and the chains are stitched by location after global placement. Once the tree is built, and before any hold repair, each partition's chains are stitched again in the tree's order behind the same ports and with the same lengths: the registers of one clock net in a row, nearest neighbour first, and the next clock net chosen by the hop's length plus 2 um for each ps by which its capture clock would come after the launch clock. The hop out of a clock net leaves from a register with at least 100 ps of setup slack where one is near, and each chain's last register stays where it is. Hold buffers on scan hops fell from 781 in run 12 to 29 in run 16 in the cluster, and from 713 to 11 in the router (``make hold-paths``), for about 30% more scan wire. The top's chains keep the location order. SDFHx1 has only an inverted output, so each chain inverts once for every flop it passes, and the scan shift simulation expects each chain's parity. Scan ports are declared in each level's RTL with ``scan_out`` tied low until the flow stitches the chains. ``scan_en`` drives the test enable of every clock gate. It switches only in shift, at 100 MHz, and each level builds it as a tree before repair: its loads are split by place into groups of 32, each under a BUFx4 at its middle, level by level (two levels at every level of the tile). Note that the cluster's flop storage alone is about 7,000 bits, so its chains will come close to the 1,000-flop mark.

Spare cells
-----------

Spare cells are placed after global placement in groups of 11 cells: SDFHx1, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1, XOR2x1, two INVx1, BUFx2 and the TIELOx1 that ties their inputs (ASAP7 has no mux cell). A group takes 1.34 um². Inputs are tied low through routed wires on M2 and above and outputs are left open. The gates are kept from optimization, and the flop is clocked from ``core_clk`` in the base revision, so a spare flop needs no new clock wiring. It is not marked dont_touch, because that stops the tree builder.

The groups stand on a square grid whose pitch is the smaller of 30 um, which keeps every flop within 25 um of a group with room for legalization, and the pitch that spreads 2% of the level's cell area over its free area. Over the logic that the B1 stepping touches, a second grid at half the pitch is added.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (estimate)
     - 2%
     - Groups on the grid
     - Denser field
   * - cluster
     - 2,400 um²
     - 48 um²
     - 36, at about 13 um pitch
     - over the switch's credit and grant logic
   * - router
     - 2,400 um²
     - 48 um²
     - 36, at about 13 um pitch
     - none
   * - top
     - 1,440 um²
     - 29 um²
     - at least 22, at the 30 um limit over TOP-N and TOP-S
     - around the requantizer and the status register

The counts are recomputed from the synthesized cell area, and the flow reports the furthest flop from a group.

RTL freeze
----------

The RTL is frozen as of commit a83cb5c, its last change. By then every level had been taken to GDS and through a whole sign-off run, and none of those runs called for an RTL change (runs 4 to 9 in ``runs/``). The tile's outline is fixed with it at 267.408 x 284.58 um (76,099 um²), from partitions of 86.184 x 135.0 um (``pec_cluster``) and 68.904 x 158.76 um (``pec_router``), as derived under Floorplan. The bump array and the M7 bands follow the outline.

From freeze on, an RTL change needs a reason from a report, a review row or a failing test, and its commit names that reason. CI measures line and branch coverage at every level from freeze on.

B1 stepping
-----------

The base revision A0 is signed off first. The B1 stepping then makes two metal-only changes on the A0 databases:

#. Cluster, all four instances: the pair-delivery switch grants to a PE queue with one free entry, where A0 waits for two. This is about 20 gates on the credit-to-grant path, in the densest region of the cluster. It waits for the architects' approval of the queue's full-flag timing.
#. Top: a sticky saturation flag in the reserved bit 2 of ``STATUS``, set when any requantize lane clips and cleared by writing one. A set and a clear in the same cycle leave it set, as for ``DONE``, and either reset clears it. It is one flop and a few gates. It waits for the customer's driver team.

The flag's flop runs on ``core_clk``, because a clip lasts one ``core_clk`` cycle and a ``cfg_clk`` flop would miss half of them. It is a spare flop already on a ``core_clk`` leaf near the requantizer, and it joins one of the top's ``core_clk`` chains (40 to 42), whose parity then changes.

Everything through M1 is frozen: base layers, M1 and V0, and every placement, clock buffers included. Only spare cells are used. The new connections are made on V1 and above, which A0 allows because no signal is routed on M1. A layer-by-layer comparison of the two GDS must show no difference below V1.

A0 prepares the hooks that the changes need, as kept and named nets:

.. list-table::
   :header-rows: 1

   * - Level
     - Kept net
     - Use in B1
   * - cluster
     - ``credit_ok`` of each PE queue, the switch's credit compare
     - replaced by the one-credit compare
   * - top
     - ``clip`` of each requantize lane
     - sets the flag
   * - top
     - ``status_read_select``
     - gates the flag onto the read data
   * - top
     - ``status_w1c_strobe``
     - clears the flag
   * - top
     - ``status_reserved_tie`` into the AND-OR gate that gives ``status_reserved_read``
     - the tie is replaced by the flag

The flag also takes bit 2 of the write data, which other registers already use, and the top's two local resets from the last stages of its reset pipes.

In A0 the paths from the credit counters through ``credit_ok`` to the grant registers are closed with 150 ps of extra setup margin. This is a constraint of the layout flow only, with its reason written beside it, and sign-off times the paths at the normal period. The margin is kept for the B1 gates and their wires, which the denser spare field holds within a few microns.

Each change is an ECO script that runs on the signed-off A0 database, with the RTL change as a patch that make applies to a copy, so the A0 RTL and scripts stay as they are and make still rebuilds A0. The changed logic is mapped onto spare cells by hand from the patched RTL's cones, and the B1 netlist is proved equal to the patched RTL's synthesis and to the patched RTL. The cluster and the tile each have a B1 sign-off configuration with the same limits, a frozen table and their own targets. The cluster is changed once, and its B1 views serve all four instances. The router is unchanged, and its A0 views serve both revisions. The tile's B1 is its A0 database with the top's change and the B1 cluster. Both revisions are delivered at every level, each with its GDS, LEF, Liberty, netlist, SPEF, constraints, signed-off database, partition budgets and equivalence result.

The cluster's change turns each of the six ``credit_ok`` compares (three weight queues with one reader, the activation queue with three) from two credits to one. With a 3-bit count, one credit or more is the A0 compare or bit 0, so each compare gets a spare inverter and a spare NAND: ``credit_ok = nand(not credit_ok_a0, not count[0])``, the last from the QN of the count's bit-0 flop. The inverter and NAND add about 70 ps to the credit-to-grant path at SS, within the 150 ps that A0 holds for it.

The top's flag is a spare SDFHx1 next to the three lanes' clip registers. Its QN is the inverted flag, and spare gates make the next state ``(clip0 | clip1 | clip2 | (flag & ~clear)) & core_reset_n & cfg_reset_n`` as two AOI22, a NOR2 and two NAND2, with spare inverters for the flag and for ``write_data_q[2]``, whose flop gives only QN. The clear, ``status_w1c_strobe & write_data_q[2]``, comes from ``cfg_clk`` registers and lasts one ``cfg_clk`` cycle, so it acts at two ``core_clk`` edges. A clip at the first of them is cleared again at the second, which the interface states. The flop joins chain 41 in front of the nearest requantizer flop, which makes that chain 549 flops long and inverts it.

1,200 MHz grade
---------------

The chip's faster product runs every tile at 1,200 MHz. Its tile is a full-mask derivative of the same design: the B1 RTL (the frozen RTL with both stepping patches applied), the same outline, floorplan, partitions and SRAMs, and every requirement of the base. It is laid out by the same flow with ``GRADE=1200`` on the make command line, which builds in ``build/g1200`` from a copy of the RTL that make patches there, and signed off as ``pec_cluster_1200``, ``pec_router_1200`` and ``pec_tile_1200`` against their own locked limits. The grade has no metal-only stepping of its own.

The grade's constraints, ``constraints/grade_1200/grade.sdc``, are read ahead of each level's own file and set its periods and budgets; the rest (uncertainty, derates, modes, shift at 100 MHz) is the base's.

.. list-table::
   :header-rows: 1

   * - Clock or ports
     - Base
     - Grade
   * - ``core_clk``
     - 943 ps
     - 833 ps
   * - ``cfg_clk``, divided by two
     - 1,886 ps
     - 1,666 ps
   * - mesh ports, outside delay
     - 458 ps
     - 403 ps
   * - fabric ports, ``core_rst_n``, ``tile_x``, ``tile_y``, ``irq``, ``cfg_rst_n``
     - 470 ps
     - 416 ps
   * - AXI4-Lite ports on ``cfg_clk``
     - 950 ps
     - 840 ps

The abutting tiles and the fabric run at the same grade, so each edge keeps its share of the period. A mesh link again splits 833 - 28 = 805 ps evenly between two tiles.

Partition pin budgets
^^^^^^^^^^^^^^^^^^^^^

The grade budgets each partition's pins by group, from the flat paths of its own first layouts (run 20) rather than by scaling the base's. The worst flat path through each group at SS is split where it crosses the partition's edge, into the outside's share (the launch clock's offset from the partition's mean arrival and the delay outside) and the partition's, and its slack is shared evenly between the two, in steps of 5 ps (``scripts/grade_budgets.py`` on the decomposition of ``make grade-timing``).

.. list-table::
   :header-rows: 1

   * - Partition, pins
     - Base in / out
     - Grade in / out
   * - cluster ``pass_*``
     - 615 / 665 ps
     - 500 / 585 ps
   * - cluster ``fill_*``
     - 615 / 665 ps
     - 385 / 425 ps
   * - cluster ``drain_*``, ``mac_count``
     - 615 / 665 ps
     - 435 / 525 ps
   * - cluster reset, scan and test pins
     - 615 / 665 ps
     - 560 / 605 ps
   * - router ``mesh_*``
     - 615 / 665 ps
     - 545 / 620 ps
   * - router fabric data and valid
     - 615 / 665 ps
     - 555 / 580 ps
   * - router ``fab_in_ready``, ``fab_out_ready``
     - 615 / 665 ps
     - 525 / 580 ps
   * - router ``clu_*``
     - 615 / 665 ps
     - 390 / 425 ps
   * - router ``os_*``
     - 615 / 665 ps
     - 380 / 510 ps
   * - router ``gbf_*``
     - 615 / 665 ps
     - 460 / 555 ps
   * - router reset, scan, test and tile position pins
     - 615 / 665 ps
     - 535 / 615 ps

``fab_out_ready`` has a group of its own because it enables the router's fabric clock gate, whose clock arrives 92 ps before the router's mean. Every input budget loses the clock derate between the budget's reference register and the capture register (about 35 ps at SS), since the timer credits no common clock path between a reference pin and a register. The port registers themselves sit within 12 ps of the mean (runs 17 and 20), so the loss is not the tree's, and the flat paths that set the budgets carry it.

Layout settings
^^^^^^^^^^^^^^^

``flow/grade_1200.cfg.tcl`` holds what the grade sets beyond the base:

* The partitions keep the base's core width (cluster) and height (router), so that the tile keeps its outline.
* The scan enable's tree is built with 31 loads a leaf, and the clock-tree stage moves any load that the tree builder's gate copies add past that to the nearest leaf with room, so that a later ECO finds a scan enable within reach of every spare flop. The chains are stitched again in clock-tree order, as in the base.
* The cluster's 150 ps credit-to-grant margin is dropped, since the grade already carries the B1 rule that it was held for.
* The router's hold repair aims 14 ps past zero, not 8: at the crosstalk bound its input ports lost up to 11 ps of hold on the port buffers' coupled nets (run 24).

Three settings that the grade brought in now stand in the tile's own configuration, so that the base takes them too (run 24): ``cfg_clk``'s root delay is set against ``core_clk`` at FF, where hold binds, and not at SS (set at SS it left ``cfg_clk`` 22 ps early at FF, and 445 hold buffers on the paths from the register bank into the sequencer, run 20); after routing, on the extracted wires, each partition's own clock branch (the buffers that drive nothing else on the way to its pin) and ``cfg_clk``'s root buffers take the thresholds that bring their registers nearest the top's at the worst corner (the global routes' estimates had put the partitions within 5 ps of the top's registers, where the extracted layout put them 2.3 to 9.8 ps later at FF and 14.6 to 28.0 ps at SS; a threshold keeps the footprint, so no wire moves); and the setup swaps after routing go by each cell's gain on its path (the cells of a path under the margin are tried one threshold faster in the order of their arcs' delay, and a swap stays only if the path's endpoint gains), now at every level and judged at the crosstalk bound. The list of 14 top nets at twice the spacing that run 21 used is gone; the mends of the section on crosstalk replace it.

Crosstalk
---------

Sign-off times no crosstalk. The project bounds it with its own check, ``make crosstalk`` (section Verification), which doubles every data net's extracted coupling for setup at SS and removes it for hold at FF, with the clock nets at nominal. It runs as an own check of every level of the base, B1 and the grade in ``make signoff``; a level short of it would stand in ``tb/pending`` under the key ``crosstalk:CONFIGURATION`` with its figure.

Cause
^^^^^

In release 1.2 the bound failed the router by about 150 ps (run 23). The switch's allocation state sits in the middle of the router's logic column, so each output's flit bits cross most of the column's 158 um height to their port on long vertical M5 wires, which M5 carries at 55% of its tracks over the column and up to 70% in 10 um bands. Setup repair sized their drivers (x1 and x2 cells) for the nominal capacitance, though 55 to 76% of their load is coupling, and only 14 to 23% of that coupling is to bits of the same bus. In the grade, the placer had also pulled a chain's last scan flop 100 um toward its ``scan_out`` pin, stretching an input pointer's increment loop to 265 um.

Mends
^^^^^

Each follows from that cause, and each stands in the flow at every level:

* The wire estimates carry the bound. ``set_wire_values`` raises the capacitance of the signal layers (M2 to M9) and of ``set_wire_rc -signal`` by ``coupling_estimate`` at SS and lowers it by as much at FF; every level sets 0.4, near coupling's share of the extracted capacitance in the router (37.9%) and the top (38.5%). In the cluster, where the share is 21%, the port net that missed hold at the bound had 42%. Placement's repair, the tree's and global routing's then size drivers and split nets for switching neighbours. The clock trunks are priced by the same layer values, so the tree's balance of the partitions against the top's registers also works on the scaled estimates; run 25 ties the partitions' late clock at the top to this. ``clock_estimate_nominal`` names the steps at which a level reads its clocks on nominal wire values, ``tree`` (the tree and its balances) and ``balance`` (the partitions' branches after global routing), and the coupling share comes back for the repairs. In run 27's trials both steps brought the grade's partitions' port registers 6 to 9 ps nearer the top's registers flat, shortened its tree by 33 ps and halved the top's hold buffers, but lengthened the base's tree by 49 ps and cost it 24 ps of setup on the ``cfg_clk`` crossing; ``balance`` alone helped both tiles with the tree unchanged. No level names a step in release 1.3, whose layouts the setting leaves unchanged when empty; taking it up needs a new layout, record and release.
* ``repair_design`` takes a maximum wire length (50 um in the router, none elsewhere), so that no long switch net runs without a repeater.
* Each scan chain starts at the flop nearest its ``scan_in`` pin and ends at the one nearest its ``scan_out`` pin, and the ports are connected only after the timing-driven placement, so that they pull no flop; the chains' end flops stay fixed when the chains are stitched again in clock-tree order.
* The threshold swaps after routing read the extracted coupling as the bound does (factor 2 at SS, 0 at FF) and go by each cell's gain on its path.
* A clock gate's enable driver that also drives loads beyond 20 um gets a copy placed at the gate (``copy_enable_drivers``). In the grade router the OR2 that drove the fabric output gate's enable from ``fab_out_ready`` sat 64 um from the gate, whose clock arrives about 96 ps before the registers' mean, and the path missed by 27.5 ps once the other mends moved the fabric logic.
* The clock gates' outputs and the tree's leaf nets take the tree's double-spacing non-default rule, which the tree builder gives only the upper levels (``clock_ndr_lower``, section below).

Rejected: a non-default double spacing on nets chosen by a rule on the same run's layout (nets over a length on M5 in the logic column). Alone it left the grade router at -109 ps and took routing capacity in the column that M5 lacks, since most of the coupling is to other nets. A pipeline stage in the switch was not needed.

The clock nets
^^^^^^^^^^^^^^

The bound judges the data nets with the clock nets at nominal, and reports beside it a reading with the launch clock's nets at factor 2 and the capture clock's at 0 for setup (the reverse for hold), which the clock tree's own coupling sets. On the router's routed layout that reading was -23.9 ps for setup against +9.3 ps for the data nets alone, with 282 fF of coupling on the clock nets, most of it on leaf nets. With every clock net on the double-spacing rule the clock nets' coupling fell to 119 fF, the reading to -6.7 ps, and routing stayed clean (run 24), so every level takes it.

Unjudged: that reading itself (it counts every clock net's coupling at its extreme at once, on both sides of a path's divergence, and the flow has no shielding); glitch noise on quiet nets; the neighbours' timing windows, since the bound assumes that every neighbour switches against the victim; and, at the top, the coupling between the top's wires and the partitions' own wires beneath them, which the top's extraction does not see (the check charges the plate capacitance to the partitions' top layer instead).

Verification
------------

A reference model and the specification come before the RTL. A self-checking top-level testbench is written from the Bridport-PEC interface by an engineer other than the RTL's author, and compared against the model.

.. list-table::
   :header-rows: 1

   * - Check
     - Covers
     - Runs
   * - testbench cases
     - every rule of the interface, every row of the design review table, the tile at several positions in the array, and each reset alone, in mid-traffic and with an access at the first edge that the interface allows after it ends
     - every landing
   * - extra testbench runs
     - idle ``mesh_*_out_data`` in every run of the extra bench, a weight list closed by an end word with no entry, SRAM writes with ``test_mode`` high and ``scan_en`` low, and a ``core_clk`` reset with flits in flight. The testbench's twelve runs are locked, so these stand in an extra bench that instantiates it (``tb/pec_tile_extra_tb.sv``), which sign-off counts except at a release
     - every landing and sign-off
   * - workload
     - throughput (``FIGURE macs_per_cycle`` against 8 x ``pes_per_cluster``, the highest mean over 1,024 consecutive cycles) and the activity for power
     - every landing and sign-off
   * - protocol models (Murphi)
     - the mesh link (flits, credits, wormhole ownership, two sources on one output, fill tokens) and the switch's grant pipeline cycle by cycle at both rules. Each counterexample becomes a testbench case
     - ``make model``, outside CI
   * - four-state reset simulation
     - no control output unknown after reset
     - sign-off
   * - scan shift simulation
     - every chain of every level, both revisions
     - sign-off
   * - flat timing across the hierarchy
     - clock balance and hold between levels
     - sign-off
   * - flat timing of two abutted tiles, east-west and north-south
     - the mesh link in one cycle
     - first full pass, then sign-off
   * - equivalence
     - each level's netlist against its RTL, B1 against the patched RTL
     - every landing (placed netlist) and sign-off
   * - floorplan and scan check
     - utilization, keep-outs, pin sides, macro orientation, chains and routing layers against this plan
     - every landing
   * - sign-off
     - every level in both revisions
     - ``make signoff``
   * - crosstalk bound
     - the delay that coupling can add or take on each level's routed nets
     - sign-off, as an own check of every level of the base, B1 and the grade (``make crosstalk``)

Sign-off times no crosstalk. ``make crosstalk LEVEL=...`` bounds its effect on delay from the coupling capacitance of the flow's extraction. Func mode, with the sign-off constraints and the partitions by their views, is timed with every coupling capacitance counted once to ground, then with it doubled for setup at SS and removed for hold at FF. The verdict is taken with the data nets at the bound and every clock net (a net whose driver carries a clock) at the nominal factor, because the clock tree's coupling cannot be reduced by the layout: the flow has no shielding, and the upper levels of the tree already run on the double-spacing non-default rule. The bound on every net, clock nets included, and a reading with late paths at factor 2 and early ones at 0 are reported with the clock tree's share but not judged. For the data-net reading the check writes the clock nets' own sections of the SPEF and reads them over the bound. This is exact only because the extraction lists each coupling capacitance under both of its nets, which the check confirms, and the check also confirms that every clock net then has its nominal wire and every data net that of the bound.

The check lists each coupled net with its capacitance, its share of the net's load and the delay added or lost at its worst sink. It fails on any data net whose slack falls below zero, and lists those nets with the end of the worst path through each, in the report and as a file of DEF net names (``LEVEL.failing_nets.txt``) that a layout stage can read. It also fails wherever it cannot judge (no SPEF, no coupling in it, a section that it does not read, a coupling capacitance listed under one of its nets only, a loaded net without parasitics, a constraint that matches nothing, clock-net parasitics that are missing or that leave a net at the wrong reading). At the top it charges each signal wire over a partition with the plate capacitance to the partition's top layer from the kit's extraction rules, because the top's extraction does not see the partitions' wires. The level's folder, its constraint files and the partitions' view folders are make variables, so that a speed grade can run the check on its own layouts. On the release 1.2 layouts the data nets alone broke timing at every level but the grade's tile (runs 18, 19 and 21); the mends of the section on crosstalk close the bound at every level of the three products (run 24).
