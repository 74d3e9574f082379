module tb_sequencer;

  import pec_pkg::*;

  localparam int P = PES_PER_CLUSTER;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   start_req = 1'b0;
  logic [2:0]             layer_log2s = '0;
  logic [7:0]             layer_passes = '0;
  logic [15:0]            layer_groups = '0;
  logic [9:0]             act_base = '0;
  logic [7:0]             act_words = '0;
  logic [15:0]            quant_scale = '0;
  logic [4:0]             quant_shift = '0;
  logic [7:0]             quant_zero = '0;
  logic [P*8-1:0]         wlist_base = '0;
  logic [P*9-1:0]         wlist_len = '0;
  logic [P-1:0]           wlist_sram = '0;
  logic                   busy;
  logic                   done_pulse;
  logic                   layer_start;
  logic                   layer_closed = 1'b0;
  logic [15:0]            shadow_groups;
  logic [15:0]            shadow_scale;
  logic [4:0]             shadow_shift;
  logic [7:0]             shadow_zero;
  logic                   gbf_valid;
  logic                   gbf_ready = 1'b0;
  logic [1:0]             gbf_cluster;
  logic [GB_ADDR_W-1:0]   gbf_addr;
  logic [7:0]             gbf_len;
  logic [6:0]             gbf_dst_addr;
  logic [CLUSTERS-1:0]    pass_valid;
  logic [CLUSTERS-1:0]    pass_ready = '0;
  logic [PASS_DESC_W-1:0] pass_desc;

  pec_sequencer dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .wlist_sram(wlist_sram),
    .busy(busy),
    .done_pulse(done_pulse),
    .layer_start(layer_start),
    .layer_closed(layer_closed),
    .shadow_groups(shadow_groups),
    .shadow_scale(shadow_scale),
    .shadow_shift(shadow_shift),
    .shadow_zero(shadow_zero),
    .gbf_valid(gbf_valid),
    .gbf_ready(gbf_ready),
    .gbf_cluster(gbf_cluster),
    .gbf_addr(gbf_addr),
    .gbf_len(gbf_len),
    .gbf_dst_addr(gbf_dst_addr),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_desc(pass_desc)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int parity = 0;
  int ready_chance = 2;

  logic [22:0] expected_fill[$];
  logic [PASS_DESC_W-1:0] expected_desc[CLUSTERS][$];
  int done_cycles = 0;
  bit busy_before = 1'b0;
  int desc_taken = 0;

  // expected requests and descriptors, from the settings at START
  task automatic plan_layer();
    int passes;
    int groups;
    int words;
    int log2s;
    int lens[P];
    int n;
    passes = (layer_passes == 0) ? 1 : int'(layer_passes);
    groups = (layer_groups == 0) ? 1 : int'(layer_groups);
    words = (act_words > 128) ? 128 : int'(act_words);
    log2s = (layer_log2s > 5) ? 5 : int'(layer_log2s);
    for (int p = 0; p < P; p++) begin
      lens[p] = (wlist_len[9*p +: 9] > 256) ? 256 : int'(wlist_len[9*p +: 9]);
    end
    n = 0;
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < passes; i++) begin
        logic [PASS_DESC_W-1:0] desc;
        for (int c = 0; c < CLUSTERS; c++) begin
          expected_fill.push_back({2'(c), 10'((int'(act_base) + (4 * n + c) * words) % 1024), 8'(words), 3'd0});
        end
        for (int p = 0; p < P; p++) begin
          desc[LANE_DESC_W*p +: LANE_DESC_W] = {wlist_sram[p], 8'((int'(wlist_base[8*p +: 8]) + i * lens[p]) % 256), 9'(lens[p])};
        end
        desc[PASS_DESC_W-1 -: 22] = {1'b1, i == passes - 1, i == 0, 3'(log2s), 1'(parity), 8'(words), 7'd0};
        parity ^= 1;
        for (int c = 0; c < CLUSTERS; c++) begin
          expected_desc[c].push_back(desc);
        end
        n++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (gbf_valid && gbf_ready) begin
        if (expected_fill.size() == 0) begin
          $display("ERROR fill request not expected");
          errors++;
        end else begin
          logic [22:0] fill;
          fill = expected_fill.pop_front();
          if ({gbf_cluster, gbf_addr, gbf_len, gbf_dst_addr[2:0]} !== fill || gbf_dst_addr !== 7'd0) begin
            $display("ERROR fill %h %h %h, expected %h", gbf_cluster, gbf_addr, gbf_len, fill);
            errors++;
          end
        end
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (pass_valid[c] && pass_ready[c]) begin
          desc_taken++;
          if (expected_desc[c].size() == 0) begin
            $display("ERROR descriptor to cluster %0d not expected", c);
            errors++;
          end else begin
            logic [PASS_DESC_W-1:0] desc;
            desc = expected_desc[c].pop_front();
            if (pass_desc !== desc) begin
              $display("ERROR cluster %0d descriptor %h, expected %h", c, pass_desc, desc);
              errors++;
            end
          end
        end
      end
      // BUSY may fall only after both cycles of the DONE pulse
      if (busy_before && !busy && (done_pulse || done_cycles != 2)) begin
        $display("ERROR busy fell before the done pulse ended");
        errors++;
      end
      busy_before = busy;
      if (done_pulse) begin
        done_cycles++;
      end
    end
  end

  // random readiness on the drive edge
  always @(negedge clk) begin
    gbf_ready = ($urandom_range(0, ready_chance) != 0);
    for (int c = 0; c < CLUSTERS; c++) begin
      pass_ready[c] = ($urandom_range(0, ready_chance) != 0);
    end
  end

  task automatic settings(input int log2s, input int passes, input int groups, input int base, input int words);
    layer_log2s = 3'(log2s);
    layer_passes = 8'(passes);
    layer_groups = 16'(groups);
    act_base = 10'(base);
    act_words = 8'(words);
    quant_scale = 16'($urandom);
    quant_shift = 5'($urandom);
    quant_zero = 8'($urandom);
    for (int p = 0; p < P; p++) begin
      wlist_base[8*p +: 8] = 8'($urandom);
      wlist_len[9*p +: 9] = 9'($urandom_range(0, 300));
      wlist_sram[p] = 1'($urandom);
    end
  endtask

  task automatic start();
    plan_layer();
    start_req = 1'b1;
    repeat (2) @(negedge clk);
    start_req = 1'b0;
  endtask

  task automatic finish_layer(input string name);
    int timeout;
    timeout = 0;
    while ((expected_fill.size() != 0 || expected_desc[0].size() != 0 || expected_desc[1].size() != 0 ||
            expected_desc[2].size() != 0 || expected_desc[3].size() != 0) && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 100000) begin
      $display("ERROR %s: requests left %0d", name, expected_fill.size());
      errors++;
    end
    repeat (4) @(negedge clk);
    if (!busy) begin
      $display("ERROR %s: not busy before the layer closed", name);
      errors++;
    end
    done_cycles = 0;
    layer_closed = 1'b1;
    @(negedge clk);
    layer_closed = 1'b0;
    repeat (4) @(negedge clk);
    if (busy || done_cycles != 2) begin
      $display("ERROR %s: busy %0d, done pulse %0d cycles", name, busy, done_cycles);
      errors++;
    end
  endtask

  logic [15:0] scale_at_start;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // plain layer
    settings(4, 3, 2, 1000, 100);
    start();
    finish_layer("plain");

    // settings that act as their limits, and an odd pass count
    settings(7, 0, 0, 5, 200);
    wlist_len[8:0] = 9'd300;
    start();
    finish_layer("limits");

    // settings change under a running layer, as after a cfg_clk reset
    settings(2, 5, 3, 17, 33);
    start();
    scale_at_start = quant_scale;
    repeat (3) @(negedge clk);
    settings(0, 0, 0, 0, 0);
    wlist_len = '0;
    wlist_base = '0;
    if (shadow_scale !== scale_at_start || shadow_groups !== 16'd3) begin
      $display("ERROR shadow copies moved");
      errors++;
    end

    // START while busy is ignored
    start_req = 1'b1;
    repeat (2) @(negedge clk);
    start_req = 1'b0;
    finish_layer("shadow");

    // clusters always ready: one descriptor every cycle
    ready_chance = 1000000;
    settings(1, 8, 2, 0, 1);
    start();
    count_back_to_back();
    finish_layer("back to back");
    ready_chance = 2;

    // a core_clk reset in mid-layer drops it
    settings(3, 4, 4, 9, 12);
    start();
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    if (busy) begin
      $display("ERROR busy after reset");
      errors++;
    end
    expected_fill.delete();
    for (int c = 0; c < CLUSTERS; c++) begin
      expected_desc[c].delete();
    end
    parity = 0;
    settings(0, 2, 1, 3, 4);
    start();
    finish_layer("after reset");

    if (errors == 0) begin
      $display("tb_sequencer: PASS (%0d descriptors)", desc_taken);
    end else begin
      $display("tb_sequencer: FAIL, %0d errors", errors);
    end
    $finish;
  end

  task automatic count_back_to_back();
    int cycles;
    int valid_cycles;
    int remaining;
    cycles = 0;
    valid_cycles = 0;
    while (!pass_valid[0]) @(negedge clk);
    remaining = expected_desc[0].size();
    while (expected_desc[0].size() != 0 && cycles < 1000) begin
      valid_cycles += int'(pass_valid[0]);
      cycles++;
      @(negedge clk);
    end
    if (valid_cycles != cycles || cycles != remaining || remaining < 12) begin
      $display("ERROR %0d descriptors took %0d cycles, %0d valid", remaining, cycles, valid_cycles);
      errors++;
    end
  endtask

  initial begin
    #1000000;
    $display("tb_sequencer: FAIL, watchdog");
    $finish;
  end

endmodule
