Bridport-PEC interface
======================

This manual gives what is seen at the tile's ports, at the partition ports and in the registers, fully enough to write a testbench from. Sizes follow ``PES_PER_CLUSTER`` (P below) in ``rtl/pec_pkg.sv``. Cycle counts are in ``core_clk`` cycles unless the text names ``cfg_clk``.

Clocks and resets
-----------------

``core_clk`` runs at 1.06 GHz (0.943 ns). ``cfg_clk`` runs at half that rate and is divided from the same source, so every rising edge of ``cfg_clk`` coincides with a rising edge of ``core_clk``. Only the AXI4-Lite register bank runs on ``cfg_clk``. Both resets are active low and synchronous, and are asserted and released on their own clock's rising edge.

Each level registers its reset once at its boundary and spreads it through a pipeline, ``RESET_STAGES`` registers in all. The top logic sees a reset pin three edges after it changes, and the clusters and the router see ``core_rst_n`` six edges after it changes, because their pipelines follow the top's. A reset pulse must last at least 8 cycles of its own clock. Every clock gate's enable includes the local reset, so gated registers are reset too.

Ports count as in reset for as long as the logic behind them. The top holds the port handshakes low from its own first reset register, so the window starts one edge after the pin, before the reset reaches the partitions. Where a reset pin is sampled low at edge t0 and high again from edge t1 on, a ``core_clk`` port takes no transfer at edges t0 + 1 to t1 + 5 and can take one at t1 + 6, and a ``cfg_clk`` port takes none at ``cfg_clk`` edges t0 + 1 to t1 + 3 and can take one at t1 + 4. In that time ``fab_in_ready``, ``fab_out_valid``, every ``mesh_*_in_credit`` and ``mesh_*_out_valid`` are low (``core_rst_n``), and so are ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``irq`` (``cfg_rst_n``). A neighbour tile follows the same rule, so no flit crosses a link in that time.

A reset of ``core_clk``'s domain alone (``core_rst_n`` low, ``cfg_rst_n`` high):

* clears every cluster, the router, the global buffer and output staging control, the sequencer, the reduction, the requantizer, the encoder and ``PERF``. SRAM contents are kept but count as lost.
* gives each mesh output 8 credits again at release, because ``core_rst_n`` is common to every tile of the array and the neighbour's buffers are empty too.
* leaves the register bank running, with every register, ``STATUS.DONE`` and ``OS_COUNT0/1`` as they were. A layer that was running is lost, and DONE is not set for it, which includes a layer whose START handshake fell at edge t0 - 2. ``STATUS.BUSY`` reads 0 in every read whose handshake falls at edge t0 + 2 or later, unless a START is held.
* holds a START whose handshake falls at edges t0 - 1 to t1 while BUSY reads 0. It is answered OKAY, its layer starts at edge t1 + 4, and BUSY reads 1 from it until the layer ends. A running layer keeps BUSY at 1 in reads whose handshake falls at t0 + 1 or earlier, and a START there is ignored.

A reset of ``cfg_clk``'s domain alone (``cfg_rst_n`` low, ``core_rst_n`` high):

* returns every register to its reset value and ends any AXI transfer. A write whose handshake falls at or before t0 takes effect, and a response due after t0 is not given.
* does not disturb a running layer, because the sequencer works from ``core_clk`` shadow copies of the layer registers. A layer end that falls inside the reset sets no ``STATUS.DONE``.

After the window every port works as in normal operation.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``cfg_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - 1
     - own
     - synchronous resets, active low
   * - ``tile_x``, ``tile_y``
     - in
     - 2
     - static
     - position of the tile in the 4 x 4 array, tied at chip level
   * - ``mesh_<s>_in_valid``, ``mesh_<s>_in_data``
     - in
     - 1, 75
     - core
     - flit from the neighbour on side s (n, e, s, w)
   * - ``mesh_<s>_in_credit``
     - out
     - 1
     - core
     - pulse returning one input buffer entry to the neighbour
   * - ``mesh_<s>_out_valid``, ``mesh_<s>_out_data``
     - out
     - 1, 75
     - core
     - flit to the neighbour
   * - ``mesh_<s>_out_credit``
     - in
     - 1
     - core
     - pulse from the neighbour returning one entry
   * - ``fab_in_valid``, ``fab_in_data``, ``fab_in_ready``
     - in, in, out
     - 1, 128, 1
     - core
     - fabric words from the DMA spine
   * - ``fab_out_valid``, ``fab_out_data``, ``fab_out_ready``
     - out, out, in
     - 1, 128, 1
     - core
     - fabric words to the DMA spine
   * - ``axi_*``
     - 
     - 
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, all five channels
   * - ``irq``
     - out
     - 1
     - cfg
     - level interrupt
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44
     -
     - scan chains. Chains 8c to 8c+7 belong to cluster c, 32 to 39 to the router, 40 to 42 are the top's ``core_clk`` chains and 43 its ``cfg_clk`` chain

A flit or credit is transferred in each cycle in which its valid or credit pin is high at the rising edge of ``core_clk``. ``mesh_*_out_data`` reads 0 from reset until the first flit, and then holds the last flit while valid is low. A fabric word is transferred in each cycle in which valid and ready are both high. ``fab_in_ready`` does not depend on ``fab_in_valid`` in the same cycle, and ``fab_out_valid`` does not depend on ``fab_out_ready``. Once asserted, ``fab_out_valid`` stays high and ``fab_out_data`` stays stable until the word is taken.

Port timing
^^^^^^^^^^^

Budgets are external delays from the mean clock arrival at the tile's registers, at the slow corner.

.. list-table::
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
   * - ``axi_*``
     - ``cfg_clk``
     - 950 ps
     - 950 ps
     - 10 fF
   * - ``irq``
     - ``cfg_clk``
     -
     - 470 ps
     - 10 fF
   * - other inputs
     - ``core_clk``
     - 470 ps
     -
     -
   * - every port in scan shift
     - scan clock
     - 4 ns
     - 4 ns
     - 10 fF

The mesh budget is tighter than the 330 ps that each tile could take alone, because the link between two abutting tiles has no register: of the 915 ps left after uncertainty, each tile gets half.

Mesh
----

Flit
^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - data
     - payload, or the header word in a packet's first flit
   * - 65:64
     - dst_x
     - destination tile column
   * - 67:66
     - dst_y
     - destination tile row
   * - 70:68
     - dst_port
     - 0 to 3 cluster c, 4 global buffer, 5 to 7 reserved (delivered to the global buffer)
   * - 73:71
     - kind
     - 0 activation fill, 1 weight fill, 2 output words, 3 descriptor, 4 to 7 reserved
   * - 74
     - last
     - set on the packet's last flit

A packet is a header flit followed by zero or more data flits, each carrying one 64-bit word. Every flit of a packet carries the same dst_x, dst_y, dst_port and kind. The header's data field holds the destination word address in its low bits (see below). Data words are written at consecutive addresses from it. A weight packet's words wrap from word 255 to word 0 of the same SRAM, and global buffer writes wrap from word 1023 to word 0. A packet of a header alone has ``last`` set on the header.

Routing
^^^^^^^

The east neighbour has ``tile_x + 1``, the west neighbour ``tile_x - 1``, the south neighbour ``tile_y + 1`` and the north neighbour ``tile_y - 1``. A packet is routed in x first and then in y. A packet whose dst_x and dst_y equal ``tile_x`` and ``tile_y`` leaves the router at dst_port: ports 0 to 3 to cluster c, and ports 4 to 7 to the global buffer, which writes every packet it receives at the header's address (``header[9:0]``) and ignores the other header bits. Flits of one source and destination arrive in order. A packet that would need a turn that x-then-y routing never makes (from y into x, or back out of the side it came in) is discarded whole at its input, and its credits are returned. A packet that fabric op 1 sends to this tile's own global buffer is written there. Data flits follow their header's route whatever their own routing fields hold.

The router is input-buffered with wormhole switching. An output is held by one input from the grant of a header flit until that packet's last flit has passed, so packets never interleave. Inputs that compete for a free output are served round robin. Which of two packets that arrive together for one output goes first is free, but both arrive whole and in their own order.

Link flow control
^^^^^^^^^^^^^^^^^

Each mesh input has an 8-flit buffer. After reset a mesh output holds 8 credits. It sends a flit only while it holds a credit, spends one per flit, and regains one per ``out_credit`` pulse. The router pulses ``in_credit`` once for each flit that leaves its input buffer. Neither the flits nor the credits are registered between the tiles, so a link's round trip is at most 7 cycles and 8 entries keep it running at one flit a cycle.

Latency
^^^^^^^

Without contention a flit presented at a mesh input in cycle t appears at the mesh output that it is routed to in cycle t + 4. The limit is 6 cycles.

Cluster fills
^^^^^^^^^^^^^

A packet with dst_port 0 to 3 and kind activation fill is written into the activation bank that the cluster fills next (the banks are filled alternately, bank 0 first after reset), at ``header[6:0]``. Such packets come only from the router's own fill engine. The router holds two fill tokens per cluster after reset and regains one each time the cluster frees a bank. It registers a fill request from the sequencer at the handshake and holds it, with ``gbf_ready`` low, until it holds a token for that cluster. The token is spent as the held request passes to the fill engine, and a held request never enters the global buffer input. The packet then streams into the bank at up to one flit a cycle and never waits for the cluster, so a fill can never block the global buffer input while it waits for a pass. A token spent at the output instead would let a fill wait inside the router's global buffer input and hold up fabric packets behind it, which deadlocks the tile (see Bridport-PEC protocol models). Activation fills for a cluster must therefore not be sent by fabric op 1 or over the mesh. The router does not check this, and such a packet can overwrite a bank in use. Other tiles send activations to the global buffer instead.

A packet with kind weight fill is written into weight SRAM ``header[8]`` at ``header[7:0]``. Other header bits are ignored in both kinds. Its header is let onto the cluster's output only while no pass whose activation fill has begun is held in the cluster. A pass's weight readers start once its activation fill has begun, and packets reach a cluster one at a time and in order, so weights sent by fabric op 1 before START are written before any pass reads them. Weights must be loaded before the layer starts. A weight packet sent during a layer waits until no such pass remains, and is then written between passes, which corrupts the layer's results. Weight packets must come by this tile's fabric op 1, because nothing shows when one from the mesh has been written. Packets of other kinds for a cluster are discarded whole by the cluster.

Fabric
------

``fab_in`` carries commands. A command is a header word followed by its data words.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - 2:0
     - op
     - 0 global buffer write, 1 send packet, 2 output staging read, 3 global buffer read, others reserved (the header is taken and discarded)
   * - 15:8
     - length
     - data words that follow (ops 0 and 1), or words to read (ops 2 and 3); 0 to 255
   * - 25:16
     - address
     - ops 0 and 3: global buffer word address of the first 64-bit word, which must be even. Op 2: output staging bank in bit 23, word address in bits 22:16, which must be even
   * - 26
     - release
     - op 2: the bank is free again once this read has ended
   * - 74:64
     - route
     - op 1: the packet's dst_x, dst_y, dst_port, kind as flit bits 74:64 place them (bit 74 unused)
   * - 127:80
     - unused
     -
   * - 63:32
     - header word
     - op 1: the packet header's data bits 31:0 (bits 63:32 of the header are 0)

For op 0 each 128-bit data word writes two 64-bit words, the low half at the even address and the high half at the next one. The global buffer has 1024 words in four banks interleaved by address (bank ``a[1:0]``, row ``a[9:2]``), so both halves go to different banks in the same cycle.

For op 1 the router makes a packet of a header flit and two data flits per data word, low half first, and injects it at its global buffer port. A length of 0 gives a header-only packet.

For ops 2 and 3 the router returns ``length`` words on ``fab_out``, each holding two consecutive 64-bit words of staging or of the global buffer, low address in bits 63:0. Addresses wrap within the bank (op 2) or the buffer (op 3).

Commands are taken in order, and a read returns all its words before a later read starts. An op 3 read returns the data of every earlier op 0 write. A global buffer read meets other accesses to a bank after the fill read in priority.

Global buffer and fills
-----------------------

At the start of each pass the sequencer asks the router to send each cluster its activation list: ``act_words`` 64-bit words from the global buffer, as one activation fill packet to the cluster, with header address 0. Cluster c's list for pass n of the layer (counting across groups from 0) starts at word ``ACT.BASE + (4n + c) x ACT.WORDS`` modulo 1024. The tile gives no sign of which words a fill has read, so a layer's lists must fit in the buffer (4 x ACT.WORDS x passes at most 1024 words), and a longer layer is split into layers.

One bank serves one access a cycle. Where a fabric write, a write from the mesh and a fill read meet on one bank, the fabric write goes first, the mesh write next, and the fill read waits. A read of a word in the cycle of its write returns either word; the testbench never depends on it.

Output staging
--------------

The output staging holds two banks of 128 words. The encoder fills one bank while the fabric may read the other. The encoder starts in bank 0 after reset. It closes the bank it writes at the end of each layer, or when the bank is full, marks it full, and moves to the other bank, waiting until that bank is free. ``STATUS.OS_FULL0`` and ``OS_FULL1`` show full banks, and ``OS_COUNT0`` and ``OS_COUNT1`` give the words that each bank received in its last fill. ``OS_COUNTb`` is loaded when bank b is closed and holds that count until the bank is closed again. A staging read with ``release`` set frees the bank once its last word has been taken.

Computation
-----------

List words
^^^^^^^^^^

Weights, activations and outputs are stored as run-length lists of 64-bit words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12i+7 : 12i
     - value of entry i (signed 8-bit), i = 0 to 4
   * - 12i+11 : 12i+8
     - run of entry i: zeros before its value
   * - 62:60
     - count of valid entries, 0 to 5, entries 0 upward
   * - 63
     - end of list

The first entry of a list has coordinate ``run``, and each later one ``previous + 1 + run``. Coordinates do not wrap at any list length that the registers allow. A run of more than 15 zeros is carried by entries of value 0, which advance the coordinate and are otherwise ignored. A list ends with the word that has end-of-list set. A list of ``length`` 0 words is empty. Bits of invalid entries are ignored.

Passes
^^^^^^

A layer is ``LAYER.GROUPS`` groups of ``LAYER.PASSES`` passes. In each pass, cluster c, PE p multiplies its weight list with the cluster's activation list:

* the activation entry with coordinate k meets every weight entry with coordinate k x S + o, o < S, where S = 2^``LAYER.LOG2S`` (1 to 32).
* each such pair adds ``weight x activation`` into slot o of PE p.

The weight list of PE p in pass i of a group lies in weight SRAM ``WLIST_p.SRAM`` from word ``(WLIST_p.BASE + i x WLIST_p.LEN) mod 256`` for ``WLIST_p.LEN`` words, wrapping at 256.

Each PE has 2 x 16 slots of 24 bits. A group accumulates into one half while the other half drains. At the first pass of a group every slot of its half is unwritten. The first product into an unwritten slot writes it, later ones add to it, and each add saturates at plus or minus (2^23 - 1). Products are added one at a time in weight list order, so the saturated result never depends on timing. After the group's last pass the PE drains its S slots in order, and an unwritten slot drains as 0. With S = 32 a group uses both halves, and the next group waits until the drain has ended.

Reduction, requantize and encoding
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reduction takes 2 cycles and each requantize lane 4. Trailing zeros of a group give no entries, and unused entries of a word are written as zero.

For each group, output n = o x P + p for o < S and p < P is computed as:

* ``sum`` = the 26-bit sum of slot o of PE p over the four clusters.
* ``product`` = ``sum x QUANT.SCALE`` (scale unsigned 16-bit).
* ``shifted`` = ``(product + 2^(shift-1)) >>> shift`` for shift = ``QUANT.SHIFT`` > 0, else ``product``. The shift is arithmetic.
* ``out`` = ``shifted + QUANT.ZERO`` (signed 8-bit), clipped to -128 to 127. The lane clips when the value before clipping lies outside that range.

The encoder packs the group's P x S outputs in order n into a list of list words (coordinate n within the group) and writes it to output staging. Zero outputs are runs. The group's last word has end-of-list set, and a group of only zeros gives one word with count 0 and end-of-list set. A run of more than 15 zeros before a value is carried by entries of value 0 with run 15, each standing for 16 positions. Lists of consecutive groups follow each other in the bank.

Throughput
^^^^^^^^^^

Each PE issues up to two products a cycle. Two products for one psum bank (slot bit 0) in one cycle, for one slot or two, are a bank conflict and the second waits a cycle. With every weight matching, no bank conflicts, and lists of the next pass already filled, every PE issues two products every cycle across pass boundaries, 8P products a cycle for the tile. This needs S of at most 16, groups whose products take at least S cycles (the drain of a group overlaps the next), and at most two PEs' weight lists in one weight SRAM. It holds for P up to 4. Above 4 the two weight SRAMs of a cluster, five entries a cycle each, bound the tile at 40 products a cycle. ``PERF.PEAK`` reports the highest count of products issued in any aligned window of 1024 cycles since the layer started.

Registers
---------

All registers are 32 bits wide at word addresses. Unlisted addresses and unlisted bits read 0 and ignore writes. Every response is OKAY. ``axi_wstrb`` is honoured byte by byte.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:8 0x504543, 7:0 P
     - RO
     -
     - identity and PEs per cluster
   * - 0x004
     - CTRL
     - 0 START
     - W1
     - 0
     - writing 1 starts a layer when ``STATUS.BUSY`` is 0, and is ignored otherwise. A START that BUSY does not refuse during a ``core_clk`` reset runs after it (Clocks and resets). START leaves DONE as it is. Reads 0
   * - 0x008
     - STATUS
     - 0 BUSY, 1 DONE, 2 SAT (B1; reserved in A0), 3 OS_FULL0, 4 OS_FULL1
     - RO, W1C, W1C (B1; RO in A0), RO, RO
     - 0
     - BUSY is high from START until the layer's last word is in output staging. DONE is set at that point. SAT is set when a requantize lane clips (B1 stepping below). In A0 bit 2 reads 0 and a write to it does nothing
   * - 0x00C
     - IRQ_EN
     - 0 DONE
     - RW
     - 0
     - ``irq`` = DONE and IRQ_EN.DONE, and changes at the ``cfg_clk`` edge at which either changes
   * - 0x010
     - LAYER
     - 2:0 LOG2S, 15:8 PASSES, 31:16 GROUPS
     - RW
     - 0
     - LOG2S 0 to 5 (6 and 7 act as 5); PASSES and GROUPS of 0 act as 1
   * - 0x014
     - ACT
     - 9:0 BASE, 23:16 WORDS
     - RW
     - 0
     - activation lists in the global buffer; WORDS 0 to 128 (above 128 acts as 128)
   * - 0x018
     - QUANT
     - 15:0 SCALE, 20:16 SHIFT, 31:24 ZERO
     - RW
     - 0
     - requantize settings, ZERO signed
   * - 0x01C
     - PERF
     - 15:0 PEAK
     - RO
     - 0
     - highest product count in an aligned 1024-cycle window of the current or last layer
   * - 0x020 + 4p
     - WLIST_p
     - 7:0 BASE, 16:8 LEN, 24 SRAM
     - RW
     - 0
     - weight list of PE p, p < P; LEN 0 to 256 (above acts as 256)
   * - 0x040, 0x044
     - OS_COUNT0, OS_COUNT1
     - 7:0
     - RO
     - 0
     - words in the staging bank's last fill

Layer registers are copied into ``core_clk`` shadow registers at START. Writes during a layer take effect at the next START.

``STATUS.BUSY`` reads 1 in every read whose handshake comes after START's, until the layer ends. It falls after DONE has been set, so no read sees both BUSY and DONE low at a layer's end. ``PERF.PEAK`` counts the window still open, so a layer shorter than 1024 cycles reports its whole product count. A ``cfg_clk`` reset clears DONE and OS_COUNT0/1. BUSY, OS_FULL0/1 and PERF show ``core_clk`` state and are not cleared by it.

AXI timing: the slave raises ``axi_awready`` and ``axi_wready`` together one cycle after both valids are seen, and ``axi_arready`` one cycle after ``axi_arvalid``. ``axi_bvalid`` and ``axi_rvalid`` follow two cycles after the handshake. The slave takes one write and one read at a time. Address bits 1:0 are ignored.

A write takes effect at the ``cfg_clk`` edge after its handshake, and a read returns the registers as they stand just after the edge of its own handshake. BUSY, OS_FULL0/1 and PERF are read as they stand at the ``cfg_clk`` edge after the handshake. If the hardware sets DONE at the edge at which a write of 1 to DONE takes effect, DONE stays set. A clear that takes effect at any later edge clears it.

B1 stepping
^^^^^^^^^^^

The B1 stepping is a metal-only change of the base revision (A0) that software can see in two ways.

``STATUS.SAT`` (bit 2) is a sticky saturation flag. It is set at the ``core_clk`` edge that ends a cycle in which any requantize lane puts out a clipped value (``out`` outside -128 to 127 before clipping, under Reduction, requantize and encoding). It stays set until a write with bit 2 set to ``STATUS``, or until either reset (``core_rst_n`` or ``cfg_rst_n``) reaches the top, and is 0 after either. The flag is a ``core_clk`` register and the clear comes from the ``cfg_clk`` register bank, so a clear acts at both ``core_clk`` edges of the ``cfg_clk`` cycle after the write's handshake, the second being the ``cfg_clk`` edge at which a write of 1 to DONE takes effect. A clip at either edge wins over the clear at that edge. A clip at the first edge is therefore cleared again at the second unless a lane clips there too. A write with bit 2 clear, and writes to bit 2 in A0, leave the flag as it is. Reads see the flag as it stood at the ``cfg_clk`` edge that latches the read data, as for BUSY.

The pair-delivery switch grants a decoded word to a PE queue that holds one credit, where A0 waits for two. A queue of five words can then have up to five words outstanding instead of four, which covers a longer loop from grant to credit return. Results are the same in both revisions. Only the cycle at which a PE receives a word, and so the throughput on workloads that the queues limit, may differ. ``PERF.PEAK`` shows the difference.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two products for one psum slot, back to back
     - both are added, in list order
   * - two products for one slot in one cycle
     - bank conflict, added one at a time in list order
   * - two products for different slots of one bank in one cycle
     - bank conflict, the second waits a cycle
   * - two mesh packets for one output
     - round robin at header grant, each packet whole
   * - fabric write and fill read of one global buffer bank
     - the write goes first
   * - AXI write and read of one register in one cycle
     - the read returns the old value
   * - write-one-to-clear of DONE and its hardware set in one cycle
     - the flag stays set
   * - write-one-to-clear of SAT and a clip at the same ``core_clk`` edge (B1)
     - the flag stays set
   * - activation fill into a bank that a pass still reads
     - cannot happen: the fill waits at the router for a token, which the cluster returns when the pass ends
   * - START while BUSY
     - ignored

Partition ports
---------------

Cluster (pec_cluster)
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fill_valid``, ``fill_flit``
     - in
     - 1, 75
     - flits from the router, one a cycle, never refused
   * - ``fill_act_free``
     - out
     - 1
     - pulse: an activation bank has been freed (one fill token)
   * - ``fill_wgt_ready``
     - out
     - 1
     - level: no pass whose activation fill has begun is held, so weights may be written
   * - ``pass_valid``, ``pass_desc``, ``pass_ready``
     - in, in, out
     - 1, 18P+22, 1
     - pass descriptor, taken when valid and ready
   * - ``drain_valid``, ``drain_data``, ``drain_last``, ``drain_ready``
     - out, out, out, in
     - P, 24P, P, P
     - lane p drains PE p's slots 0 to S-1 in order; ``drain_last`` marks slot S-1
   * - ``mac_count``
     - out
     - 4
     - products issued in the cycle

The pass descriptor holds lane p in bits ``18p+17 : 18p`` as ``{SRAM, BASE[7:0], LEN[8:0]}`` with the weight list for this pass already offset, and then in bits ``18P+21 : 18P`` the fields ``{release, last, first, log2s[2:0], act_bank, act_len[7:0], act_base[6:0]}``. ``first`` and ``last`` mark the group's first and last pass. ``release`` frees the activation bank (and returns a fill token) when the pass has read it. ``act_bank`` is the count of passes since ``core_rst_n``, modulo 2, because the cluster fills its banks in turn from reset on, across layers. A pass starts once its activation bank has been filled, and its weight readers start once that fill has begun. The cluster takes the next descriptor while the current pass runs, so consecutive passes need no idle cycle.

Router (pec_router)
^^^^^^^^^^^^^^^^^^^

Besides the tile's mesh and fabric ports, which pass straight through the top, the router has:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clu_fill_valid``, ``clu_fill_flit``
     - out
     - 4, 300
     - fill link to cluster c in bits ``75c+74 : 75c``
   * - ``clu_act_free``, ``clu_wgt_ready``
     - in
     - 4, 4
     - from each cluster, as above
   * - ``gbf_valid``, ``gbf_ready``, ``gbf_cluster``, ``gbf_addr``, ``gbf_len``, ``gbf_dst_addr``
     - in, out, in, in, in, in
     - 1, 1, 2, 10, 8, 7
     - fill request: send ``gbf_len`` words from ``gbf_addr`` to cluster ``gbf_cluster`` as one activation fill packet with header address ``gbf_dst_addr``
   * - ``os_wr_valid``, ``os_wr_bank``, ``os_wr_addr``, ``os_wr_data``
     - in
     - 1, 1, 7, 64
     - output staging write, always taken
   * - ``os_bank_done``
     - in
     - 2
     - pulse: the encoder has closed bank b, which is now full
   * - ``os_bank_free``
     - out
     - 2
     - level: bank b may be written
