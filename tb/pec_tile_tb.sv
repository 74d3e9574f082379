`timescale 1ns/1ps

module pec_tile_tb;
  import pec_pkg::*;

  localparam int PES = PES_PER_CLUSTER;
  localparam int SCRIPT_DEPTH = 32768;
  localparam int SIDES = 4;
  localparam int SOURCES = 5;
  // arrays of queues lose entries in Verilator 5.046 unless their size is a power of two
  localparam int SOURCE_SLOTS = 8;
  localparam int EXIT_NONE = 4;
  localparam int MESH_CREDITS = 8;
  localparam int HOP_LIMIT = 6;
  localparam int ERROR_LIMIT = 20;
  // A nonblocking assignment in an initial block acts as a blocking one in Verilator, so the script's tasks drive
  // their signals 10 ps after the edge instead.
  localparam real DRIVE_SKEW_NS = 0.01;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_AXI_WRITE = 8'h02;
  localparam logic [7:0] OP_AXI_READ = 8'h03;
  localparam logic [7:0] OP_FABRIC = 8'h04;
  localparam logic [7:0] OP_FABRIC_SYNC = 8'h05;
  localparam logic [7:0] OP_OUT_RAW = 8'h06;
  localparam logic [7:0] OP_OUT_RAW_LOW = 8'h07;
  localparam logic [7:0] OP_OUT_LIST = 8'h08;
  localparam logic [7:0] OP_OUT_LIST_LOW = 8'h09;
  localparam logic [7:0] OP_OUT_SYNC = 8'h0A;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h0B;
  localparam logic [7:0] OP_WAIT_DONE = 8'h0C;
  localparam logic [7:0] OP_WAIT = 8'h0D;
  localparam logic [7:0] OP_MESH = 8'h0E;
  localparam logic [7:0] OP_EXPECT = 8'h0F;
  localparam logic [7:0] OP_MESH_SYNC = 8'h10;
  localparam logic [7:0] OP_MESH_CONFIG = 8'h11;
  localparam logic [7:0] OP_FABRIC_CONFIG = 8'h12;
  localparam logic [7:0] OP_CORE_RESET = 8'h13;
  localparam logic [7:0] OP_CFG_RESET = 8'h14;
  localparam logic [7:0] OP_FIGURES = 8'h15;
  localparam logic [7:0] OP_NOTE = 8'h16;
  localparam logic [7:0] OP_SAME_CYCLE = 8'h17;
  localparam logic [7:0] OP_DONE_RACE = 8'h18;
  localparam logic [7:0] OP_EXPECT_IRQ = 8'h19;
  localparam logic [7:0] OP_EXPECT_OUTSTANDING = 8'h1A;
  localparam logic [7:0] OP_ROUND_ROBIN = 8'h1B;
  localparam logic [7:0] OP_SAT = 8'h1C;
  localparam logic [7:0] OP_SAT_RACE = 8'h1D;
  localparam logic [7:0] OP_CORE_FIRST_READ = 8'h1E;
  localparam logic [7:0] OP_QUEUES = 8'h1F;
  localparam logic [7:0] OP_PEAK = 8'h20;

  // what STATUS.SAT must read in B1
  localparam logic [1:0] SAT_CLEAR = 2'd0;
  localparam logic [1:0] SAT_SET = 2'd1;
  localparam logic [1:0] SAT_EITHER = 2'd2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PERF = 12'h01C;
  localparam logic [11:0] REG_SPARE = 12'hFF0;

  // clocks, resets and ports
  real period_ns;
  real high_ns;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [1:0] tile_x = 2'd0;
  logic [1:0] tile_y = 2'd0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS_TILE-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TILE-1:0] scan_out;

  logic mesh_in_valid [SIDES] = '{default: 1'b0};
  logic [FLIT_W-1:0] mesh_in_data [SIDES] = '{default: '0};
  logic mesh_in_credit [SIDES];
  logic mesh_out_valid [SIDES];
  logic [FLIT_W-1:0] mesh_out_data [SIDES];
  logic mesh_out_credit [SIDES] = '{default: 1'b0};

  logic fab_in_valid = 1'b0;
  logic [FAB_W-1:0] fab_in_data = '0;
  logic fab_in_ready;
  logic fab_out_valid;
  logic [FAB_W-1:0] fab_out_data;
  logic fab_out_ready = 1'b1;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;

  pec_tile dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mesh_n_in_valid(mesh_in_valid[0]),
    .mesh_n_in_data(mesh_in_data[0]),
    .mesh_n_in_credit(mesh_in_credit[0]),
    .mesh_n_out_valid(mesh_out_valid[0]),
    .mesh_n_out_data(mesh_out_data[0]),
    .mesh_n_out_credit(mesh_out_credit[0]),
    .mesh_e_in_valid(mesh_in_valid[1]),
    .mesh_e_in_data(mesh_in_data[1]),
    .mesh_e_in_credit(mesh_in_credit[1]),
    .mesh_e_out_valid(mesh_out_valid[1]),
    .mesh_e_out_data(mesh_out_data[1]),
    .mesh_e_out_credit(mesh_out_credit[1]),
    .mesh_s_in_valid(mesh_in_valid[2]),
    .mesh_s_in_data(mesh_in_data[2]),
    .mesh_s_in_credit(mesh_in_credit[2]),
    .mesh_s_out_valid(mesh_out_valid[2]),
    .mesh_s_out_data(mesh_out_data[2]),
    .mesh_s_out_credit(mesh_out_credit[2]),
    .mesh_w_in_valid(mesh_in_valid[3]),
    .mesh_w_in_data(mesh_in_data[3]),
    .mesh_w_in_credit(mesh_in_credit[3]),
    .mesh_w_out_valid(mesh_out_valid[3]),
    .mesh_w_out_data(mesh_out_data[3]),
    .mesh_w_out_credit(mesh_out_credit[3]),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_ready(fab_in_ready),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_ready(fab_out_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq)
  );

  // reporting
  int errors = 0;
  int words_checked = 0;
  int flits_checked = 0;
  int reads_checked = 0;
  string test_name = "";
  string revision = "a0";
  bit revision_b1 = 1'b0;
  logic [1:0] sat_expected = SAT_CLEAR;
  int sat_reads = 0;

  // The probe wrapper (pec_tile_probes) sets these from outside. Only the make targets compile it, because sign-off's
  // testbench may not look inside the tile.
  bit probe_attached = 1'b0;
  int probe_clip_edge = -1;
  int probe_clips = 0;
  int probe_tight_weight = 0;
  int probe_tight_act = 0;
  int probe_tight_edge = -1;
  int probe_tight_queue = 0;
  int probe_overfull = 0;
  int probe_outstanding_max = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at core edge %0d: %s", core_edge, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endtask

  function automatic string side_name(input int side);
    case (side)
      0: return "n";
      1: return "e";
      2: return "s";
      3: return "w";
      default: return "buffer";
    endcase
  endfunction

  // random numbers, from the run's own seed
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int unsigned per_256);
    return (next_random() & 32'hff) < per_256;
  endfunction

  // clocks, cfg_clk at half rate
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      {core_clk, cfg_clk} = {1'b1, ~cfg_clk};
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Edge numbers and reset windows are settled at the falling edge, so that every process reads the same values at
  // the rising edge. A window holds the edges t0 + 1 to t1 + 5 (core) or t1 + 2 (cfg) at which no port may transfer.
  int core_edge = 0;
  int core_t0 = -1;
  int core_t1 = -1000;
  bit core_held = 1'b0;
  bit core_idle = 1'b1;
  bit core_window = 1'b0;
  bit core_drive = 1'b0;
  int cfg_edge = 0;
  int cfg_t0 = -1000;
  int cfg_t1 = -1000;
  bit cfg_held = 1'b0;
  bit cfg_window = 1'b0;
  bit cfg_drive = 1'b0;

  always @(negedge core_clk) begin
    core_edge = core_edge + 1;
    if (!core_rst_n) begin
      if (!core_held) begin
        core_held = 1'b1;
        core_t0 = core_edge;
      end
    end else if (core_held) begin
      core_held = 1'b0;
      core_t1 = core_edge;
    end
    core_window = core_held ? (core_edge >= core_t0 + 1) : (core_edge <= core_t1 + 5);
    core_drive = !core_held && (core_edge + 1 > core_t1 + 5);
    // nothing is judged before the first reset has been applied
    core_idle = core_held || core_t0 < 0;
  end

  always @(negedge cfg_clk) begin
    cfg_edge = cfg_edge + 1;
    if (!cfg_rst_n) begin
      if (!cfg_held) begin
        cfg_held = 1'b1;
        cfg_t0 = cfg_edge;
      end
    end else if (cfg_held) begin
      cfg_held = 1'b0;
      cfg_t1 = cfg_edge;
    end
    cfg_window = cfg_held ? (cfg_edge >= cfg_t0 + 1) : (cfg_edge <= cfg_t1 + 2);
    cfg_drive = !cfg_held && (cfg_edge + 1 > cfg_t1 + 2);
  end

  // the core_clk edge of cfg_clk edge e is 2e + cfg_core_offset
  int cfg_core_offset = 0;

  always @(posedge cfg_clk) cfg_core_offset = core_edge - 2 * cfg_edge;

  // quiet ports during reset
  always @(posedge core_clk) begin
    if (core_window) begin
      if (fab_in_ready) fail("fab_in_ready is high inside the core_clk reset window");
      if (fab_out_valid) fail("fab_out_valid is high inside the core_clk reset window");
      for (int side = 0; side < SIDES; side++) begin
        if (mesh_in_credit[side]) fail($sformatf("mesh_%s_in_credit is high inside the core_clk reset window", side_name(side)));
        if (mesh_out_valid[side]) fail($sformatf("mesh_%s_out_valid is high inside the core_clk reset window", side_name(side)));
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_window) begin
      if (axi_awready) fail("axi_awready is high inside the cfg_clk reset window");
      if (axi_wready) fail("axi_wready is high inside the cfg_clk reset window");
      if (axi_arready) fail("axi_arready is high inside the cfg_clk reset window");
      if (axi_bvalid) fail("axi_bvalid is high inside the cfg_clk reset window");
      if (axi_rvalid) fail("axi_rvalid is high inside the cfg_clk reset window");
      if (irq) fail("irq is high inside the cfg_clk reset window");
    end
  end

  // irq edges
  int irq_rise_edge = -1;
  int irq_fall_edge = -1;
  logic irq_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (irq && !irq_before) irq_rise_edge = cfg_edge;
    if (!irq && irq_before) irq_fall_edge = cfg_edge;
    irq_before = irq;
  end

  // fabric input
  logic [FAB_W-1:0] fab_queue [$];
  int fab_idle_chance = 0;
  bit first_access_armed = 1'b0;

  always @(posedge core_clk) begin
    bit taken;
    taken = fab_in_valid && fab_in_ready && !core_window;
    if (core_idle) begin
      fab_queue.delete();
      fab_in_valid <= 1'b0;
    end else begin
      if (taken) begin
        void'(fab_queue.pop_front());
      end
      if (first_access_armed && core_edge == core_t1 + 6) begin
        first_access_armed = 1'b0;
        if (!fab_in_valid) fail("the bench had no fabric word to present at t1 + 6");
        else if (!fab_in_ready) fail("fab_in_ready is low at edge t1 + 6, the first edge after the core_clk reset");
        else $display("fabric word taken at t1 + 6, edge %0d", core_edge);
      end
      if (!core_drive) begin
        fab_in_valid <= 1'b0;
      end else if (fab_in_valid && !taken) begin
        fab_in_valid <= 1'b1;
      end else if (fab_queue.size() != 0 && (first_access_armed || !chance(fab_idle_chance))) begin
        fab_in_valid <= 1'b1;
        fab_in_data <= fab_queue[0];
      end else begin
        fab_in_valid <= 1'b0;
      end
    end
  end

  // fabric output checks
  logic [FAB_W+1:0] out_queue [$];
  int out_stall_chance = 0;
  int out_stall_length = 0;
  int out_stall_left = 0;
  bit out_waiting = 1'b0;
  logic [FAB_W-1:0] out_waiting_data;

  function automatic logic [63:0] list_mask(input logic [63:0] word);
    int count;
    count = int'(word[62:60]);
    if (count > 5) count = 5;
    return ((64'd1 << (12 * count)) - 64'd1) | 64'hf000_0000_0000_0000;
  endfunction

  task automatic check_out_word(input logic [FAB_W-1:0] seen);
    logic [FAB_W+1:0] entry;
    logic [FAB_W-1:0] expected;
    logic [FAB_W-1:0] mask;
    if (out_queue.size() == 0) begin
      fail($sformatf("fab_out gave %h with no word expected", seen));
      return;
    end
    entry = out_queue.pop_front();
    words_checked++;
    expected = entry[FAB_W-1:0];
    mask = {128{1'b1}};
    if (entry[FAB_W+1]) mask = {list_mask(expected[127:64]), list_mask(expected[63:0])};
    if (entry[FAB_W]) mask[127:64] = '0;
    if ((seen & mask) != (expected & mask)) begin
      fail($sformatf("fab_out word %h, expected %h (mask %h)", seen, expected, mask));
    end
  endtask

  always @(posedge core_clk) begin
    if (core_idle) begin
      out_queue.delete();
      out_waiting = 1'b0;
    end else if (!core_window) begin
      if (out_waiting && (!fab_out_valid || fab_out_data != out_waiting_data)) begin
        fail("fab_out_valid fell or fab_out_data changed before the word was taken");
      end
      if (fab_out_valid && fab_out_ready) begin
        check_out_word(fab_out_data);
        out_waiting = 1'b0;
      end else begin
        out_waiting = fab_out_valid;
        out_waiting_data = fab_out_data;
      end
    end
    if (out_stall_chance > 255) begin
      fab_out_ready <= 1'b0;
    end else if (out_stall_left > 0) begin
      out_stall_left--;
      fab_out_ready <= 1'b0;
    end else if (out_stall_chance > 0 && chance(out_stall_chance)) begin
      out_stall_left = out_stall_length;
      fab_out_ready <= 1'b0;
    end else begin
      fab_out_ready <= 1'b1;
    end
  end

  // neighbour tiles on the mesh inputs
  logic [92:0] inject_queue [SIDES][$];
  int input_credits [SIDES];
  int gap_left [SIDES];
  bit gap_loaded [SIDES];
  int probe_sent [SIDES];
  int flits_sent [SIDES];
  int credits_back [SIDES];

  initial begin
    for (int side = 0; side < SIDES; side++) begin
      input_credits[side] = MESH_CREDITS;
      gap_loaded[side] = 1'b0;
      gap_left[side] = 0;
      flits_sent[side] = 0;
      credits_back[side] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int side = 0; side < SIDES; side++) begin
      if (core_idle) begin
        inject_queue[side].delete();
        input_credits[side] = MESH_CREDITS;
        gap_loaded[side] = 1'b0;
        flits_sent[side] = 0;
        credits_back[side] = 0;
        mesh_in_valid[side] <= 1'b0;
      end else begin
        if (!core_window && mesh_in_valid[side]) flits_sent[side]++;
        if (!core_window && mesh_in_credit[side]) begin
          credits_back[side]++;
          input_credits[side]++;
          if (credits_back[side] > flits_sent[side]) begin
            fail($sformatf("mesh_%s_in_credit returned more credits than flits were sent", side_name(side)));
          end
        end
        if (core_drive && inject_queue[side].size() != 0 && input_credits[side] > 0) begin
          if (!gap_loaded[side]) begin
            gap_left[side] = int'(inject_queue[side][0][92:77]);
            gap_loaded[side] = 1'b1;
          end
          if (gap_left[side] > 0) begin
            gap_left[side]--;
            mesh_in_valid[side] <= 1'b0;
          end else begin
            mesh_in_valid[side] <= 1'b1;
            mesh_in_data[side] <= inject_queue[side][0][74:0];
            if (inject_queue[side][0][76]) probe_sent[side] = core_edge + 1;
            input_credits[side]--;
            void'(inject_queue[side].pop_front());
            gap_loaded[side] = 1'b0;
          end
        end else begin
          mesh_in_valid[side] <= 1'b0;
        end
      end
    end
  end

  // mesh output checks
  logic [76:0] expect_queue [SIDES][SOURCE_SLOTS][$];
  int owner [SIDES];
  int last_flit_edge [SIDES];
  int outstanding [SIDES];
  int credit_due [SIDES][$];
  int credit_delay [SIDES];
  int hold_chance [SIDES];
  int hold_length [SIDES];
  int hold_left [SIDES];
  int hop_latency_max = 0;
  int outstanding_max = 0;

  initial begin
    for (int side = 0; side < SIDES; side++) begin
      owner[side] = -1;
      outstanding[side] = 0;
      credit_delay[side] = 1;
      hold_chance[side] = 0;
      hold_length[side] = 0;
      hold_left[side] = 0;
    end
  end

  // round robin at header grant
  bit round_robin [SIDES];
  int grant_count [SIDES];
  int last_grant [SIDES][SOURCE_SLOTS];
  bit waited [SIDES][SOURCE_SLOTS][SOURCE_SLOTS];

  initial begin
    for (int side = 0; side < SIDES; side++) round_robin[side] = 1'b0;
  end

  // Another source that had packets due when this one was last granted, and still has, must have been granted since.
  task automatic check_round_robin(input int side, input int source);
    grant_count[side]++;
    if (last_grant[side][source] > 0) begin
      for (int other = 0; other < SOURCES; other++) begin
        if (other != source && waited[side][source][other] && expect_queue[side][other].size() != 0
            && last_grant[side][other] < last_grant[side][source]) begin
          fail($sformatf("mesh_%s_out granted %s twice while %s waited", side_name(side), side_name(source), side_name(other)));
        end
      end
    end
    last_grant[side][source] = grant_count[side];
    for (int other = 0; other < SOURCES; other++) waited[side][source][other] = expect_queue[side][other].size() != 0;
  endtask

  task automatic check_flit(input int side, input logic [FLIT_W-1:0] flit);
    logic [76:0] entry;
    int source;
    bit header;
    header = owner[side] < 0;
    if (header) begin
      source = -1;
      for (int candidate = 0; candidate < SOURCES; candidate++) begin
        if (expect_queue[side][candidate].size() != 0 && expect_queue[side][candidate][0][74:0] == flit) source = candidate;
      end
      if (source < 0) begin
        fail($sformatf("mesh_%s_out gave flit %h, which is no expected packet's next header", side_name(side), flit));
        return;
      end
      owner[side] = source;
      if (round_robin[side]) check_round_robin(side, source);
    end
    source = owner[side];
    if (expect_queue[side][source].size() == 0) begin
      fail($sformatf("mesh_%s_out gave flit %h after the packet from %s had ended", side_name(side), flit, side_name(source)));
      owner[side] = -1;
      return;
    end
    entry = expect_queue[side][source].pop_front();
    flits_checked++;
    if (entry[74:0] != flit) begin
      fail($sformatf("mesh_%s_out gave flit %h inside a packet from %s, expected %h", side_name(side), flit, side_name(source), entry[74:0]));
    end
    if (!header && entry[75] && last_flit_edge[side] != core_edge - 1) begin
      fail($sformatf("mesh_%s_out left a gap of %0d cycles inside a streamed packet from %s", side_name(side),
                     core_edge - last_flit_edge[side] - 1, side_name(source)));
    end
    if (entry[76]) begin
      $display("hop latency %s to %s: %0d cycles", side_name(source), side_name(side), core_edge - probe_sent[source]);
      if (core_edge - probe_sent[source] > hop_latency_max) hop_latency_max = core_edge - probe_sent[source];
      if (core_edge - probe_sent[source] > HOP_LIMIT) fail($sformatf("hop latency %0d cycles exceeds %0d", core_edge - probe_sent[source], HOP_LIMIT));
    end
    last_flit_edge[side] = core_edge;
    if (flit[FLIT_W-1]) owner[side] = -1;
  endtask

  always @(posedge core_clk) begin
    for (int side = 0; side < SIDES; side++) begin
      if (core_idle) begin
        for (int source = 0; source < SOURCES; source++) expect_queue[side][source].delete();
        credit_due[side].delete();
        owner[side] = -1;
        outstanding[side] = 0;
        mesh_out_credit[side] <= 1'b0;
      end else begin
        if (!core_window && mesh_out_credit[side]) outstanding[side]--;
        if (!core_window && mesh_out_valid[side]) begin
          if (outstanding[side] >= MESH_CREDITS) begin
            fail($sformatf("mesh_%s_out sent a flit with no credit left", side_name(side)));
          end
          outstanding[side]++;
          if (outstanding[side] > outstanding_max) outstanding_max = outstanding[side];
          credit_due[side].push_back(core_edge + credit_delay[side]);
          check_flit(side, mesh_out_data[side]);
        end
        if (hold_left[side] > 0) begin
          hold_left[side]--;
        end else if (hold_chance[side] > 0 && chance(hold_chance[side])) begin
          hold_left[side] = hold_length[side];
        end
        // a hold chance above 255 keeps every credit back until the next mesh_config
        if (core_drive && hold_chance[side] <= 255 && hold_left[side] == 0 && credit_due[side].size() != 0
            && credit_due[side][0] <= core_edge) begin
          void'(credit_due[side].pop_front());
          mesh_out_credit[side] <= 1'b1;
        end else begin
          mesh_out_credit[side] <= 1'b0;
        end
      end
    end
  end

  // AXI4-Lite master on cfg_clk
  int write_latency = 0;
  int read_latency = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int at_edge,
                           output int handshake);
    int started;
    int address_edge;
    int data_edge;
    @(posedge cfg_clk);
    while (!cfg_drive || (at_edge > 0 && cfg_edge < at_edge - 1)) @(posedge cfg_clk);
    if (at_edge > 0 && cfg_edge != at_edge - 1) fail($sformatf("the AXI write could not be placed at cfg edge %0d", at_edge));
    #(DRIVE_SKEW_NS);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    started = cfg_edge + 1;
    address_edge = -1;
    data_edge = -1;
    handshake = -1;
    while (address_edge < 0 || data_edge < 0) begin
      @(posedge cfg_clk);
      if (address_edge < 0 && axi_awready && !cfg_window) address_edge = cfg_edge;
      if (data_edge < 0 && axi_wready && !cfg_window) data_edge = cfg_edge;
      #(DRIVE_SKEW_NS);
      if (address_edge >= 0) axi_awvalid = 1'b0;
      if (data_edge >= 0) axi_wvalid = 1'b0;
      if (cfg_edge - started > 64) begin
        fail($sformatf("AXI write to %h was not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    if (address_edge != data_edge) fail($sformatf("awready and wready did not rise together (%0d, %0d)", address_edge, data_edge));
    handshake = data_edge > address_edge ? data_edge : address_edge;
    write_latency = handshake - started;
    do begin
      @(posedge cfg_clk);
      if (cfg_edge - handshake > 64) begin
        fail($sformatf("no write response for %h", address));
        return;
      end
    end while (!(axi_bvalid && axi_bready));
    if (axi_bresp != 2'b00) fail($sformatf("write response %0d for %h, expected OKAY", axi_bresp, address));
  endtask

  task automatic axi_read(input logic [11:0] address, input int at_edge, output logic [31:0] data, output int handshake);
    int started;
    data = '0;
    handshake = -1;
    @(posedge cfg_clk);
    while (!cfg_drive || (at_edge > 0 && cfg_edge < at_edge - 1)) @(posedge cfg_clk);
    if (at_edge > 0 && cfg_edge != at_edge - 1) fail($sformatf("the AXI read could not be placed at cfg edge %0d", at_edge));
    #(DRIVE_SKEW_NS);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    started = cfg_edge + 1;
    do begin
      @(posedge cfg_clk);
      if (cfg_edge - started > 64) begin
        fail($sformatf("AXI read of %h was not accepted", address));
        #(DRIVE_SKEW_NS);
        axi_arvalid = 1'b0;
        return;
      end
    end while (!(axi_arready && !cfg_window));
    handshake = cfg_edge;
    read_latency = handshake - started;
    #(DRIVE_SKEW_NS);
    axi_arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      if (cfg_edge - handshake > 64) begin
        fail($sformatf("no read data for %h", address));
        return;
      end
    end while (!(axi_rvalid && axi_rready));
    data = axi_rdata;
    if (axi_rresp != 2'b00) fail($sformatf("read response %0d for %h, expected OKAY", axi_rresp, address));
    if (address[11:2] == REG_STATUS[11:2]) check_sat(data[2]);
  endtask

  // STATUS bit 2 on every read of STATUS: 0 in A0, the flag as the script expects it in B1
  task automatic check_sat(input logic value);
    if (!revision_b1) begin
      sat_reads++;
      if (value !== 1'b0) fail("STATUS bit 2 reads 1 in A0, where it is reserved");
    end else if (sat_expected != SAT_EITHER) begin
      sat_reads++;
      if (value !== sat_expected[0]) fail($sformatf("STATUS.SAT reads %0d, expected %0d", value, sat_expected[0]));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int handshake;
    axi_write(address, data, 4'hf, 0, handshake);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int handshake;
    axi_read(address, 0, data, handshake);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // script
  logic [135:0] script [SCRIPT_DEPTH];
  int watchdog = 200000;
  int done_race_length = -1;
  int done_race_clear = 0;
  int done_race_write = 0;
  int read_reference = 0;
  int write_reference = 0;

  always @(posedge core_clk) begin
    if (core_edge > watchdog) begin
      $display("ERROR watchdog: %s still running after %0d core cycles", test_name, watchdog);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input int timeout, output logic [31:0] status);
    int start;
    start = core_edge;
    read_register(REG_STATUS, status);
    while ((status & mask) != value) begin
      if (core_edge - start > timeout) begin
        fail($sformatf("STATUS is %h after %0d cycles, waiting for %h under mask %h", status, timeout, value, mask));
        return;
      end
      wait_core(8);
      read_register(REG_STATUS, status);
    end
  endtask

  task automatic fabric_sync(input int cycles);
    int start;
    start = core_edge;
    while (fab_queue.size() != 0 || fab_in_valid) begin
      @(posedge core_clk);
      if (core_edge - start > 100000) begin
        fail($sformatf("fab_in still holds %0d words", fab_queue.size()));
        return;
      end
    end
    wait_core(cycles);
  endtask

  task automatic out_sync(input int timeout);
    int start;
    start = core_edge;
    while (out_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_edge - start > timeout) begin
        fail($sformatf("%0d fab_out words never came", out_queue.size()));
        out_queue.delete();
        return;
      end
    end
  endtask

  function automatic int mesh_busy();
    int busy;
    busy = 0;
    for (int side = 0; side < SIDES; side++) begin
      busy += inject_queue[side].size() + credit_due[side].size() + outstanding[side];
      busy += MESH_CREDITS - input_credits[side];
      for (int source = 0; source < SOURCES; source++) busy += expect_queue[side][source].size();
    end
    return busy;
  endfunction

  task automatic mesh_sync(input int timeout);
    int start;
    start = core_edge;
    while (mesh_busy() != 0) begin
      @(posedge core_clk);
      if (core_edge - start > timeout) begin
        for (int side = 0; side < SIDES; side++) begin
          for (int source = 0; source < SOURCES; source++) begin
            if (expect_queue[side][source].size() != 0) begin
              fail($sformatf("%0d flits from %s never left mesh_%s_out", expect_queue[side][source].size(), side_name(source), side_name(side)));
              expect_queue[side][source].delete();
            end
          end
          if (input_credits[side] != MESH_CREDITS) fail($sformatf("mesh_%s_in holds %0d of its 8 credits", side_name(side), input_credits[side]));
          inject_queue[side].delete();
        end
        return;
      end
    end
  endtask

  task automatic core_reset(input logic [135:0] record);
    if (record[0]) begin
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
      core_rst_n = 1'b0;
      $display("core_clk reset asserted at edge %0d", core_edge + 1);
    end else begin
      while (!core_held || core_edge < core_t0 + 10) @(posedge core_clk);
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
      if (record[20]) begin
        tile_x = record[17:16];
        tile_y = record[19:18];
      end
      core_rst_n = 1'b1;
      first_access_armed = 1'b1;
      $display("core_clk reset released at edge %0d", core_edge + 1);
    end
  endtask

  task automatic cfg_reset(input logic [135:0] record);
    logic [31:0] value;
    int handshake;
    string register_name;
    if (record[0]) begin
      axi_read(REG_ID, 0, value, handshake);
      read_reference = read_latency;
      axi_write(REG_SPARE, 32'h0, 4'hf, 0, handshake);
      write_reference = write_latency;
      if (record[1]) begin
        @(posedge cfg_clk);
        #(DRIVE_SKEW_NS);
        axi_rready = 1'b0;
        axi_arvalid = 1'b1;
        axi_araddr = REG_ID;
        do @(posedge cfg_clk); while (!axi_arready);
        #(DRIVE_SKEW_NS);
        axi_arvalid = 1'b0;
        do @(posedge cfg_clk); while (!axi_rvalid);
      end
      @(posedge cfg_clk);
      #(DRIVE_SKEW_NS);
      cfg_rst_n = 1'b0;
      $display("cfg_clk reset asserted at cfg edge %0d", cfg_edge + 1);
    end else begin
      while (!cfg_held || cfg_edge < cfg_t0 + 10) @(posedge cfg_clk);
      #(DRIVE_SKEW_NS);
      cfg_rst_n = 1'b1;
      axi_rready = 1'b1;
      @(posedge cfg_clk);
      $display("cfg_clk reset released at cfg edge %0d", cfg_t1);
      register_name = "ID";
      if (record[2]) register_name = "STATUS";
      axi_read(record[2] ? REG_STATUS : REG_ID, cfg_t1 + 3, value, handshake);
      if (read_latency != read_reference) begin
        fail($sformatf("the read at t1 + 3 took %0d cycles to be accepted, %0d before the reset", read_latency, read_reference));
      end
      if (!record[2] && value != {24'h504543, 8'(PES)}) fail($sformatf("ID reads %h after the cfg_clk reset", value));
      $display("read of %s presented at t1 + 3 accepted after %0d cycles, as before the reset", register_name, read_latency);
      axi_write(REG_SPARE, 32'h0, 4'hf, 0, handshake);
      if (write_latency != write_reference) begin
        fail($sformatf("the first write took %0d cycles to be accepted, %0d before the reset", write_latency, write_reference));
      end
    end
  endtask

  task automatic same_cycle(input logic [135:0] record);
    logic [11:0] address;
    logic [31:0] old;
    logic [31:0] value;
    int write_edge;
    int read_edge;
    int read_lag;
    int write_lag;
    int target;
    address = record[43:32];
    axi_read(address, 0, old, read_edge);
    read_lag = read_latency;
    axi_write(address, old, 4'hf, 0, write_edge);
    write_lag = write_latency;
    target = cfg_edge + 6 + (read_lag > write_lag ? read_lag : write_lag);
    fork
      axi_write(address, record[31:0], 4'hf, target - write_lag, write_edge);
      axi_read(address, target - read_lag, value, read_edge);
    join
    if (write_edge != target || read_edge != target) begin
      fail($sformatf("write and read of %h were not accepted in one cycle (%0d, %0d)", address, write_edge, read_edge));
    end
    if (value != old) fail($sformatf("a read of %h in the cycle of a write returned %h, expected the old value %h", address, value, old));
    axi_read(address, 0, value, read_edge);
    if (value != record[95:64]) fail($sformatf("%h reads %h after the write, expected %h", address, value, record[95:64]));
  endtask

  // The clear of DONE is placed on the cycle in which the hardware sets it. Both are seen on irq, so the layer's
  // length and the clear's latency are measured first, and the layer is then repeated with the same timing.
  task automatic done_race(input logic [135:0] record);
    int start;
    int clear;
    int target;
    int offset;
    logic [31:0] status;
    offset = $signed(record[31:0]);
    axi_write(REG_CTRL, 32'h1, 4'hf, 0, start);
    if (record[32]) begin
      while (irq_rise_edge <= start) begin
        @(posedge cfg_clk);
        if (cfg_edge - start > 20000) begin
          fail("irq did not rise at the end of the layer");
          return;
        end
      end
      done_race_length = irq_rise_edge - start;
      axi_write(REG_STATUS, 32'h2, 4'hf, 0, clear);
      done_race_write = write_latency;
      repeat (8) @(posedge cfg_clk);
      if (irq_fall_edge <= clear) begin
        fail("irq did not fall after DONE was cleared");
        return;
      end
      done_race_clear = irq_fall_edge - clear;
      $display("DONE is set %0d cfg cycles after START; a clear shows on irq %0d cycles after its handshake", done_race_length, done_race_clear);
      return;
    end
    target = start + done_race_length - done_race_clear + offset;
    if (done_race_length < 0 || target - done_race_write <= cfg_edge + 1) begin
      fail("the layer is too short, or was not measured, to place the clear on DONE's set cycle");
      return;
    end
    axi_write(REG_STATUS, 32'h2, 4'hf, target - done_race_write, clear);
    if (clear != target) fail($sformatf("the clear of DONE was accepted at cfg edge %0d, not %0d", clear, target));
    while (irq_rise_edge <= start) begin
      @(posedge cfg_clk);
      if (cfg_edge - start > 20000) begin
        fail("irq did not rise at the end of the layer");
        return;
      end
    end
    if (irq_rise_edge != start + done_race_length) begin
      fail($sformatf("the layer ended %0d cfg cycles after START, %0d when measured", irq_rise_edge - start, done_race_length));
    end
    repeat (4) @(posedge cfg_clk);
    read_register(REG_STATUS, status);
    if (status[1] != (offset <= 0)) begin
      fail($sformatf("DONE is %0d after a clear %0d cycles from its set cycle", status[1], offset));
    end
    if (irq != status[1]) fail("irq does not follow DONE");
    if (status[1]) write_register(REG_STATUS, 32'h2);
  endtask

  task automatic figures();
    logic [31:0] peak;
    logic [31:0] identity;
    read_register(REG_PERF, peak);
    read_register(REG_ID, identity);
    if (identity[31:8] != 24'h504543) fail($sformatf("ID reads %h", identity));
    if (identity[7:0] != 8'(PES)) fail($sformatf("ID gives %0d PEs per cluster, the package %0d", identity[7:0], PES));
    if (peak[15:0] > 8 * PES * 1024) fail($sformatf("PERF.PEAK %0d is above 8P x 1024", peak[15:0]));
    $display("FIGURE macs_per_cycle %0.3f", real'(peak[15:0]) / 1024.0);
    $display("FIGURE pes_per_cluster %0d", identity[7:0]);
  endtask

  // The first cfg_clk edge at or after t1 + 6 of the core_clk reset takes a read of STATUS, with the latency of the
  // last read before it.
  task automatic core_first_read();
    logic [31:0] status;
    int reference;
    int lead;
    int handshake;
    reference = read_latency;
    do @(posedge cfg_clk); while (core_held || core_t1 < core_t0);
    lead = core_t1 + 6 - core_edge;
    if (lead < 3) begin
      fail("the script reached the first access too late after the core_clk reset");
      return;
    end
    axi_read(REG_STATUS, cfg_edge + (lead + 1) / 2, status, handshake);
    if (read_latency != reference) begin
      fail($sformatf("the read after the core_clk reset took %0d cycles to be accepted, %0d before it", read_latency, reference));
    end
    if (status[0]) fail("STATUS.BUSY reads 1 after the core_clk reset");
    $display("read of STATUS presented at core edge %0d (t1 + %0d) accepted after %0d cycles", 2 * (handshake - read_latency)
             + cfg_core_offset, 2 * (handshake - read_latency) + cfg_core_offset - core_t1, read_latency);
  endtask

  // A clear of SAT acts at the two core_clk edges of the cfg_clk cycle after its handshake. No port shows on which
  // core_clk edge a lane clips, so the layer is first measured through the requantize probe and then repeated with the
  // clear placed on its last clip: on the second edge where the clip falls on a cfg_clk edge, else on the first.
  int race_offset = -1;
  int race_clips = 0;
  int race_landed [2] = '{0, 0};
  string edge_name [2] = '{"first", "second"};

  task automatic sat_race(input logic [135:0] record);
    int timeout;
    int start;
    int start_core;
    int clips_before;
    int target;
    int clear;
    int second;
    logic [31:0] status;
    timeout = int'(record[63:32]);
    if (record[1:0] == 2'd2) begin
      if (race_landed[0] == 0) fail("no clear of SAT met a clip at its first core_clk edge");
      if (race_landed[1] == 0) fail("no clear of SAT met a clip at its second core_clk edge");
      return;
    end
    sat_expected = SAT_EITHER;
    clips_before = probe_clips;
    axi_write(REG_CTRL, 32'h1, 4'hf, 0, start);
    start_core = 2 * start + cfg_core_offset;
    if (!probe_attached) begin
      fail("only the requantize probe shows the clip's core_clk edge, and this build has none");
      wait_status(32'h2, 32'h2, timeout, status);
    end else if (record[1:0] == 2'd0) begin
      wait_status(32'h2, 32'h2, timeout, status);
      race_clips = probe_clips - clips_before;
      race_offset = probe_clip_edge - start_core;
      if (race_clips == 0) fail("the layer for the clear race put out no clipped value");
      $display("last clip %0d core_clk edges after START, %0d clipping cycles", race_offset, race_clips);
    end else if (race_offset < 0) begin
      fail("the clear race has no measured layer");
      wait_status(32'h2, 32'h2, timeout, status);
    end else begin
      second = race_offset % 2 == 0;
      target = start + (race_offset - 1 - second) / 2;
      axi_write(REG_STATUS, 32'h4, 4'hf, target - write_latency, clear);
      wait_status(32'h2, 32'h2, timeout, status);
      if (clear != target) begin
        fail($sformatf("the clear of SAT was accepted at cfg edge %0d, not %0d", clear, target));
      end else if (probe_clips - clips_before != race_clips || probe_clip_edge - start_core != race_offset) begin
        fail($sformatf("the last clip came %0d core_clk edges after START in %0d cycles, %0d in %0d when measured",
                       probe_clip_edge - start_core, probe_clips - clips_before, race_offset, race_clips));
      end else begin
        race_landed[second]++;
        sat_expected = second ? SAT_SET : SAT_CLEAR;
        $display("clear acting at core edges %0d and %0d, last clip at %0d: on its %s edge", 2 * clear + cfg_core_offset + 1,
                 2 * clear + cfg_core_offset + 2, probe_clip_edge, edge_name[second]);
        read_register(REG_STATUS, status);
      end
    end
    write_register(REG_STATUS, 32'h6);
    sat_expected = SAT_CLEAR;
    read_register(REG_STATUS, status);
    if (status[1]) fail("DONE stays set after the clear");
  endtask

  // Grants to a PE queue that holds at most one credit, counted by the queue probes since the last mark. B1 must
  // show some on a run made for it, and A0 none on any run.
  int tight_weight_mark = 0;
  int tight_act_mark = 0;
  string queue_kind [2] = '{"weight", "activation"};

  task automatic queues(input logic [135:0] record);
    int weight;
    int act;
    if (!probe_attached) begin
      fail("only the queue probes show grants against a queue's credits, and this build has none");
      return;
    end
    weight = probe_tight_weight - tight_weight_mark;
    act = probe_tight_act - tight_act_mark;
    tight_weight_mark = probe_tight_weight;
    tight_act_mark = probe_tight_act;
    if (!record[0]) return;
    $display("grants to a queue one word from full: %0d weight, %0d activation; most words granted and not popped: %0d",
             weight, act, probe_outstanding_max);
    if (probe_tight_edge >= 0) begin
      $display("the run's first at core edge %0d, to the %s queue of cluster %0d PE %0d", probe_tight_edge,
               queue_kind[probe_tight_queue / (CLUSTERS * PES)], probe_tight_queue % (CLUSTERS * PES) / PES,
               probe_tight_queue % PES);
    end
    if (revision_b1 && weight + act == 0) fail("no grant found a queue one word from full");
  endtask

  task automatic peak(input logic [135:0] record);
    logic [31:0] value;
    read_register(REG_PERF, value);
    $display("peak with %0d entries a weight word: PERF.PEAK %0d, %0.3f products a cycle", record[7:0], value[15:0],
             real'(value[15:0]) / 1024.0);
  endtask

  task automatic run_script();
    logic [135:0] record;
    logic [31:0] value;
    logic [31:0] mask;
    int handshake;
    int side;
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      record = script[index];
      case (record[135:128])
        OP_END: return;
        OP_HEADER: begin
          watchdog = int'(record[31:0]);
          if (int'(record[39:32]) != PES) begin
            fail($sformatf("the case was made for %0d PEs per cluster and the package has %0d: run tests/cases/gen_cases.py", record[39:32], PES));
            return;
          end
        end
        OP_AXI_WRITE: axi_write(record[43:32], record[31:0], record[47:44], 0, handshake);
        OP_AXI_READ: begin
          // STATUS bit 2 is judged by the revision alone
          mask = record[95:64];
          if (record[43:34] == REG_STATUS[11:2]) mask[2] = 1'b0;
          read_register(record[43:32], value);
          reads_checked++;
          if ((value & mask) != (record[31:0] & mask)) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", record[43:32], value, record[31:0], mask));
          end
        end
        OP_FABRIC: fab_queue.push_back(record[127:0]);
        OP_FABRIC_SYNC: fabric_sync(int'(record[31:0]));
        OP_OUT_RAW: out_queue.push_back({2'b00, record[127:0]});
        OP_OUT_RAW_LOW: out_queue.push_back({2'b01, record[127:0]});
        OP_OUT_LIST: out_queue.push_back({2'b10, record[127:0]});
        OP_OUT_LIST_LOW: out_queue.push_back({2'b11, record[127:0]});
        OP_OUT_SYNC: out_sync(int'(record[31:0]));
        OP_WAIT_STATUS: wait_status(record[31:0], record[63:32], int'(record[95:64]), value);
        OP_WAIT_DONE: begin
          wait_status(32'h2, 32'h2, int'(record[31:0]), value);
          if (value[1] && value[0]) fail($sformatf("STATUS reads %h: BUSY is still high with DONE set", value));
          if (value[1] && !record[32]) begin
            write_register(REG_STATUS, 32'h2);
            read_register(REG_STATUS, value);
            if (value[1:0] != 2'b00) fail($sformatf("STATUS reads %h after DONE was cleared", value));
          end
        end
        OP_WAIT: wait_core(int'(record[31:0]));
        OP_MESH: begin
          side = int'(record[78:76]);
          inject_queue[side].push_back({record[103:88], record[85:84], record[74:0]});
          if (record[82:80] != 3'(EXIT_NONE)) begin
            expect_queue[record[81:80]][side].push_back({record[85:84], record[74:0]});
          end
        end
        OP_EXPECT: expect_queue[record[81:80]][record[78:76]].push_back({record[85:84], record[74:0]});
        OP_MESH_SYNC: mesh_sync(int'(record[31:0]));
        OP_MESH_CONFIG: begin
          for (int each = 0; each < SIDES; each++) begin
            if (record[2:0] == 3'd7 || int'(record[2:0]) == each) begin
              credit_delay[each] = int'(record[15:8]);
              hold_chance[each] = int'(record[23:16]) | (int'(record[32]) << 8);
              hold_length[each] = int'(record[31:24]);
              hold_left[each] = 0;
            end
          end
        end
        OP_FABRIC_CONFIG: begin
          fab_idle_chance = int'(record[15:0]);
          out_stall_chance = int'(record[31:16]);
          out_stall_length = int'(record[47:32]);
        end
        OP_CORE_RESET: core_reset(record);
        OP_CFG_RESET: cfg_reset(record);
        OP_FIGURES: figures();
        OP_NOTE: $display("step %0d at core edge %0d", record[31:0], core_edge);
        OP_SAME_CYCLE: same_cycle(record);
        OP_DONE_RACE: done_race(record);
        OP_EXPECT_OUTSTANDING: begin
          for (int each = 0; each < SIDES; each++) begin
            if (record[8 + each] && outstanding[each] != int'(record[7:0])) begin
              fail($sformatf("mesh_%s_out has %0d flits without a credit back, expected %0d", side_name(each), outstanding[each], record[7:0]));
            end
          end
        end
        OP_ROUND_ROBIN: begin
          for (int each = 0; each < SIDES; each++) begin
            round_robin[each] = record[each];
            grant_count[each] = 0;
            for (int source = 0; source < SOURCE_SLOTS; source++) last_grant[each][source] = 0;
          end
        end
        OP_EXPECT_IRQ: begin
          @(posedge cfg_clk);
          if (irq != record[0]) fail($sformatf("irq is %0d, expected %0d", irq, record[0]));
        end
        OP_SAT: sat_expected = record[1:0];
        OP_SAT_RACE: sat_race(record);
        OP_CORE_FIRST_READ: core_first_read();
        OP_QUEUES: queues(record);
        OP_PEAK: peak(record);
        default: begin
          fail($sformatf("unknown script operation %h at record %0d", record[135:128], index));
          return;
        end
      endcase
    end
  endtask

  initial begin
    string case_file;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_file)) case_file = {"tests/cases/", test_name, ".hex"};
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'd2654435761);
    void'($value$plusargs("revision=%s", revision));
    revision_b1 = revision == "b1";
    if (!revision_b1 && revision != "a0") begin
      $display("ERROR revision %s is neither a0 nor b1", revision);
      $display("BENCH FAIL: no revision");
      $finish;
    end
    for (int index = 0; index < SCRIPT_DEPTH; index++) script[index] = '0;
    $readmemh(case_file, script);
    if (script[0][135:128] != OP_HEADER) begin
      $display("ERROR %s holds no case", case_file);
      $display("BENCH FAIL: no case");
      $finish;
    end
    tile_x = script[0][41:40];
    tile_y = script[0][43:42];
    $display("test %s from %s, revision %s, %0d PEs per cluster, tile (%0d, %0d), period %0.3f ns", test_name, case_file,
             revision, PES, tile_x, tile_y, period_ns);

    // power-up: both resets together, 12 cfg_clk cycles
    repeat (12) @(posedge cfg_clk);
    #(DRIVE_SKEW_NS);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    first_access_armed = 1'b0;

    run_script();
    wait_core(16);
    $display("checked %0d fabric words, %0d flits and %0d register reads in %0d core cycles", words_checked, flits_checked, reads_checked, core_edge);
    if (flits_checked != 0) $display("most flits outstanding on one mesh output: %0d; longest hop: %0d cycles", outstanding_max, hop_latency_max);
    $display("STATUS bit 2 judged in %0d reads", sat_reads);
    if (probe_attached) begin
      $display("probes: %0d clipping cycles; %0d weight and %0d activation grants to a queue one word from full",
               probe_clips, probe_tight_weight, probe_tight_act);
      if (!revision_b1 && probe_tight_weight + probe_tight_act != 0) fail("A0 granted to a PE queue that held one credit");
      if (probe_overfull != 0) fail($sformatf("%0d grants to a PE queue that held no credit", probe_overfull));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  end

endmodule
