Bridport-PEC design review
==========================

The plan was reviewed before design work began, from the requirements and the plan alone and apart from their writing. Each review worked concrete cases through the plan and kept only faults that a case could show. Each row below gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Rows R2-1 to R2-6 come from the second review of the plan. Rows R3-1 to R3-10 come from a third review, made after ``PES_PER_CLUSTER`` was set to 3 and the plan was changed for the earlier rows. Their fix column gives what was taken, or why the proposed fix was not. The sections named are those of the Bridport-PEC interface and the Bridport-PEC plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - At S = 32 with dense lists and 320-cycle passes, a single psum image makes each pass wait about 16 cycles for the previous drain, so the tile gives 32 x 320 / 336 = 30.5 products a cycle instead of 32.
     - Each PE has two halves of 16 slots. A group accumulates in one half while the other drains, and the first product into an unwritten slot writes it. S = 32 uses both halves and waits for the drain (interface, Passes).
     - The workload at S = 16 reaching 8P products a cycle. A case at S = 32 that matches the reference model, with the stated wait.
   * - DR-2
     - high
     - Tiles (0,1) and (2,1) each send a 3-flit packet to the global buffer of tile (1,1). Allocation by flit interleaves them, and the buffer writes one mixed list with two last flags.
     - Wormhole switching. An output stays with one input from a header's grant to its last flit, and the header carries the destination address (interface, Routing).
     - Testbench cases with two and with four sources on one output. The mesh link model.
   * - DR-3
     - medium
     - Registers on the top's mesh wires stretch the credit round trip to 9 cycles (one each way) or 11 (two), so an 8-flit buffer carries only 8/9 or 8/11 of the link rate.
     - No register on the top's mesh and credit wires. The buffer depth is a parameter of at least the round trip plus one, 8 for 7 cycles (plan, Flow control).
     - A case with back-to-back flits through every mesh port. Placed timing of the top's mesh wires.
   * - DR-4
     - medium
     - 4-word PE queues at the two-credit rule only just keep 2 products a cycle with a 5-cycle grant and credit loop. One more register in the loop drops a PE to about 1.7 and the tile to about 27.
     - 5-word queues, which cover a loop of up to 7 cycles at the base rule (plan, Flow control).
     - The A0 workload reaching the throughput goal. The switch grant model at both rules.
   * - DR-5
     - medium
     - Two weight SRAMs give a cluster 10 entries a cycle. 6 PEs need 12, so the tile peaks at 40 and not 48. 5 PEs with lists in one SRAM split 3 + 2 and get 9, so 36 and not 40.
     - The plan states that lists in one SRAM hold the peak up to 4 PEs, that 5 or 6 need striped lists and that 6 stay at 40. The architects are told if sizing points above 4 (plan, Levels and sizes).
     - The sizing record in runs/. The workload figure at the chosen size.
   * - DR-6
     - high
     - At power-up the first reset edge closes a PE's clock gate. Its queue pointers and valid bits stay unknown in simulation and stale in silicon, while the switch's credit counters restart full.
     - Every clock gate's enable includes its local reset, and the shortest reset pulse is the tree's depth plus two cycles, 8 cycles (interface, Clocks and resets, and plan, Resets).
     - The four-state reset simulation. Gate-level runs from random start states. Each reset alone in mid-traffic, with idle and gated PEs.
   * - DR-7
     - medium
     - A fixed goal of 32 products a cycle can never pass at 3 PEs (peak 24) and passes a 6-PE design at 69% of its peak. A goal at exactly the peak fails on a single bubble unless its window is defined.
     - Two goals: at least 24 products a cycle, and at least 8 x ``PES_PER_CLUSTER``. The figure is the highest mean over 1,024 consecutive cycles of the workload.
     - The workload run and sign-off's goal check.
   * - DR-8
     - medium
     - With ``scan_en`` held at 1 in shift, an ICG whose test pin is held passes no edge in the timer. The gated flops' shift paths then get no hold repair in the flow, although sign-off times them at the fast corner, and ``scan_en`` itself goes untimed.
     - Shift holds only ``test_mode`` = 1 and times ``scan_en`` as an input at the shift budget. Func holds both at 0, and the layout flow holds neither (plan, Clocks and modes).
     - Sign-off in shift at the fast corner. The scan shift simulation through every chain.
   * - DR-9
     - medium
     - About 20 spare gates up to 25 um away add some 200 ps to a credit-to-grant path that repair left near zero slack. A status bit that reads a constant loses its read select in synthesis, so the ECO would have to rebuild an address compare.
     - Kept nets at each queue's credit compare and at the status register's read select and write-one-to-clear strobe. The reserved bit is read from a tie through a kept AND-OR gate. The layout flow closes credit-to-grant paths with 150 ps of extra setup margin (plan, B1 stepping).
     - The B1 ECO runs and their sign-off.
   * - DR-10
     - high
     - With their pins on the long left edge, a cluster's four SRAMs stack to 127.2 um, more than the 126.5 um of a quadrant in a square tile of 265 um.
     - The cluster's height comes from its SRAM column (about 136 um) and its width from 52% utilization. The tile is about 245 x 285 um, within an aspect ratio of 1.2 (plan, Floorplan).
     - The first floorplan run of each level. The floorplan check in CI.
   * - DR-11
     - medium
     - The SRAM views already draw 1.345 pJ a clock edge (2.85 mW at 1.06 GHz), and sign-off adds the stated figure, so a 128x64 counts 4.85 mW against 2.0 and the SRAMs alone bring the top near its IR share.
     - The flow and sign-off read copies of the two SRAM views without internal and leakage power, so 3.0 and 2.0 mW are the whole count. The IR drop is split 0.4% in each partition and 1.6% at the top (plan, Power).
     - Sign-off power and IR drop at every level.
   * - DR-12
     - medium
     - The cell ceilings are twice each level's estimate (40,000 for a cluster of about 20,000), so a netlist far over its estimate still passes the size check.
     - No change. The ceiling is twice the estimate by decision, because synthesis settings alone move the count by half. The size target is met by choosing ``PES_PER_CLUSTER`` to come nearest to 112,000 placed cells.
     - The cell count of the first synthesis, recorded in runs/.
   * - DR-13
     - medium
     - A 3 x 3 x 256 convolution puts 576 products into one slot of a cluster. With every operand at -128 the sum is 9,437,184, which wraps in 24 bits to -7,340,032 and clips the wrong way.
     - Psum adds saturate at plus or minus (2^23 - 1). The 26-bit reduction of four saturated values cannot overflow (interface, Passes).
     - A case with all operands at -128 at the largest pass.
   * - R2-1
     - high
     - Two abutting tiles that each meet a 330 ps mesh budget may each use 585 ps inside, and 585 + 585 = 1,170 ps misses the link's 915 ps by 255 ps.
     - Mesh ports are constrained at 458 ps in and out, so each tile keeps half of the link (plan, Port budgets).
     - ``make mesh-timing``: three routed tiles timed flat with their extracted parasitics, every mesh link of both axes both ways (runs 8 and 9).
   * - R2-2
     - high
     - An activation fill for a cluster that cannot yet take it blocks the global buffer's port. Output words queued behind it wait on the pass that would free the cluster's bank, and the tile deadlocks.
     - Fill tokens. A fill request is held outside the router's inputs until the router holds a token for its cluster, so a fill packet is made only with its destination bank reserved and never waits inside the router (interface, Cluster fills).
     - The mesh link model with fill tokens.
   * - R2-3
     - high
     - A layer whose reduction needs more than one pass cannot carry its partial sums from one pass to the next.
     - First and last flags in the pass descriptor. A group of passes accumulates in one half and drains after its last pass (interface, Passes and Partition ports).
     - Testbench layers with several passes a group, checked against the reference model.
   * - R2-4
     - high
     - All 16 tiles are identical, so no tile can tell whether a packet has reached its destination or which way to send it.
     - Static inputs ``tile_x`` and ``tile_y``, tied at chip level. Routing is x first, then y, with east at x + 1 and south at y + 1 (interface, Tile ports and Routing).
     - Testbench runs with the tile at several positions.
   * - R2-5
     - high
     - A slot that no product reaches in a group drains whatever value it last held.
     - Each slot has a written bit. The first product into an unwritten slot writes it, and unwritten slots drain as 0 (interface, Passes).
     - A testbench case with empty lists and with lists that never match.
   * - R2-6
     - medium
     - Near saturation, two products for one slot summed before the add give a different result from the same products added one at a time, so the output depends on queue timing.
     - Two products for one psum bank in one cycle are a bank conflict and are added one at a time in list order, saturating after each add (interface, Throughput and Requests that meet).
     - A testbench case near saturation.
   * - R3-1
     - high
     - A layer of four passes runs, and the host sends the next layer's weights for cluster 0 by fabric op 1. Their header reaches the head of the router's global buffer input while cluster 0 has a pass running, so ``clu_wgt_ready`` is low and the header waits there. The fill engine's packets enter through the same input, so no cluster receives its fill for pass 2. Cluster 0 keeps pass 2 queued, its ``clu_wgt_ready`` stays low, and the tile hangs with ``STATUS.BUSY`` at 1. If cluster 0 goes idle first, the weights overwrite an SRAM that the layer still reads whenever its lists are split 2 + 1. A weight packet from another tile waits in a mesh input in the same way.
     - Taken in the cluster. A pass's weight readers start only once its activation fill has begun, and ``fill_wgt_ready`` is high while no such pass is held, so a descriptor waiting for its fill never holds weights back, and weights sent before START, which precede the fills in the router's global buffer input, are written before any pass reads them. A weight packet sent during a layer, which the interface forbids, can still hang the tile when staging is full and the read that frees it waits behind the weights on the fabric input (interface, Cluster fills).
     - The cluster unit tests ``weights_queued``, ``weights_in_flight`` and ``weights_running``, which hang or read stale weights on the RTL before the fix. A tile testbench case is not written yet.
   * - R3-2
     - medium
     - With ``ACT.WORDS`` = 128 a pass uses 512 of the global buffer's 1,024 words, so the lists of pass 2 start at the words of pass 0. A layer of three passes is correct only if the host rewrites words 0 to 511 after the fills of pass 0 have read them and before the fills of pass 2 start, which can be as soon as pass 0 has read its bank. No register, interrupt or port shows either event, so the result depends on the host's timing.
     - Taken as a limit. The interface requires a layer's activation lists to fit in the buffer (4 x ``ACT.WORDS`` x passes at most 1,024 words), and a longer layer is split into layers. The pass counters proposed were not added (interface, Global buffer and fills).
     - A testbench layer of four passes at 128 words in which the host rewrites the buffer by that rule, checked against the reference model.
   * - R3-3
     - medium
     - At P = 3 nothing in the interface keeps a cluster's three weight lists out of one SRAM. With ``WLIST_0`` to ``WLIST_2`` all in SRAM 0 and every weight matching, that SRAM's decoder gives 5 entries a cycle to PEs that need 6, so the tile issues at most 20 products a cycle against a goal of 24. The 2 + 1 split is stated only in the first synthesis record.
     - Taken. The interface states that 8P products a cycle need at most two PEs' weight lists in one weight SRAM. The workload keeps its lists split 2 + 1 (interface, Throughput).
     - The workload run. A testbench case with all three lists in one SRAM, checked against the reference model.
   * - R3-4
     - low
     - The interface says that every PE issues two products every cycle across pass boundaries when every weight matches, no bank conflicts occur and the next lists are filled. A PE drains one half at a time, one slot a cycle. With S = 16, one pass a group and two weight words (10 entries) a PE, a group takes 5 cycles and its drain 16, so a PE issues 10 products every 16 cycles and the tile 7.5 a cycle instead of 24. At S = 32 every group boundary waits at least 32 cycles by the interface's own rule.
     - Taken. The interface states the conditions: S of at most 16, groups whose products take at least S cycles, and at most two lists a weight SRAM (interface, Throughput).
     - The workload at S = 16 with long groups, as for DR-1.
   * - R3-5
     - medium
     - ``core_rst_n`` is sampled low at edge t0 while the fabric streams words. ``fab_in_ready`` comes from a router register, which takes its reset first at edge t0 + 6, so it can still be high at edges t0 + 1 to t0 + 6. Words are taken there, although the interface allows no transfer from t0 + 1, and all of them are lost. After release the register is first written at t1 + 6 and is seen high at t1 + 7 at the earliest, not at t1 + 6. The ``cfg_clk`` ports behave alike, with handshakes possible at t0 + 1 to t0 + 3 and the first one after release at t1 + 4 instead of t1 + 3.
     - Taken in part. The top holds every port handshake low from its own first reset register, so no transfer is taken from t0 + 1, and the partitions' port registers leave reset so that the first ``core_clk`` transfer is taken at t1 + 6. The register bank first sees the AXI valids at t1 + 3 and raises its ready a cycle later, so the first ``cfg_clk`` handshake is at t1 + 4, as the interface states. The interface says where the window starts and ends (interface, Clocks and resets).
     - The reset cases at the tile ports, sampling every ready, valid and credit at each edge from t0 to t1 + 8.
   * - R3-6
     - high
     - At P = 3 the first synthesis gives a cluster 7,057 flops and 16,117 other cells. As SDFHx1 (0.36 um²) the flops alone take 2,541 um², more than the 2,400 um² that the floorplan allows for all the cluster's cells. With every other cell at the 0.044 um² of INVx1, the cluster needs at least 3,250 um², which fills the planned 64 x 136 um outline to 62% instead of 52%. At 52% the cluster must be at least 76 um wide, and the router (6,192 flops, 8,523 other cells) at least 95 um instead of 92. The tile is then at least 272 um wide, 5.55 bump pitches of 49 um, so the bump array, the M7 band positions and the channel coordinates no longer fit. With the plan's 0.6 uW a cell over the 136,000 placed cells that the record projects (138 mW), five bump columns at 54.4 um raise the top's drop to about 1.7% by the plan's own scaling, over its 1.6% share. These bounds leave out scan, clock trees, spares and repair.
     - Taken at RTL freeze. Each partition's outline follows from its synthesized cell area at 52% utilization, and the tile's outline (267.408 x 284.58 um), bump array (53.48 x 47.43 um a rail), M7 bands and power table are derived from the measured partitions (plan, Floorplan, Power and RTL freeze). The tile's grid was strengthened after its first whole sign-off read 3.0% of drop with the re-derived bumps (run 7).
     - The floorplan check (channels, utilization, M7 reservation) and static IR drop at sign-off with the bump array as sources (runs 7 to 9).
   * - R3-7
     - medium
     - Each tile keeps 915 - 458 = 457 ps of a mesh link, so two abutting tiles use 914 of its 915 ps and leave 1 ps for any difference between their mean clock arrivals. The plan asks chip integration only to keep that difference within the 28 ps uncertainty. With one tile's registers 20 ps later than its neighbour's, both tiles pass their own sign-off, and the link from the later tile needs 457 + 457 + 20 = 934 ps, 19 ps more than it has.
     - Not taken. The link is one cycle with one clock uncertainty, and 915 ps is what is left after subtracting it once. The 28 ps covers jitter and the difference between the two tiles' clock arrivals together, and chip integration must hold the difference within it (plan, Port budgets).
     - ``make mesh-timing`` runs the three abutted tiles also with two of them clocked 28 ps after the third, which covers both directions of each link (runs 8 and 9).
   * - R3-8
     - low
     - The plan counts the switch's credit loop as 3 + 2 = 5 cycles and leaves room for two more registers. The protocol models count the same stages as 7 cycles, because the queue write and the counter each add one. With the counter taking grants at the arbiter output, at most Q - R + 1 = 4 words are outstanding at the base rule, which covers a loop of 7.5 cycles. One more register makes the loop 8 and gives a PE 4 words in 10.5 cycles, 1.90 entries a cycle (95%).
     - Taken. The plan states the loop as the model counts it and gives a margin of one cycle. The RTL's counter takes each grant from the arbiter's output, which is also what keeps the B1 rule safe (plan, Flow control).
     - The switch grant model with one register added to the loop. The workload.
   * - R3-9
     - low
     - The flit table gives ``dst_port`` 5 as the output staging, while Routing sends ports 4 to 7 to the global buffer at ``header[9:0]``. A packet for port 5 of this tile has two specified outcomes, and the interface gives no path from the router into the output staging.
     - Taken. Ports 5 to 7 are reserved and reach the global buffer (interface, Flit).
     - A routing case with ``dst_port`` 5.
   * - R3-10
     - low
     - The first synthesis record gives the top 1,678 registers at P = 4 and 1,682 at P = 3. The interface gives the top one ``WLIST`` register (18 bits) and one reduction and requantize lane (at least a 26-bit sum and an 8-bit result) for every PE, so P = 3 should have at least 52 fewer registers. Either part of the top does not follow ``PES_PER_CLUSTER`` or the figures are misplaced, and the choice of P and the areas rest on them.
     - Taken. Both sizes were synthesized again on one RTL: the top has 2,018 registers at P = 4 and 1,681 at P = 3, and the earlier P = 4 count came from an older RTL. The choice of P = 3 stands (run 1).
     - The repeated synthesis, with the top's registers listed by block.
