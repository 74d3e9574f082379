module tb_encoder;

  import pec_pkg::*;
  import top_ref_pkg::*;

  localparam int P = PES_PER_CLUSTER;
  localparam int SLOTS = 4;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_last = 1'b0;
  logic [P*8-1:0]   in_values = '0;
  logic             slot_done;
  logic             layer_start = 1'b0;
  logic [15:0]      layer_groups = '0;
  logic             layer_closed;
  logic [1:0]       os_bank_free = 2'b11;
  logic             os_wr_valid;
  logic             os_wr_bank;
  logic [6:0]       os_wr_addr;
  logic [63:0]      os_wr_data;
  logic [1:0]       os_bank_done;
  logic [1:0]       os_full;
  logic [1:0]       os_count_load;
  logic [15:0]      os_count;

  pec_encoder #(
    .SLOTS(SLOTS)
  ) dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_values(in_values),
    .slot_done(slot_done),
    .layer_start(layer_start),
    .layer_groups(layer_groups),
    .layer_closed(layer_closed),
    .os_bank_free(os_bank_free),
    .os_wr_valid(os_wr_valid),
    .os_wr_bank(os_wr_bank),
    .os_wr_addr(os_wr_addr),
    .os_wr_data(os_wr_data),
    .os_bank_done(os_bank_done),
    .os_full(os_full),
    .os_count_load(os_count_load),
    .os_count(os_count)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int credits = SLOTS;
  int release_delay = 3;

  // staging model: words per bank, banks released after a delay
  logic [63:0] bank_words [2][$];
  logic [63:0] received[$];
  int          bank_closed_count [2];
  int          layers_closed = 0;
  int          release_timer [2] = '{-1, -1};
  int          closes = 0;
  int          load_seen [2] = '{0, 0};
  int          stalls = 0;

  // cycles in which a word waits for its bank
  always @(posedge clk) begin
    if (rst_n && in_valid == 1'b0 && dut.write_needed && !dut.advance) begin
      stalls++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (slot_done) begin
        credits++;
      end

      if (os_wr_valid) begin
        if (!os_bank_free[os_wr_bank]) begin
          $display("ERROR write to bank %0d that is not free", os_wr_bank);
          errors++;
        end
        if (os_wr_addr != 7'(bank_words[os_wr_bank].size())) begin
          $display("ERROR bank %0d address %0d, expected %0d", os_wr_bank, os_wr_addr, bank_words[os_wr_bank].size());
          errors++;
        end
        bank_words[os_wr_bank].push_back(os_wr_data);
      end

      for (int b = 0; b < 2; b++) begin
        if (os_bank_done[b]) begin
          closes++;
          bank_closed_count[b] = bank_words[b].size();
          foreach (bank_words[b][i]) begin
            received.push_back(bank_words[b][i]);
          end
          bank_words[b].delete();
          os_bank_free[b] <= 1'b0;
          release_timer[b] = release_delay;
        end else if (release_timer[b] == 0) begin
          os_bank_free[b] <= 1'b1;
          release_timer[b] = -1;
        end else if (release_timer[b] > 0) begin
          release_timer[b]--;
        end

        if (os_count_load[b]) begin
          load_seen[b]++;
          if (os_count[8*b +: 8] != 8'(bank_closed_count[b])) begin
            $display("ERROR OS_COUNT%0d %0d, expected %0d", b, os_count[8*b +: 8], bank_closed_count[b]);
            errors++;
          end
        end
      end

      // a bank closes when full or with the layer's last word
      if (layer_closed) begin
        layers_closed++;
        if (os_bank_done == 2'b00) begin
          $display("ERROR layer closed without its bank");
          errors++;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (os_bank_done[b] && !layer_closed && bank_closed_count[b] != 128) begin
          $display("ERROR bank %0d closed at %0d words", b, bank_closed_count[b]);
          errors++;
        end
      end
    end
  end

  task automatic send_slot(input int values[], input bit last, input int gap);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    in_valid = 1'b1;
    in_last = last;
    for (int p = 0; p < P; p++) begin
      in_values[8*p +: 8] = 8'(values[p]);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (gap) @(negedge clk);
  endtask

  // one layer: groups of S slots from a value pattern
  task automatic run_layer(input int groups, input int slots, input int kind, ref logic [63:0] expected[$]);
    int values[$];
    int slot_values[];
    @(negedge clk);
    layer_groups = 16'(groups);
    layer_start = 1'b1;
    @(negedge clk);
    layer_start = 1'b0;
    for (int g = 0; g < groups; g++) begin
      values.delete();
      for (int n = 0; n < slots * P; n++) begin
        int v;
        case (kind)
          0: v = ($urandom_range(0, 3) == 0) ? int'($urandom_range(1, 255)) - 128 : 0;
          1: v = 0;
          2: v = ((n % 37) == 36) ? 5 : 0;
          3: v = int'($urandom_range(1, 127));
          4: v = (g % 2 == 0) ? (((n == 16) || (n == 33) || (n == 127)) ? 7 : 0) : ((n < 5) ? n + 1 : 0);
          5: v = (n >= slots * P - 6) ? -3 : 0;
          7: v = ((n == 15) || (n == 47) || (n == 80) || (n == 81) || (n == 113)) ? -1 : 0;
          default: v = ($urandom_range(0, 15) == 0) ? 9 : 0;
        endcase
        if (v == 0 && kind == 3) begin
          v = 1;
        end
        values.push_back(v);
      end
      encode_group(values, expected);
      for (int o = 0; o < slots; o++) begin
        slot_values = new[P];
        for (int p = 0; p < P; p++) begin
          slot_values[p] = values[o * P + p];
        end
        send_slot(slot_values, o == slots - 1, $urandom_range(0, 2) == 0 ? $urandom_range(0, 6) : 0);
      end
    end
  endtask

  task automatic wait_layers(input int count);
    int timeout;
    timeout = 0;
    while (layers_closed < count && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (layers_closed < count) begin
      $display("ERROR layer not closed");
      errors++;
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic compare(ref logic [63:0] expected[$], input string name);
    if (received.size() != expected.size()) begin
      $display("ERROR %s: %0d words, expected %0d", name, received.size(), expected.size());
      errors++;
    end
    foreach (expected[i]) begin
      if (i < received.size() && received[i] !== expected[i]) begin
        $display("ERROR %s word %0d: %h, expected %h", name, i, received[i], expected[i]);
        errors++;
      end
    end
    received.delete();
    expected.delete();
  endtask

  logic [63:0] expected[$];

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // mixed values, S = 16
    run_layer(3, 16, 0, expected);
    wait_layers(1);
    compare(expected, "sparse");

    // all-zero groups give one empty word each
    run_layer(2, 8, 1, expected);
    wait_layers(2);
    compare(expected, "zero groups");

    // runs of more than 15 zeros, S = 32
    run_layer(2, 32, 2, expected);
    wait_layers(3);
    compare(expected, "long runs");

    // runs of exactly 16, 17 and 94 zeros, and a full word as a group's last
    run_layer(2, 32, 4, expected);
    wait_layers(4);
    compare(expected, "run edges");

    // runs of exactly 15, 31, 32 and 0 zeros
    run_layer(2, 32, 7, expected);
    wait_layers(5);
    compare(expected, "run lengths");

    // a full word followed by an entry at the group's very end
    run_layer(3, 4, 5, expected);
    wait_layers(6);
    compare(expected, "spill at end");

    // dense layer over several banks, with the staging reader slow
    release_delay = 2000;
    run_layer(24, 32, 3, expected);
    wait_layers(7);
    compare(expected, "bank switching");
    if (stalls < 100) begin
      $display("ERROR encoder waited %0d cycles for a free bank", stalls);
      errors++;
    end
    if (closes < 10) begin
      $display("ERROR only %0d bank closes", closes);
      errors++;
    end

    // random layers back to back
    release_delay = 5;
    for (int l = 0; l < 4; l++) begin
      run_layer(int'($urandom_range(1, 5)), 1 << $urandom_range(0, 5), (l % 2 == 0) ? 6 : 0, expected);
      wait_layers(8 + l);
      compare(expected, "random");
    end

    if (load_seen[0] == 0 || load_seen[1] == 0) begin
      $display("ERROR OS_COUNT loads %0d %0d", load_seen[0], load_seen[1]);
      errors++;
    end

    if (errors == 0) begin
      $display("tb_encoder: PASS (%0d bank closes)", closes);
    end else begin
      $display("tb_encoder: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("tb_encoder: FAIL, watchdog");
    $finish;
  end

endmodule
