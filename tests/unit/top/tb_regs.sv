module tb_regs;

  import pec_pkg::*;

  localparam int P = PES_PER_CLUSTER;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             port_open = 1'b1;
  logic             awvalid = 1'b0;
  logic             awready;
  logic [11:0]      awaddr = '0;
  logic             wvalid = 1'b0;
  logic             wready;
  logic [31:0]      wdata = '0;
  logic [3:0]       wstrb = '0;
  logic             bvalid;
  logic             bready = 1'b1;
  logic             arvalid = 1'b0;
  logic             arready;
  logic [11:0]      araddr = '0;
  logic             rvalid;
  logic             rready = 1'b1;
  logic [31:0]      rdata;
  logic             irq;
  logic             busy = 1'b0;
  logic             done_set = 1'b0;
  logic [1:0]       os_full = '0;
  logic [1:0]       os_count_load = '0;
  logic [15:0]      os_count = '0;
  logic [15:0]      perf_peak = '0;
  logic             start_req;
  logic [2:0]       layer_log2s;
  logic [7:0]       layer_passes;
  logic [15:0]      layer_groups;
  logic [9:0]       act_base;
  logic [7:0]       act_words;
  logic [15:0]      quant_scale;
  logic [4:0]       quant_shift;
  logic [7:0]       quant_zero;
  logic [P*8-1:0]   wlist_base;
  logic [P*9-1:0]   wlist_len;
  logic [P-1:0]     wlist_sram;

  pec_regs dut (
    .cfg_clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .awvalid(awvalid),
    .awready(awready),
    .awaddr(awaddr[11:2]),
    .wvalid(wvalid),
    .wready(wready),
    .wdata(wdata),
    .wstrb(wstrb),
    .bvalid(bvalid),
    .bready(bready),
    .arvalid(arvalid),
    .arready(arready),
    .araddr(araddr[11:2]),
    .rvalid(rvalid),
    .rready(rready),
    .rdata(rdata),
    .irq(irq),
    .busy(busy),
    .done_set(done_set),
    .os_full(os_full),
    .os_count_load(os_count_load),
    .os_count(os_count),
    .perf_peak(perf_peak),
    .start_req(start_req),
    .layer_log2s(layer_log2s),
    .layer_passes(layer_passes),
    .layer_groups(layer_groups),
    .act_base(act_base),
    .act_words(act_words),
    .quant_scale(quant_scale),
    .quant_shift(quant_shift),
    .quant_zero(quant_zero),
    .wlist_base(wlist_base),
    .wlist_len(wlist_len),
    .wlist_sram(wlist_sram)
  );

  always #1 clk = ~clk;

  int errors = 0;
  int starts = 0;

  always @(posedge clk) begin
    if (start_req) begin
      starts++;
    end
    if (awready !== wready) begin
      $display("ERROR awready and wready differ");
      errors++;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    do @(negedge clk); while (!awready);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    arvalid = 1'b1;
    araddr = addr;
    do @(negedge clk); while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk);
    data = rdata;
    @(negedge clk);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected) begin
      $display("ERROR %s: read %h at %h, expected %h", what, data, addr, expected);
      errors++;
    end
  endtask

  // listed bits of the settings registers, from the register table
  function automatic logic [31:0] field(int high, int low);
    logic [31:0] bits;
    bits = '0;
    for (int b = low; b <= high; b++) begin
      bits[b] = 1'b1;
    end
    return bits;
  endfunction

  // IRQ_EN 0 DONE; LAYER 2:0 LOG2S, 15:8 PASSES, 31:16 GROUPS; ACT 9:0 BASE,
  // 23:16 WORDS; QUANT 15:0 SCALE, 20:16 SHIFT, 31:24 ZERO; WLIST_p 7:0 BASE,
  // 16:8 LEN, 24 SRAM
  localparam logic [31:0] IRQ_EN_LISTED = field(0, 0);
  localparam logic [31:0] LAYER_LISTED = field(2, 0) | field(15, 8) | field(31, 16);
  localparam logic [31:0] ACT_LISTED = field(9, 0) | field(23, 16);
  localparam logic [31:0] QUANT_LISTED = field(15, 0) | field(20, 16) | field(31, 24);
  localparam logic [31:0] WLIST_LISTED = field(7, 0) | field(16, 8) | field(24, 24);

  logic [31:0] data;
  logic [31:0] old_data;
  int          count;
  logic [11:0] settings_addr[$];
  string       settings_name[$];
  logic [31:0] settings_bits[$];

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // an access in the first cycle after reset
    expect_read(12'h000, {24'h504543, 8'(P)}, "ID");
    expect_read(12'h004, 32'h0, "CTRL");
    expect_read(12'h008, 32'h0, "STATUS");

    // read-write registers and their defined bits: all zeros, then all
    // ones, which read back as exactly the bits that the register table lists
    settings_addr = {12'h00c, 12'h010, 12'h014, 12'h018};
    settings_name = {"IRQ_EN", "LAYER", "ACT", "QUANT"};
    settings_bits = {IRQ_EN_LISTED, LAYER_LISTED, ACT_LISTED, QUANT_LISTED};
    for (int p = 0; p < P; p++) begin
      settings_addr.push_back(12'h020 + 12'(4 * p));
      settings_name.push_back($sformatf("WLIST_%0d", p));
      settings_bits.push_back(WLIST_LISTED);
    end
    foreach (settings_addr[i]) begin
      axi_write(settings_addr[i], 32'h0000_0000, 4'hf);
      expect_read(settings_addr[i], 32'h0000_0000, {settings_name[i], " all zeros"});
      axi_write(settings_addr[i], 32'hffff_ffff, 4'hf);
      expect_read(settings_addr[i], settings_bits[i], {settings_name[i], " all ones"});
    end
    if (wlist_base !== '1 || wlist_len !== '1 || wlist_sram !== '1) begin
      $display("ERROR WLIST fields %h %h %b after all ones", wlist_base, wlist_len, wlist_sram);
      errors++;
    end

    // byte strobes
    axi_write(12'h010, 32'h1234_5602, 4'b0101);
    expect_read(12'h010, 32'hff34_ff02, "LAYER bytes 0 and 2");
    axi_write(12'h010, 32'hab00_0000, 4'b1000);
    expect_read(12'h010, 32'hab34_ff02, "LAYER byte 3");
    axi_write(12'h018, 32'h0000_0000, 4'b0000);
    expect_read(12'h018, 32'hff1f_ffff, "QUANT no strobe");
    if (layer_log2s !== 3'd2 || layer_passes !== 8'hff || layer_groups !== 16'hab34) begin
      $display("ERROR LAYER fields %0d %0d %h", layer_log2s, layer_passes, layer_groups);
      errors++;
    end
    axi_write(12'h014, 32'h0080_0155, 4'hf);
    axi_write(12'h018, 32'h8113_1234, 4'hf);
    axi_write(12'h020, 32'h0100_8077, 4'hf);
    if (act_base !== 10'h155 || act_words !== 8'h80 || quant_scale !== 16'h1234 ||
        quant_shift !== 5'h13 || quant_zero !== 8'h81 || wlist_base[7:0] !== 8'h77 ||
        wlist_len[8:0] !== 9'h080 || wlist_sram[0] !== 1'b1) begin
      $display("ERROR settings fields");
      errors++;
    end

    // read-only and unlisted addresses
    axi_write(12'h01c, 32'hffff_ffff, 4'hf);
    axi_write(12'h040, 32'hffff_ffff, 4'hf);
    axi_write(12'h100, 32'hffff_ffff, 4'hf);
    axi_write(12'h000, 32'hffff_ffff, 4'hf);
    expect_read(12'h01c, 32'h0, "PERF");
    expect_read(12'h040, 32'h0, "OS_COUNT0");
    expect_read(12'h044, 32'h0, "OS_COUNT1");
    expect_read(12'h100, 32'h0, "unlisted");
    expect_read(12'h020 + 12'(4 * P), 32'h0, "beyond WLIST");
    expect_read(12'h410, 32'h0, "LAYER alias");
    expect_read(12'h000, {24'h504543, 8'(P)}, "ID after write");

    // write and read of one register in one cycle
    axi_read(12'h010, old_data);
    fork
      axi_write(12'h010, 32'h0102_0305, 4'hf);
      axi_read(12'h010, data);
    join
    if (data !== old_data) begin
      $display("ERROR same-cycle read %h, expected old %h", data, old_data);
      errors++;
    end
    expect_read(12'h010, 32'h0102_0305, "LAYER after same-cycle write");

    // status from core_clk
    busy = 1'b1;
    os_full = 2'b10;
    perf_peak = 16'hbeef;
    expect_read(12'h008, 32'h0000_0011, "STATUS busy, full1");
    expect_read(12'h01c, 32'h0000_beef, "PERF");
    os_count = 16'h8011;
    os_count_load = 2'b11;
    @(negedge clk);
    os_count_load = 2'b00;
    os_count = 16'h0;
    expect_read(12'h040, 32'h11, "OS_COUNT0");
    expect_read(12'h044, 32'h80, "OS_COUNT1");

    // START only while not busy, and only with its byte strobe
    count = starts;
    axi_write(12'h004, 32'h1, 4'hf);
    if (starts != count) begin
      $display("ERROR START taken while busy");
      errors++;
    end
    busy = 1'b0;
    axi_write(12'h004, 32'h1, 4'he);
    axi_write(12'h004, 32'h2, 4'hf);
    if (starts != count) begin
      $display("ERROR START without bit 0 or strobe");
      errors++;
    end
    axi_write(12'h004, 32'h1, 4'h1);
    if (starts != count + 1) begin
      $display("ERROR START pulses %0d", starts - count);
      errors++;
    end

    // DONE, interrupt and write-one-to-clear
    os_full = 2'b00;
    axi_write(12'h00c, 32'h0, 4'hf);
    @(negedge clk);
    done_set = 1'b1;
    @(negedge clk);
    done_set = 1'b0;
    expect_read(12'h008, 32'h2, "DONE");
    if (irq !== 1'b0) begin
      $display("ERROR irq while disabled");
      errors++;
    end
    axi_write(12'h00c, 32'h1, 4'hf);
    if (irq !== 1'b1) begin
      $display("ERROR irq not raised");
      errors++;
    end
    axi_write(12'h008, 32'h2, 4'he);
    expect_read(12'h008, 32'h2, "DONE kept without strobe");
    axi_write(12'h008, 32'hffff_fffd, 4'hf);
    expect_read(12'h008, 32'h2, "DONE kept by other bits");
    axi_write(12'h008, 32'h2, 4'h1);
    expect_read(12'h008, 32'h0, "DONE cleared");
    if (irq !== 1'b0) begin
      $display("ERROR irq after clear");
      errors++;
    end

    // a clear acts at the edge after its handshake: a set at that edge or
    // later leaves DONE set, and a set at the handshake is cleared
    for (int delay = 0; delay < 3; delay++) begin
      fork
        axi_write(12'h008, 32'h2, 4'h1);
        begin
          do @(negedge clk); while (!awready);
          repeat (delay) @(negedge clk);
          done_set = 1'b1;
          @(negedge clk);
          done_set = 1'b0;
        end
      join
      expect_read(12'h008, (delay == 0) ? 32'h0 : 32'h2, $sformatf("DONE set %0d cycles after the clear's handshake", delay));
      axi_write(12'h008, 32'h2, 4'h1);
      expect_read(12'h008, 32'h0, "DONE cleared after");
      done_set = 1'b1;
      @(negedge clk);
      done_set = 1'b0;
    end

    // a clear and a read of STATUS in one cycle read DONE still set
    fork
      axi_write(12'h008, 32'h2, 4'h1);
      axi_read(12'h008, data);
    join
    if (data !== 32'h2) begin
      $display("ERROR STATUS read with its clear %h", data);
      errors++;
    end
    expect_read(12'h008, 32'h0, "DONE after clear");

    // no transfer while the port is held quiet
    port_open = 1'b0;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 12'h004;
    wdata = 32'h1;
    wstrb = 4'hf;
    arvalid = 1'b1;
    araddr = 12'h000;
    count = starts;
    repeat (6) @(negedge clk);
    if (bvalid || rvalid || starts != count) begin
      $display("ERROR transfer while quiet");
      errors++;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;

    // reset returns every register to its reset value
    rst_n = 1'b0;
    port_open = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expect_read(12'h010, 32'h0, "LAYER after reset");
    expect_read(12'h008, 32'h0, "STATUS after reset");
    expect_read(12'h00c, 32'h0, "IRQ_EN after reset");
    expect_read(12'h040, 32'h0, "OS_COUNT0 after reset");
    expect_read(12'h020, 32'h0, "WLIST0 after reset");

    // slow response handshakes
    bready = 1'b0;
    fork
      axi_write(12'h014, 32'h0000_0001, 4'hf);
      begin
        repeat (5) @(negedge clk);
        bready = 1'b1;
      end
    join
    rready = 1'b0;
    fork
      expect_read(12'h014, 32'h1, "ACT with slow rready");
      begin
        repeat (5) @(negedge clk);
        rready = 1'b1;
      end
    join

    if (errors == 0) begin
      $display("tb_regs: PASS");
    end else begin
      $display("tb_regs: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("tb_regs: FAIL, watchdog");
    $finish;
  end

endmodule
