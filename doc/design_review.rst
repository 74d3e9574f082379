Bridport-PEC design review
==========================

The plan was reviewed before design work began, by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and reported only faults they could show. Each row below gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Rows R2-1 to R2-6 come from the second review of the plan. The sections named are those of the Bridport-PEC interface and the Bridport-PEC plan.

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
     - Flat timing of two abutted tiles in both directions, at the first full pass.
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
