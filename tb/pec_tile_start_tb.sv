`timescale 1ns/1ps

module pec_tile_start_tb;
  import pec_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_LAYER = 12'h010;
  localparam logic [11:0] REG_ACT = 12'h014;
  localparam logic [11:0] REG_QUANT = 12'h018;
  localparam logic [11:0] REG_PERF = 12'h01C;
  localparam logic [11:0] REG_WLIST = 12'h020;
  localparam logic [11:0] REG_OS_COUNT0 = 12'h040;
  localparam logic [11:0] REG_OS_COUNT1 = 12'h044;

  // op 2 for one word at bank 0 word 0, with release
  localparam logic [FAB_W-1:0] READ_BANK0 = FAB_W'(32'h0400_0102);
  // the list of a group of zeros: count 0, end of list
  localparam logic [63:0] EMPTY_GROUP = 64'h8000_0000_0000_0000;

  // core_clk cycles from the layer's start to the first read that must show DONE
  localparam int LAYER_CYCLES = 200;
  localparam int AXI_TIMEOUT = 64;
  localparam int FABRIC_TIMEOUT = 400;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam real SKEW_NS = 0.01;

  // clocks, cfg_clk at half rate
  real period_ns = 0.943;
  real high_ns = 0.471;
  int core_edge = 0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // The edge count is raised before the clocks rise, so that a process woken by either edge reads that edge's number.
  // cfg_clk rises at the odd core_clk edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_edge = core_edge + 1;
      {core_clk, cfg_clk} = {1'b1, ~cfg_clk};
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ports
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [SCAN_CHAINS_TILE-1:0] scan_out;

  logic mesh_n_in_credit;
  logic mesh_n_out_valid;
  logic [FLIT_W-1:0] mesh_n_out_data;
  logic mesh_e_in_credit;
  logic mesh_e_out_valid;
  logic [FLIT_W-1:0] mesh_e_out_data;
  logic mesh_s_in_credit;
  logic mesh_s_out_valid;
  logic [FLIT_W-1:0] mesh_s_out_data;
  logic mesh_w_in_credit;
  logic mesh_w_out_valid;
  logic [FLIT_W-1:0] mesh_w_out_data;

  logic fab_in_valid = 1'b0;
  logic [FAB_W-1:0] fab_in_data = '0;
  logic fab_in_ready;
  logic fab_out_valid;
  logic [FAB_W-1:0] fab_out_data;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;

  // the mesh neighbours send nothing and get nothing, so no credit comes back
  pec_tile dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tile_x(2'd0),
    .tile_y(2'd0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .mesh_n_in_valid(1'b0),
    .mesh_n_in_data('0),
    .mesh_n_in_credit(mesh_n_in_credit),
    .mesh_n_out_valid(mesh_n_out_valid),
    .mesh_n_out_data(mesh_n_out_data),
    .mesh_n_out_credit(1'b0),
    .mesh_e_in_valid(1'b0),
    .mesh_e_in_data('0),
    .mesh_e_in_credit(mesh_e_in_credit),
    .mesh_e_out_valid(mesh_e_out_valid),
    .mesh_e_out_data(mesh_e_out_data),
    .mesh_e_out_credit(1'b0),
    .mesh_s_in_valid(1'b0),
    .mesh_s_in_data('0),
    .mesh_s_in_credit(mesh_s_in_credit),
    .mesh_s_out_valid(mesh_s_out_valid),
    .mesh_s_out_data(mesh_s_out_data),
    .mesh_s_out_credit(1'b0),
    .mesh_w_in_valid(1'b0),
    .mesh_w_in_data('0),
    .mesh_w_in_credit(mesh_w_in_credit),
    .mesh_w_out_valid(mesh_w_out_valid),
    .mesh_w_out_data(mesh_w_out_data),
    .mesh_w_out_credit(1'b0),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_ready(fab_in_ready),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_ready(1'b1),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq)
  );

  // reporting
  int errors = 0;
  int cases = 0;
  int status_reads = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR at core edge %0d: %s", core_edge, text);
  endtask

  always @(posedge core_clk) begin
    if (core_edge > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: still running after %0d core cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL: %0d errors", errors + 1);
      $finish;
    end
  end

  // Inputs change just after an edge. Registered outputs read there hold the values that the next edge samples.
  task automatic next_core();
    @(posedge core_clk);
    #(SKEW_NS);
  endtask

  task automatic next_cfg();
    @(posedge cfg_clk);
    #(SKEW_NS);
  endtask

  task automatic after_edge(input int edge_number);
    if (core_edge >= edge_number) fail($sformatf("edge %0d was already past when the bench came to it", edge_number));
    while (core_edge < edge_number) next_core();
  endtask

  // core_rst_n falls just after edge drop_edge and rises just after edge rise_edge
  int drop_edge = -1;
  int rise_edge = -1;

  always @(posedge core_clk) begin
    #(SKEW_NS);
    if (core_edge == drop_edge) core_rst_n = 1'b0;
    if (core_edge == rise_edge) core_rst_n = 1'b1;
  end

  // quiet ports inside a core_clk reset window
  int window_first = -1;
  int window_last = -2;
  bit ports_armed = 1'b0;
  logic [FAB_W-1:0] out_words [$];

  // read at the falling edge, for the rising edge that follows
  always @(negedge core_clk) begin
    if (ports_armed) begin
      if (core_edge + 1 >= window_first && core_edge + 1 <= window_last) begin
        if (fab_in_ready) fail("fab_in_ready is high inside the core_clk reset window");
        if (fab_out_valid) fail("fab_out_valid is high inside the core_clk reset window");
        if (mesh_n_in_credit || mesh_e_in_credit || mesh_s_in_credit || mesh_w_in_credit) begin
          fail("a mesh_*_in_credit is high inside the core_clk reset window");
        end
        if (mesh_n_out_valid || mesh_e_out_valid || mesh_s_out_valid || mesh_w_out_valid) begin
          fail("a mesh_*_out_valid is high inside the core_clk reset window");
        end
      end
      if (core_edge + 1 == window_last + 1 && !fab_in_ready) fail("fab_in_ready is low at t1 + 6");
      if (fab_out_valid) out_words.push_back(fab_out_data);
    end
  end

  // AXI4-Lite master, one access at a time
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int handshake);
    bit ready_seen;
    int waited;
    handshake = -1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;

    waited = 0;
    do begin
      if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
      ready_seen = axi_awready && axi_wready;
      next_cfg();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to 0x%03h was not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end while (!ready_seen);
    handshake = core_edge;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;

    waited = 0;
    while (!axi_bvalid) begin
      next_cfg();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for 0x%03h", address));
        return;
      end
    end
    if (axi_bresp !== 2'b00) fail($sformatf("write response %0d for 0x%03h, expected OKAY", axi_bresp, address));
    next_cfg();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int handshake);
    bit ready_seen;
    int waited;
    data = '0;
    handshake = -1;
    axi_araddr = address;
    axi_arvalid = 1'b1;

    waited = 0;
    do begin
      ready_seen = axi_arready;
      next_cfg();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of 0x%03h was not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end while (!ready_seen);
    handshake = core_edge;
    axi_arvalid = 1'b0;

    waited = 0;
    while (!axi_rvalid) begin
      next_cfg();
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read data for 0x%03h", address));
        return;
      end
    end
    data = axi_rdata;
    if (axi_rresp !== 2'b00) fail($sformatf("read response %0d for 0x%03h, expected OKAY", axi_rresp, address));
    if (address == REG_STATUS) status_reads = status_reads + 1;
    next_cfg();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int handshake;
    axi_write(address, data, handshake);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int handshake;
    axi_read(address, value, handshake);
    if (value !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // fabric
  task automatic fabric_command(input logic [FAB_W-1:0] word);
    bit ready_seen;
    int waited;
    fab_in_data = word;
    fab_in_valid = 1'b1;
    waited = 0;
    do begin
      ready_seen = fab_in_ready;
      next_core();
      waited = waited + 1;
      if (waited > FABRIC_TIMEOUT) begin
        fail("fab_in took no command");
        break;
      end
    end while (!ready_seen);
    fab_in_valid = 1'b0;
  endtask

  task automatic read_bank0();
    int waited;
    out_words.delete();
    fabric_command(READ_BANK0);

    waited = 0;
    while (out_words.size() == 0 && waited < FABRIC_TIMEOUT) begin
      next_core();
      waited = waited + 1;
    end
    repeat (16) next_core();

    if (out_words.size() != 1) begin
      fail($sformatf("staging read of bank 0 returned %0d words, expected 1", out_words.size()));
    end
    // the high half is word 1, which this layer leaves unwritten
    if (out_words.size() != 0 && out_words[0][63:0] !== EMPTY_GROUP) begin
      fail($sformatf("staging bank 0 word 0 is 0x%016h, expected 0x%016h", out_words[0][63:0], EMPTY_GROUP));
    end
    out_words.delete();
  endtask

  // results of a layer of empty lists, then the bank freed and DONE cleared
  task automatic check_results();
    logic [31:0] status;
    int handshake;
    int reads;

    reads = 0;
    do begin
      axi_read(REG_STATUS, status, handshake);
      reads = reads + 1;
      if (!status[1]) fail("STATUS.DONE fell without a clear");
    end while (status[0] && reads < 16);
    if (status[0]) fail("STATUS.BUSY stays high after DONE");
    if (status[4:3] !== 2'b01) fail($sformatf("OS_FULL1/0 read %02b after the layer, expected 01", status[4:3]));
    if (irq !== 1'b1) fail("irq is low with DONE and IRQ_EN.DONE set");

    expect_register(REG_OS_COUNT0, 32'd1, "OS_COUNT0");
    expect_register(REG_OS_COUNT1, 32'd0, "OS_COUNT1");
    read_bank0();

    axi_read(REG_STATUS, status, handshake);
    if (status[3]) fail("STATUS.OS_FULL0 stays set after the release");

    write_register(REG_STATUS, 32'h2);
    axi_read(REG_STATUS, status, handshake);
    if (status[1:0] !== 2'b00) fail($sformatf("STATUS reads 0x%08h after DONE was cleared", status));
    if (irq !== 1'b0) fail("irq stays high after DONE was cleared");
  endtask

  // One START, alone (hold 0) or with core_rst_n sampled low from edge t0 to t1 - 1, where t1 = t0 + hold and the
  // START handshake falls at t0 + offset. The layer must run unless the handshake is before t0.
  task automatic start_case(input int hold, input int offset);
    logic [31:0] status;
    int handshake;
    int read_edge;
    int t0;
    int t1;
    int layer_start;
    int done_edge;
    int idle_reads;
    int idle_edge;
    bit done_seen;
    bit expect_layer;
    string name;

    cases = cases + 1;
    expect_layer = offset >= 0;
    if (hold == 0) name = "START without reset";
    else if (offset < 0) name = $sformatf("START at t0 - %0d, t1 = t0 + %0d", -offset, hold);
    else name = $sformatf("START at t0 + %0d, t1 = t0 + %0d", offset, hold);

    axi_read(REG_STATUS, status, handshake);
    if (status[4:0] !== 5'b00000) fail($sformatf("%s: STATUS reads 0x%08h before START", name, status));
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before START", name));

    // reset edges on cfg_clk edges, so t0 and every handshake are odd
    t0 = core_edge + 12;
    if (t0 % 2 == 0) t0 = t0 + 1;
    t1 = hold == 0 ? t0 : t0 + hold;
    if (hold != 0) begin
      window_first = t0 + 1;
      window_last = t1 + 5;
    end

    // the layer starts four core_clk edges after the later of handshake and t1
    layer_start = (t0 + offset > t1 ? t0 + offset : t1) + 4;
    done_seen = 1'b0;
    done_edge = -1;
    idle_reads = 0;
    idle_edge = -1;

    if (hold != 0) begin
      drop_edge = t0 - 1;
      rise_edge = t1 - 1;
    end

    after_edge(t0 + offset - 4);
    axi_write(REG_CTRL, 32'h1, handshake);
    if (handshake != t0 + offset) begin
      fail($sformatf("%s: handshake at edge %0d, planned for %0d", name, handshake, t0 + offset));
    end

    // BUSY from the START to the layer's end, or no layer at all
    do begin
      axi_read(REG_STATUS, status, read_edge);
      if (expect_layer) begin
        if (status[1]) begin
          done_seen = 1'b1;
          done_edge = read_edge;
        end else if (!status[0]) begin
          if (idle_reads == 0) idle_edge = read_edge;
          idle_reads = idle_reads + 1;
        end
      end else if (status[1:0] !== 2'b00) begin
        fail($sformatf("%s: STATUS reads 0x%08h at edge t0 + %0d for a layer that was lost", name, status,
                       read_edge - t0));
      end
    end while (!done_seen && core_edge < layer_start + LAYER_CYCLES);
    if (idle_reads != 0) begin
      fail($sformatf("%s: %0d STATUS reads with BUSY 0 and DONE 0 after the START, the first at edge t0 + %0d", name,
                     idle_reads, idle_edge - t0));
    end

    if (!expect_layer) begin
      if (irq !== 1'b0) fail($sformatf("%s: irq is high for a layer that was lost", name));
      $display("%s: no layer, as expected", name);
    end else if (!done_seen) begin
      fail($sformatf("%s: no DONE within %0d cycles of edge t0 + %0d", name, LAYER_CYCLES, layer_start - t0));
    end else begin
      if (hold == 0) $display("%s: DONE read %0d cycles after the handshake", name, done_edge - handshake);
      else $display("%s: handshake at t0 + %0d, DONE read at t0 + %0d", name, handshake - t0, done_edge - t0);
      if (hold == 0) begin
        if (irq !== 1'b0) fail("irq is high with IRQ_EN.DONE clear");
        write_register(REG_IRQ_EN, 32'h1);
        if (irq !== 1'b1) fail("irq stays low once IRQ_EN.DONE is set with DONE set");
      end
      check_results();
    end
  endtask

  // cases
  initial begin
    // power-up: both resets low for 8 cfg_clk cycles, released together on a cfg_clk edge
    repeat (8) next_cfg();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) next_core();
    ports_armed = 1'b1;
    $display("period %0.3f ns, %0d PEs per cluster", period_ns, PES_PER_CLUSTER);

    // reset values
    expect_register(REG_ID, {24'h504543, 8'(PES_PER_CLUSTER)}, "ID");
    expect_register(REG_STATUS, 32'h0, "STATUS");
    expect_register(REG_IRQ_EN, 32'h0, "IRQ_EN");
    expect_register(REG_LAYER, 32'h0, "LAYER");
    expect_register(REG_ACT, 32'h0, "ACT");
    expect_register(REG_QUANT, 32'h0, "QUANT");
    expect_register(REG_PERF, 32'h0, "PERF");
    for (int p = 0; p < PES_PER_CLUSTER; p++) begin
      expect_register(REG_WLIST + 12'(4 * p), 32'h0, $sformatf("WLIST_%0d", p));
    end
    expect_register(REG_OS_COUNT0, 32'h0, "OS_COUNT0");
    expect_register(REG_OS_COUNT1, 32'h0, "OS_COUNT1");

    // reference layer, then IRQ_EN.DONE stays set
    start_case(0, 0);

    // START held through a core_clk reset
    start_case(8, 0);
    start_case(8, 2);
    start_case(8, 6);
    start_case(8, 8);
    start_case(30, 0);
    start_case(30, 2);
    start_case(30, 28);
    start_case(30, 30);

    // a START two edges before t0 is lost with its layer
    start_case(8, -2);
    start_case(8, 0);

    repeat (16) next_core();
    $display("%0d cases, %0d STATUS reads, %0d core cycles", cases, status_reads, core_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
