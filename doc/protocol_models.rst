Protocol models
===============

Two credit protocols carry the tile's data. The mesh link moves flits between routers under credits, with each router output held by one packet from its header to its last flit, and the router lets activation fills onto a cluster output only under fill tokens. Inside the cluster, the pair-delivery switch grants weight words to the PE weight queues against credit counters. Both protocols are checked with Murphi models (rumur) at the smallest sizes at which requests collide, before the router and switch RTL is final. This chapter gives what the models contain, what they showed, and the rules that follow for the RTL and the testbench. The models, their configurations and their run times are described in Murphi models, the README beside them, and ``make model`` runs them outside CI.

Mesh link and cluster fills
---------------------------

Model
^^^^^

The model holds the router of tile (1,1) and its west and east neighbours. Each neighbour sends an endless stream of three-flit packets through the router to its global buffer port, so two sources collide on one output. The router has three inputs (west, east and its local input) and two outputs (the global buffer port and cluster 0). The local input is written by the fill engine, which sends activation fills (a header and one data flit) to the cluster, and by the encoder, which sends output words (a header and one data flit) to the global buffer port. Every event is one rule, so every order of events is explored. Flits and credits can stay on a link for any time.

.. list-table::
   :header-rows: 1

   * - Part
     - Modelled as
   * - neighbour output
     - credit counter, reset to the buffer depth, one credit spent per flit
   * - link
     - flits in order and credit pulses, each in flight for any time
   * - router input buffer
     - 2 flits (8 in configuration ``mesh_link_depth8``), one credit returned as each flit leaves
   * - output ownership
     - held by one input from the grant of a header flit until its last flit has passed
   * - allocation
     - round robin, starting from the input after the last grant
   * - local input
     - 2 flits, written one packet at a time by the fill engine or the encoder
   * - cluster 0
     - two activation banks filled alternately, two psum halves, one pass a group
   * - drain
     - ends when the half's output words have passed the global buffer port
   * - fill tokens
     - 2, one returned (``clu_act_free``) each time a pass frees its bank

Each pass is a group of its own, so pass n accumulates in half n mod 2 and waits for the drain of pass n - 2. This is the closest dependence of a bank's release on the drain that the interface allows. The drain's output words pass the local input, so a drain depends on that input moving, as in a design where the encoder's output words reach output staging through the router. In the current interface the same dependence runs through the fabric. Fabric commands are taken in order, an op 1 packet enters the router at its local input, and the encoder's staging bank is freed only by a later op 2 read.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - the global buffer port fails on a header inside an open packet, and on a flit of any packet other than the open one
   * - data
     - each flit carries its source, its packet number and its index. The port fails on a lost, repeated or misplaced flit and on a ``last`` flag on any flit but the final one. Credits, flits on the link, flits in the buffer and credits on their way back add up to the depth at all times
   * - order
     - packet numbers arrive in order for each source
   * - round robin
     - no waiting header is passed over more than twice (three inputs)
   * - overflow
     - a flit that reaches a full input buffer, or a credit that would raise a counter above the depth, is an error
   * - deadlock
     - no state is stuck, and from every state the west packets, the east packets, the output words and the passes can each make progress again
   * - fill tokens
     - a fill header that reaches a bank still held by a pass is an error. Tokens, tokens on their way back, accepted requests, fill headers in the local input and held banks add up to 2. No fill flit waits at the head of the local input

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Configuration
     - Settings
     - Result
     - States
   * - ``mesh_link``
     - depth 2, token taken with the fill request, all traffic
     - no error
     - 3,293,408
   * - ``mesh_link_depth8``
     - depth 8, local input idle
     - no error
     - 1,404,225
   * - ``fill_no_token``
     - no token, the cluster holds back a fill header while its bank is busy, neighbours silent
     - deadlock
     - 508
   * - ``fill_token_at_grant``
     - token spent at the header grant, the header waiting in the local input, neighbours silent
     - deadlock
     - 792

Two sources sending multi-flit packets to one output never interleave, lose, repeat or reorder a flit, and no buffer overflows, at depth 2 with the local traffic and at the specified depth of 8 without it.

The fill token rule prevents the deadlock only where a fill never waits for its token inside a router input. The router therefore registers each fill request (``gbf_valid`` and ``gbf_ready``) and holds it outside the global buffer input, with ``gbf_ready`` low, until it holds a token for ``gbf_cluster``. The token is spent as the held request passes to the fill engine. This is the model's rule with the request register added, which the router needs because its ports are registered at the pins. The fill's header then waits at most for the cluster output to be free, which a fill ahead of it leaves within its own length, because the cluster never refuses a flit.

The token rule covers only fills from the fill engine. An activation fill for a local cluster sent by fabric op 1, or arriving from the mesh, would enter a router input without a token and wait there, as in ``fill_token_at_grant``. Such packets must not be sent. The models do not cover them.

Counterexamples
^^^^^^^^^^^^^^^

Without the token rule (``fill_no_token``), the router grants fill 4 the cluster output while bank 0 holds fill 2 for pass 2. The cluster holds the header back and the fill occupies the local input. Pass 2 waits for half 0, whose output words are behind fill 4. The trace and its testbench case are in ``tests/cases/murphi/fill_no_token_deadlock.txt``. The testbench case runs a layer of single-pass groups with the drain held back until fills run three passes ahead, with op 1 packets and an op 2 staging read queued behind, and checks that the layer completes and that cluster c never receives more fill headers than 2 plus its ``clu_act_free`` pulses.

With the token spent at the header grant (``fill_token_at_grant``), fill 4's header waits for a token at the head of the local input. The token comes back only when pass 2 ends, and the output words that pass 2 needs are behind fill 4. The trace and its testbench case are in ``tests/cases/murphi/fill_token_at_grant_deadlock.txt``. The testbench case presents a fill request for a cluster whose two tokens are in use, with op 1 packets and an op 2 staging read behind it, and checks at the tile's ports that the fabric traffic passes and the staging read frees its bank while the request waits.

Decisions
^^^^^^^^^

The specification leaves the following open, and the model takes them as stated.

* Events have no cycle times. Ownership, data, order and credit counting do not depend on latency, so the hop latency and the seven-cycle round trip are not modelled.
* The buffer depth is 2 with the local traffic, because a three-flit packet then spreads over the link and both buffers, and depth 3 runs past the five-minute limit. The specified depth of 8 runs without the local traffic.
* Packet numbers count modulo 2. A lost or repeated packet is also caught by the credit sum and the flit index.
* The fill engine may take a request at any time that its rule allows. This stands in for the sequencer asking for a cluster's fill while other clusters' passes set the pace.
* The fill engine and the encoder take the local input in either order, one packet at a time.
* The global buffer and the output staging are one router output.

Pair-delivery switch
--------------------

Pipeline
^^^^^^^^

Each PE's weight list lies in one weight SRAM, so each weight queue is fed by exactly one weight decoder. One decoder and two queues are therefore the smallest case in which grants collide. The model steps one ``core_clk`` edge per rule. Its inputs in each cycle are whether each PE has list left and whether each PE takes a word, all chosen freely.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - the arbiter compares each queue's credit count with the grant rule and grants one queue with list left, round robin from the queue after the last grant
   * - t + 1
     - the grant register holds the queue and the list word, which the SRAM reads
   * - t + 2
     - SRAM output register
   * - t + 3
     - decoder register, written into the queue at the end of the cycle
   * - t + 4
     - the word is in the queue, and the PE can take it from this cycle on (no bypass)
   * - u
     - the PE takes a word, freeing its entry at the end of the cycle
   * - u + 1, u + 2
     - two credit return registers
   * - u + 3
     - the counter holds the returned credit

A credit spent in cycle t can be spent again in cycle t + 7 at the earliest. This is the plan's grant-to-write latency of three cycles and credit return of two, a loop of seven cycles, with queues of five words.

The plan does not say when the counter takes a grant. The model's default (``COUNT_FROM = 1``) decrements the counter from the grant register, so the compare in cycle t + 1 does not yet see the grant of cycle t. This keeps the arbiter's output out of the counter's own loop, and it is the arrangement in which the base rule's second credit is needed. The other arrangement (``COUNT_FROM = 0``) decrements the counter from the arbiter output at the end of cycle t.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - overflow
     - a write into a queue that holds five words is an error
   * - credit range
     - each counter stays within 0 and 5
   * - no lost or repeated word
     - counter, words in the grant, SRAM and decoder registers, words in the queue and credits on their way back add up to 5 (the grant register is left out where it is not yet counted)
   * - order
     - each word carries its place in the list (modulo 8), and the PE checks each word it takes
   * - deadlock
     - no state is stuck, and from every state each queue can receive a word again

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Configuration
     - Rule
     - Counter takes a grant from
     - Result
     - States
   * - ``switch_base``
     - two credits
     - grant register
     - no error
     - 378,880
   * - ``switch_base_count_at_arbiter``
     - two credits
     - arbiter output
     - no error, at most four words outstanding
     - 256,000
   * - ``switch_b1``
     - one credit
     - grant register
     - credit count below zero
     - 1,846
   * - ``switch_b1_overflow``
     - one credit
     - grant register
     - weight queue overflow
     - 14,351
   * - ``switch_b1_count_at_arbiter``
     - one credit
     - arbiter output
     - no error
     - 458,752
   * - ``switch_b1_compare_less_grant``
     - one credit, counting a grant still in the grant register
     - grant register
     - no error
     - 458,752

The base rule is safe with either counter timing. The B1 rule overflows a queue when the counter takes a grant from the grant register, because the compare in cycle t + 1 then sees one credit that the grant of cycle t has already spent. The B1 rule is safe when the compare sees the grant of the cycle before, which is a grant-to-count latency of one cycle. Either the counter is decremented from the arbiter output, or the compare subtracts a grant for the same queue that the grant register still holds. The second form leaves the counter as it is and changes only the compare, so a queue is granted when its count is at least 2 while the grant register holds a grant for it, and at least 1 otherwise.

With the counter decremented from the grant register, the base rule already lets a queue hold five words (a cover in ``switch_base``). With the counter decremented from the arbiter output, the base rule keeps at most four words outstanding (an invariant in ``switch_base_count_at_arbiter``), and B1 gains the fifth.

Counterexample
^^^^^^^^^^^^^^

At the B1 rule with the counter taking grants from the grant register, one PE with list left and no word taken receives six grants in six cycles. In cycle 5 the compare sees one credit while the fifth grant is still in the grant register. The count goes to -1 in cycle 7, and at the end of cycle 8 the sixth word meets a full queue. The trace and its testbench case are in ``tests/cases/murphi/switch_b1_overflow.txt``. The testbench case gives one PE a list of at least six words and no other PE of that SRAM a list, holds that PE from taking a weight word for at least nine cycles from its first grant, and checks the layer's outputs against the reference model at the base revision and at B1.

Decisions
^^^^^^^^^

* List left and the PE's taking of words are free inputs in every cycle. This covers every pattern of list ends, pass boundaries and PE stalls.
* The PE cannot take a word in the cycle in which it is written, because the plan states no bypass.
* The counter's timing is open in the plan, so both arrangements are run and the B1 result is given for each.
