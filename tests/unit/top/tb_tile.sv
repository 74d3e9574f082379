module tb_tile;

  import pec_pkg::*;
  import top_ref_pkg::*;

  localparam int P = PES_PER_CLUSTER;

  logic                        core_clk;
  logic                        cfg_clk;
  logic                        core_rst_n = 1'b0;
  logic                        cfg_rst_n = 1'b0;
  logic [SCAN_CHAINS_TILE-1:0] scan_out;
  logic [FLIT_W-1:0]           mesh_out_data [4];
  logic [3:0]                  mesh_in_credit;
  logic [3:0]                  mesh_out_valid;
  logic                        fab_in_ready;
  logic                        fab_out_valid;
  logic [FAB_W-1:0]            fab_out_data;

  logic                        awvalid = 1'b0;
  logic                        awready;
  logic [11:0]                 awaddr = '0;
  logic                        wvalid = 1'b0;
  logic                        wready;
  logic [31:0]                 wdata = '0;
  logic [3:0]                  wstrb = '0;
  logic                        bvalid;
  logic                        bready = 1'b1;
  logic [1:0]                  bresp;
  logic                        arvalid = 1'b0;
  logic                        arready;
  logic [11:0]                 araddr = '0;
  logic                        rvalid;
  logic                        rready = 1'b1;
  logic [31:0]                 rdata;
  logic [1:0]                  rresp;
  logic                        irq;

  pec_tile dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tile_x(2'd1),
    .tile_y(2'd2),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .mesh_n_in_valid(1'b0),
    .mesh_n_in_data('0),
    .mesh_n_in_credit(mesh_in_credit[0]),
    .mesh_n_out_valid(mesh_out_valid[0]),
    .mesh_n_out_data(mesh_out_data[0]),
    .mesh_n_out_credit(1'b0),
    .mesh_e_in_valid(1'b0),
    .mesh_e_in_data('0),
    .mesh_e_in_credit(mesh_in_credit[1]),
    .mesh_e_out_valid(mesh_out_valid[1]),
    .mesh_e_out_data(mesh_out_data[1]),
    .mesh_e_out_credit(1'b0),
    .mesh_s_in_valid(1'b0),
    .mesh_s_in_data('0),
    .mesh_s_in_credit(mesh_in_credit[2]),
    .mesh_s_out_valid(mesh_out_valid[2]),
    .mesh_s_out_data(mesh_out_data[2]),
    .mesh_s_out_credit(1'b0),
    .mesh_w_in_valid(1'b0),
    .mesh_w_in_data('0),
    .mesh_w_in_credit(mesh_in_credit[3]),
    .mesh_w_out_valid(mesh_out_valid[3]),
    .mesh_w_out_data(mesh_out_data[3]),
    .mesh_w_out_credit(1'b0),
    .fab_in_valid(1'b0),
    .fab_in_data('0),
    .fab_in_ready(fab_in_ready),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_ready(1'b0),
    .axi_awvalid(awvalid),
    .axi_awready(awready),
    .axi_awaddr(awaddr),
    .axi_wvalid(wvalid),
    .axi_wready(wready),
    .axi_wdata(wdata),
    .axi_wstrb(wstrb),
    .axi_bvalid(bvalid),
    .axi_bready(bready),
    .axi_bresp(bresp),
    .axi_arvalid(arvalid),
    .axi_arready(arready),
    .axi_araddr(araddr),
    .axi_rvalid(rvalid),
    .axi_rready(rready),
    .axi_rdata(rdata),
    .axi_rresp(rresp),
    .irq(irq)
  );

  // cfg_clk rises with every second core_clk edge
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.5 core_clk = 1'b1;
      #0.5 core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #0.5 cfg_clk = 1'b1;
      #1.0 cfg_clk = 1'b0;
      #0.5;
    end
  end

  int errors = 0;

  // ports quiet from the edge after a reset pin is sampled low until the
  // logic behind leaves reset: core t0+1 to t1+5, cfg t0+1 to t1+2
  longint core_edge = 0;
  longint core_low_from = -100;
  longint core_high_from = -100;
  bit     core_pin_q = 1'b1;
  longint cfg_edge = 0;
  longint cfg_low_from = -100;
  longint cfg_high_from = -100;
  bit     cfg_pin_q = 1'b1;
  int     quiet_checks = 0;

  always @(posedge core_clk) begin
    bit quiet;
    bit outputs;
    core_edge++;
    if (!core_rst_n && core_pin_q) begin
      core_low_from = core_edge;
      core_high_from = longint'(1) << 40;
    end
    if (core_rst_n && !core_pin_q) begin
      core_high_from = core_edge;
    end
    core_pin_q = core_rst_n;

    outputs = (|mesh_in_credit) | (|mesh_out_valid) | fab_in_ready | fab_out_valid;
    quiet = (core_edge >= core_low_from + 1) && (core_edge <= core_high_from + 5);
    if (quiet && outputs) begin
      $display("ERROR core port active at edge %0d (reset %0d to %0d)", core_edge, core_low_from, core_high_from);
      errors++;
    end
    if (core_edge == core_high_from + 6) begin
      quiet_checks++;
      if (!((&mesh_in_credit) & (&mesh_out_valid) & fab_in_ready & fab_out_valid)) begin
        $display("ERROR core port not open at edge %0d", core_edge);
        errors++;
      end
    end
  end

  always @(posedge cfg_clk) begin
    bit quiet;
    cfg_edge++;
    if (!cfg_rst_n && cfg_pin_q) begin
      cfg_low_from = cfg_edge;
      cfg_high_from = longint'(1) << 40;
    end
    if (cfg_rst_n && !cfg_pin_q) begin
      cfg_high_from = cfg_edge;
    end
    cfg_pin_q = cfg_rst_n;

    quiet = (cfg_edge >= cfg_low_from + 1) && (cfg_edge <= cfg_high_from + 2);
    if (quiet && (awready | wready | bvalid | arready | rvalid | irq)) begin
      $display("ERROR cfg port active at edge %0d", cfg_edge);
      errors++;
    end
    if (bresp !== 2'b00 || rresp !== 2'b00) begin
      $display("ERROR response not OKAY");
      errors++;
    end
  end

  // products per aligned 1024-cycle window from the edge that starts a layer
  longint perf_sample = 0;
  longint perf_count = 0;
  longint perf_peak = 0;

  always @(posedge core_clk) begin
    if (dut.layer_start) begin
      perf_sample = 0;
      perf_count = 0;
      perf_peak = 0;
    end else begin
      perf_sample++;
      if (perf_sample % 1024 == 0) begin
        perf_count = 0;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        perf_count += longint'(dut.mac_count[4*c +: 4]);
      end
      if (perf_count > perf_peak) begin
        perf_peak = perf_count;
      end
    end
  end

  // AXI master on the falling edge of cfg_clk
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    do @(negedge cfg_clk); while (!awready);
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) @(negedge cfg_clk);
    @(negedge cfg_clk);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    arvalid = 1'b1;
    araddr = addr;
    do @(negedge cfg_clk); while (!arready);
    @(negedge cfg_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge cfg_clk);
    data = rdata;
    @(negedge cfg_clk);
  endtask

  // expected staging words of one layer
  int passes_since_reset = 0;
  logic [63:0] expected[$];
  int clipped = 0;

  task automatic plan_layer(input int log2s, input int passes, input int groups, input int scale,
                            input int shift, input int zero);
    int slots;
    int values[$];
    slots = 1 << log2s;
    for (int g = 0; g < groups; g++) begin
      values.delete();
      for (int o = 0; o < slots; o++) begin
        for (int p = 0; p < P; p++) begin
          longint sum;
          bit clip;
          sum = 0;
          for (int c = 0; c < CLUSTERS; c++) begin
            for (int i = 0; i < passes; i++) begin
              sum += contribution(c, p, o, passes_since_reset + g * passes + i);
            end
          end
          values.push_back(requant(sum, scale, shift, zero, clip));
          clipped += int'(clip);
        end
      end
      encode_group(values, expected);
    end
    passes_since_reset += groups * passes;
  endtask

  task automatic configure(input int log2s, input int passes, input int groups, input int scale,
                           input int shift, input int zero);
    axi_write(12'h010, {16'(groups), 8'(passes), 5'd0, 3'(log2s)});
    axi_write(12'h014, {8'd0, 8'd6, 6'd0, 10'd1000});
    axi_write(12'h018, {8'(zero), 3'd0, 5'(shift), 16'(scale)});
    for (int p = 0; p < P; p++) begin
      axi_write(12'h020 + 12'(4 * p), {7'd0, 1'(p), 7'd0, 9'(10 + p), 8'(200 + p)});
    end
  endtask

  task automatic run_layer(input string name, input int log2s, input int passes, input int groups,
                           input int scale, input int shift, input int zero);
    logic [31:0] status;
    int polls;
    configure(log2s, passes, groups, scale, shift, zero);
    plan_layer(log2s, passes, groups, scale, shift, zero);
    fork
      axi_write(12'h004, 32'h1);
      begin
        // taken one cfg_clk edge after the write
        @(negedge cfg_clk);
        axi_read(12'h008, status);
      end
    join
    if (!status[0]) begin
      $display("ERROR %s: not busy after START", name);
      errors++;
    end
    polls = 0;
    do begin
      axi_read(12'h008, status);
      polls++;
    end while (status[0] && polls < 20000);
    if (!status[1]) begin
      $display("ERROR %s: DONE not set with BUSY low, STATUS %h", name, status);
      errors++;
    end
    check_words(name);
  endtask

  task automatic check_words(input string name);
    if (dut.u_router.received.size() != expected.size()) begin
      $display("ERROR %s: %0d words, expected %0d", name, dut.u_router.received.size(), expected.size());
      errors++;
    end
    foreach (expected[i]) begin
      if (i < dut.u_router.received.size() && dut.u_router.received[i] !== expected[i]) begin
        $display("ERROR %s: word %0d %h, expected %h", name, i, dut.u_router.received[i], expected[i]);
        errors++;
      end
    end
    dut.u_router.received.delete();
    expected.delete();
  endtask

  // START and a reset of the core_clk domain alone. core_clk rising edges
  // are numbered from the first one, at 0.5 ns, and cfg_clk rises with the
  // even ones.
  localparam longint START_BOUND = 1000;

  function automatic longint edge_now();
    return longint'($floor($realtime - 0.5));
  endfunction

  // to the falling edge of core_clk before core edge e
  task automatic to_core_edge(input longint e);
    @(negedge core_clk);
    while (edge_now() < e - 1) @(negedge core_clk);
    if (edge_now() != e - 1) begin
      $display("ERROR bench late for core edge %0d", e);
      errors++;
    end
  endtask

  // to the falling edge of cfg_clk before cfg edge e
  task automatic to_cfg_edge(input longint e);
    @(negedge cfg_clk);
    while (edge_now() < e - 1) @(negedge cfg_clk);
    if (edge_now() != e - 1) begin
      $display("ERROR bench late for cfg edge %0d", e);
      errors++;
    end
  endtask

  task automatic axi_write_resp(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    do @(negedge cfg_clk); while (!awready);
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) @(negedge cfg_clk);
    resp = bresp;
    @(negedge cfg_clk);
  endtask

  // edges at which a CTRL write and a read were handshaken, and at which
  // core_rst_n was sampled low and high again
  longint ctrl_handshake_edge = -1;
  longint read_handshake_edge = -1;
  longint core_pin_low_edge = -1;
  longint core_pin_high_edge = -1;
  bit     core_pin_was = 1'b1;

  always @(posedge cfg_clk) begin
    if (awvalid && awready && wvalid && wready && awaddr[11:2] == 10'h001) begin
      ctrl_handshake_edge = edge_now();
    end
    if (arvalid && arready) begin
      read_handshake_edge = edge_now();
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && core_pin_was) begin
      core_pin_low_edge = edge_now();
    end
    if (core_rst_n && !core_pin_was) begin
      core_pin_high_edge = edge_now();
    end
    core_pin_was = core_rst_n;
  end

  // core_rst_n sampled low at t0, a cfg edge, and high again from
  // t1 = t0 + reset_cycles; the write of 1 to CTRL handshaken at
  // h = t0 + offset. A START at t0 or later is held and runs once the
  // core_clk domain has left reset: every STATUS read after it reads BUSY 1
  // until DONE is set, and irq is high once DONE is. A START at t0 - 2 or
  // earlier starts a layer that the reset loses: DONE stays clear, no output
  // word is written, irq stays low, and BUSY reads 0 from the read
  // handshaken at t0 + 2 on. STATUS is read from the cfg edge after the
  // write's handshake, and then back to back until DONE is set or until
  // t1 + START_BOUND.
  int start_cases = 0;

  task automatic start_in_core_reset(input longint offset, input int reset_cycles);
    string       name;
    bit          held;
    longint      t0;
    longint      t1;
    longint      h;
    logic [1:0]  resp;
    logic [31:0] status;
    bit          ran;
    bit          timed_out;
    int          busy_low_reads;
    longint      done_edge;

    name = $sformatf("START at t0 %s %0d, reset of %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                     reset_cycles);
    held = offset >= 0;
    start_cases++;
    axi_write(12'h008, 32'h2);
    dut.u_router.received.delete();
    expected.delete();
    ran = 1'b0;
    timed_out = 1'b0;
    busy_low_reads = 0;
    done_edge = -1;
    resp = 2'bxx;

    t0 = edge_now() + 24;
    t0 += t0 % 2;
    t1 = t0 + reset_cycles;
    h = t0 + offset;
    fork
      begin
        to_core_edge(t0);
        core_rst_n = 1'b0;
        to_core_edge(t1);
        core_rst_n = 1'b1;
      end
      begin
        to_cfg_edge(h - 2);
        fork
          axi_write_resp(12'h004, 32'h1, resp);
          begin
            // handshaken one cfg edge after the write
            @(negedge cfg_clk);
            axi_read(12'h008, status);
          end
        join
        while (!ran && !timed_out) begin
          if (read_handshake_edge <= h) begin
            $display("ERROR %s: STATUS read at %0d, not after the START", name, read_handshake_edge);
            errors++;
          end
          if (status[1]) begin
            ran = 1'b1;
            done_edge = read_handshake_edge;
            if (!irq) begin
              $display("ERROR %s: DONE set without irq", name);
              errors++;
            end
          end else begin
            if (held && !status[0]) begin
              busy_low_reads++;
            end
            if (!held && status[0] && read_handshake_edge >= t0 + 2) begin
              $display("ERROR %s: BUSY read 1 at %0d, after the reset", name, read_handshake_edge);
              errors++;
            end
            if (!held && irq) begin
              $display("ERROR %s: irq raised", name);
              errors++;
            end
            if (edge_now() > t1 + START_BOUND) begin
              timed_out = 1'b1;
            end else begin
              axi_read(12'h008, status);
            end
          end
        end
      end
    join

    if (resp !== 2'b00) begin
      $display("ERROR %s: write response %b, expected OKAY", name, resp);
      errors++;
    end
    if (ctrl_handshake_edge != h || core_pin_low_edge != t0 || core_pin_high_edge != t1) begin
      $display("ERROR %s: handshake at %0d, reset %0d to %0d, planned %0d, %0d to %0d", name, ctrl_handshake_edge,
               core_pin_low_edge, core_pin_high_edge, h, t0, t1);
      errors++;
    end

    if (held) begin
      if (!ran) begin
        $display("ERROR %s: START lost, DONE not set by edge t1 + %0d", name, START_BOUND);
        errors++;
      end
      if (busy_low_reads != 0) begin
        $display("ERROR %s: %0d reads of BUSY 0 and DONE 0 after the START", name, busy_low_reads);
        errors++;
      end
      if (ran) begin
        do axi_read(12'h008, status); while (status[0]);
        passes_since_reset = 0;
        plan_layer(1, 2, 1, 3, 2, 1);
        check_words(name);
      end
    end else begin
      if (ran) begin
        $display("ERROR %s: DONE set, read at %0d, for a layer started before the reset", name, done_edge);
        errors++;
      end
      if (dut.u_router.received.size() != 0) begin
        $display("ERROR %s: %0d words written for a layer started before the reset", name,
                 dut.u_router.received.size());
        errors++;
      end
    end
    axi_write(12'h008, 32'h2);
    if (irq) begin
      $display("ERROR %s: irq not cleared", name);
      errors++;
    end
    dut.u_router.received.delete();
    expected.delete();
  endtask

  logic [31:0] data;
  int          reset_lengths[$] = '{8, 30};
  int          count;

  initial begin
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // no control signal of the top is unknown once its resets have acted
    repeat (4) @(negedge core_clk);
    if ($isunknown({awready, wready, bvalid, arready, rvalid, irq, dut.gbf_valid, dut.pass_valid,
                    dut.drain_ready, dut.os_wr_valid, dut.os_bank_done, dut.busy, dut.done_pulse,
                    dut.slot_done, dut.sum_valid, dut.lane_valid, dut.start_req}) ||
        $isunknown({dut.pass_desc, dut.gbf_addr, dut.gbf_len, dut.gbf_cluster, dut.os_wr_bank,
                    dut.os_wr_addr, dut.perf_peak, dut.os_count_load, dut.os_full, rdata})) begin
      $display("ERROR unknown control after reset");
      errors++;
    end

    // first access right after the reset ends
    axi_read(12'h000, data);
    if (data !== {24'h504543, 8'(P)}) begin
      $display("ERROR ID %h", data);
      errors++;
    end
    repeat (10) @(negedge core_clk);

    axi_write(12'h00c, 32'h1);
    run_layer("layer 1", 2, 3, 3, 5, 8, 3);
    if (!irq) begin
      $display("ERROR irq not raised");
      errors++;
    end
    axi_write(12'h008, 32'h2);
    if (irq) begin
      $display("ERROR irq not cleared");
      errors++;
    end
    axi_read(12'h01c, data);
    if (data == 0 || data != 32'(perf_peak)) begin
      $display("ERROR PERF.PEAK %0d, expected %0d", data, perf_peak);
      errors++;
    end
    axi_read(12'h040, data);
    if (data != 32'(dut.u_router.bank_words[0])) begin
      $display("ERROR OS_COUNT0 %0d, expected %0d", data, dut.u_router.bank_words[0]);
      errors++;
    end

    // a cfg_clk reset under a running layer leaves it running
    configure(4, 1, 5, 3, 6, -2);
    plan_layer(4, 1, 5, 3, 6, -2);
    axi_write(12'h004, 32'h1);
    repeat (20) @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    axi_read(12'h008, data);
    if (data[0] !== 1'b1) begin
      $display("ERROR layer stopped by the cfg_clk reset");
      errors++;
    end
    axi_read(12'h010, data);
    if (data !== 32'h0) begin
      $display("ERROR LAYER not reset");
      errors++;
    end
    do axi_read(12'h008, data); while (data[0]);
    check_words("cfg reset");
    axi_write(12'h008, 32'h2);

    // dense clipping with S = 32 and slow staging reads
    dut.u_router.release_delay = 300;
    run_layer("layer 3", 5, 2, 3, 65535, 0, 0);
    axi_write(12'h008, 32'h2);

    // a layer over several PERF windows
    run_layer("long layer", 1, 2, 120, 9, 7, 1);
    axi_write(12'h008, 32'h2);
    axi_read(12'h01c, data);
    if (data != 32'(perf_peak) || perf_sample < 2048) begin
      $display("ERROR PERF.PEAK %0d, expected %0d over %0d cycles", data, perf_peak, perf_sample);
      errors++;
    end
    dut.u_router.release_delay = 30;

    // a core_clk reset under a running layer drops it
    configure(3, 2, 4, 1, 4, 0);
    axi_write(12'h004, 32'h1);
    repeat (60) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (12) @(negedge core_clk);
    axi_read(12'h008, data);
    if (data[1:0] !== 2'b00) begin
      $display("ERROR STATUS after core reset %h", data);
      errors++;
    end
    dut.u_router.received.delete();
    expected.delete();
    passes_since_reset = 0;

    run_layer("after core reset", 3, 2, 4, 7, 9, -5);

    // a START written around a reset of the core_clk domain alone, at every
    // cfg edge from t0 - 4 to t1 + 8, for resets of 8 and of 30 cycles
    axi_write(12'h008, 32'h2);
    axi_write(12'h00c, 32'h1);
    configure(1, 2, 1, 3, 2, 1);
    foreach (reset_lengths[r]) begin
      for (longint offset = -4; offset <= reset_lengths[r] + 8; offset += 2) begin
        start_in_core_reset(offset, reset_lengths[r]);
      end
    end
    run_layer("after START sweep", 2, 2, 2, 5, 6, 0);

    count = 0;
    foreach (reset_lengths[r]) begin
      count += (reset_lengths[r] + 12) / 2 + 1;
    end
    if (start_cases != count) begin
      $display("ERROR %0d START cases run, expected %0d", start_cases, count);
      errors++;
    end
    if (quiet_checks < 2) begin
      $display("ERROR port release checked %0d times", quiet_checks);
      errors++;
    end
    if (clipped == 0) begin
      $display("ERROR no clipped output");
      errors++;
    end
    errors += dut.u_router.errors + dut.u_cluster0.errors + dut.u_cluster1.errors +
              dut.u_cluster2.errors + dut.u_cluster3.errors;

    if (errors == 0) begin
      $display("tb_tile: PASS (%0d outputs clipped)", clipped);
    end else begin
      $display("tb_tile: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("tb_tile: FAIL, watchdog");
    $finish;
  end

endmodule
