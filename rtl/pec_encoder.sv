module pec_encoder
  import pec_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // requantized slots, lane p in bits 8p+7:8p
  input  logic                              in_valid,
  input  logic                              in_last,
  input  logic [PES_PER_CLUSTER*8-1:0]      in_values,
  output logic                              slot_done,

  input  logic                              layer_start,
  input  logic [15:0]                       layer_groups,
  output logic                              layer_closed,

  // output staging
  input  logic [1:0]                        os_bank_free,
  output logic                              os_wr_valid,
  output logic                              os_wr_bank,
  output logic [6:0]                        os_wr_addr,
  output logic [WORD_W-1:0]                 os_wr_data,
  output logic [1:0]                        os_bank_done,

  // bank status for the registers
  output logic [1:0]                        os_full,
  output logic [1:0]                        os_count_load,
  output logic [15:0]                       os_count
);

  localparam int P = PES_PER_CLUSTER;
  localparam int SLOT_W = P * 9 + 1;
  localparam int PTR_W = (SLOTS <= 2) ? 1 : (SLOTS <= 4) ? 2 : (SLOTS <= 8) ? 3 : 4;
  localparam logic [2:0] LAST_LANE = 3'(P - 1);
  localparam int ENTRY_W = RUN_W + VALUE_W;
  localparam int ENTRIES_W = ENTRIES_PER_WORD * ENTRY_W;

  // slot queue
  logic                    queue_clk;
  logic [SLOTS*SLOT_W-1:0] queue_q;
  logic [PTR_W-1:0]        write_ptr_q;
  logic [PTR_W-1:0]        read_ptr_q;
  logic [PTR_W:0]          queue_count_q;
  logic [SLOT_W-1:0]       head;
  logic                    queue_empty;
  logic                    pop;
  logic                    slot_done_q;

  // each value carries its nonzero flag, taken off the encoder's loop
  logic [P-1:0]            nonzero;

  for (genvar p = 0; p < P; p++) begin : gen_nonzero
    assign nonzero[p] = in_values[VALUE_W*p +: VALUE_W] != '0;
  end

  pec_clock_gate u_queue_gate (
    .clk(core_clk),
    .enable(in_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  // Slots are written at constant indices. Yosys turns a part-select written
  // at a variable index into a shift by a negative amount, and the Verilog
  // that it writes for that shift simulates wrongly in Verilator.
  always_ff @(posedge queue_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (in_valid && write_ptr_q == PTR_W'(s)) begin
        queue_q[SLOT_W*s +: SLOT_W] <= {in_last, nonzero, in_values};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      queue_count_q <= '0;
      slot_done_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_W'(in_valid);
      read_ptr_q <= read_ptr_q + PTR_W'(pop);
      queue_count_q <= queue_count_q + (PTR_W+1)'(in_valid) - (PTR_W+1)'(pop);
      slot_done_q <= pop;
    end
  end

  // the credit goes back one cycle after the slot leaves
  assign slot_done = slot_done_q;

  always_comb begin
    head = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_ptr_q == PTR_W'(s)) begin
        head = queue_q[SLOT_W*s +: SLOT_W];
      end
    end
  end

  assign queue_empty = queue_count_q == '0;

  // entries
  logic                    encoder_clk;
  logic [2:0]              lane_q;
  logic [RUN_W-1:0]        zero_run_q;
  logic [3:0]              fillers_q;
  logic [ENTRIES_W-1:0]    entries_q;
  logic [2:0]              entry_count_q;
  logic                    flush_q;
  logic [WORD_W-1:0]       wr_data_q;

  logic [VALUE_W-1:0]      value;
  logic                    take;
  logic                    value_zero;
  logic                    last_value;
  logic                    filler;
  logic                    has_entry;
  logic                    consume;
  logic                    group_end;
  logic [ENTRY_W-1:0]      entry;

  assign take = !queue_empty && !flush_q;

  always_comb begin
    value = '0;
    value_zero = 1'b1;
    for (int p = 0; p < P; p++) begin
      if (lane_q == 3'(p)) begin
        value = head[VALUE_W*p +: VALUE_W];
        value_zero = !head[P*VALUE_W+p];
      end
    end
  end

  assign last_value = head[SLOT_W-1] && (lane_q == LAST_LANE);

  // Zeros are held back as a run and as whole blocks of 16. A block becomes a
  // value-0 entry with run 15 only when a nonzero value follows, so trailing
  // zeros of a group cost no entry.
  assign filler = take && !value_zero && (fillers_q != '0);
  assign has_entry = take && !value_zero;
  assign entry = filler ? {4'd15, 8'd0} : {zero_run_q, value};
  assign consume = take && !filler;
  assign group_end = consume && last_value;

  // word packing
  logic                    word_full;
  logic                    spill;
  logic                    eol_write;
  logic                    write_needed;
  logic                    last_group;
  logic                    layer_end;
  logic                    advance;
  logic                    write;
  logic [ENTRIES_W-1:0]    entries_added;
  logic [WORD_W-1:0]       word;
  logic [15:0]             groups_left_q;
  logic                    bank_q;

  // A full word waits until the next entry or the group's end shows whether
  // it ends the list. When both come at once, the end-of-list word follows in
  // a second write.
  assign word_full = entry_count_q == 3'(ENTRIES_PER_WORD);
  assign spill = has_entry && word_full;
  assign eol_write = flush_q || (group_end && !spill);
  assign write_needed = spill || eol_write;
  assign last_group = groups_left_q == 16'd1;
  assign layer_end = eol_write && last_group;
  assign advance = !write_needed || os_bank_free[bank_q];
  assign write = write_needed && advance;
  assign pop = consume && advance && (lane_q == LAST_LANE);

  always_comb begin
    entries_added = entries_q;
    for (int i = 0; i < ENTRIES_PER_WORD; i++) begin
      if (entry_count_q == 3'(i)) begin
        entries_added[ENTRY_W*i +: ENTRY_W] = entry;
      end
    end
  end

  always_comb begin
    if (flush_q) begin
      word = {1'b1, 3'd1, entries_q};
    end else if (spill) begin
      word = {1'b0, 3'(ENTRIES_PER_WORD), entries_q};
    end else if (has_entry) begin
      word = {1'b1, entry_count_q + 3'd1, entries_added};
    end else begin
      word = {1'b1, entry_count_q, entries_q};
    end
  end

  pec_clock_gate u_encoder_gate (
    .clk(core_clk),
    .enable(take | flush_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(encoder_clk)
  );

  always_ff @(posedge encoder_clk) begin
    if (!rst_n) begin
      lane_q <= '0;
      zero_run_q <= '0;
      fillers_q <= '0;
      entries_q <= '0;
      entry_count_q <= '0;
      flush_q <= 1'b0;
      wr_data_q <= '0;
    end else if (advance) begin
      if (consume) begin
        lane_q <= (lane_q == LAST_LANE) ? 3'd0 : lane_q + 3'd1;
      end

      // zero runs
      if (group_end) begin
        zero_run_q <= '0;
        fillers_q <= '0;
      end else if (filler) begin
        fillers_q <= fillers_q - 4'd1;
      end else if (has_entry) begin
        zero_run_q <= '0;
      end else if (consume) begin
        zero_run_q <= zero_run_q + 4'd1;
        if (zero_run_q == 4'd15) begin
          fillers_q <= fillers_q + 4'd1;
        end
      end

      // entry buffer
      if (spill) begin
        entries_q <= ENTRIES_W'(entry);
        entry_count_q <= 3'd1;
        flush_q <= group_end;
      end else if (eol_write) begin
        entries_q <= '0;
        entry_count_q <= '0;
        flush_q <= 1'b0;
      end else if (has_entry) begin
        entries_q <= entries_added;
        entry_count_q <= entry_count_q + 3'd1;
      end

      if (write) begin
        wr_data_q <= word;
      end
    end
  end

  // staging banks
  logic        wr_valid_q;
  logic        wr_bank_q;
  logic [6:0]  addr_q;
  logic [6:0]  wr_addr_q;
  logic        close;
  logic        close_q;
  logic        close_bank_q;
  logic        close_layer_q;
  logic [7:0]  close_count_q;
  logic [1:0]  bank_done_q;
  logic        layer_closed_q;
  logic [1:0]  count_load_q;
  logic [1:0]  count_hold_q;
  logic [15:0] os_count_q;
  logic [1:0]  os_full_q;

  assign close = write && ((addr_q == 7'd127) || layer_end);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_bank_q <= 1'b0;
      wr_addr_q <= '0;
      bank_q <= 1'b0;
      addr_q <= '0;
      groups_left_q <= '0;
      close_q <= 1'b0;
      close_bank_q <= 1'b0;
      close_layer_q <= 1'b0;
      close_count_q <= '0;
      bank_done_q <= '0;
      layer_closed_q <= 1'b0;
      count_load_q <= '0;
      count_hold_q <= '0;
      os_count_q <= '0;
      os_full_q <= '0;
    end else begin
      wr_valid_q <= write;
      if (write) begin
        wr_bank_q <= bank_q;
        wr_addr_q <= addr_q;
      end

      if (close) begin
        bank_q <= ~bank_q;
        addr_q <= '0;
      end else if (write) begin
        addr_q <= addr_q + 7'd1;
      end

      if (layer_start) begin
        groups_left_q <= layer_groups;
      end else if (eol_write && advance) begin
        groups_left_q <= groups_left_q - 16'd1;
      end

      // the bank is closed one cycle after its last write
      close_q <= close;
      if (close) begin
        close_bank_q <= bank_q;
        close_layer_q <= layer_end;
        close_count_q <= 8'(addr_q) + 8'd1;
      end

      bank_done_q <= '0;
      count_load_q <= '0;
      layer_closed_q <= close_q && close_layer_q;
      for (int b = 0; b < 2; b++) begin
        if (close_q && close_bank_q == b[0]) begin
          bank_done_q[b] <= 1'b1;
          count_load_q[b] <= 1'b1;
          os_count_q[8*b +: 8] <= close_count_q;
        end
      end

      // held for two cycles so that cfg_clk sees it
      count_hold_q <= count_load_q;

      os_full_q <= ~os_bank_free;
    end
  end

  assign layer_closed = layer_closed_q;
  assign os_wr_valid = wr_valid_q;
  assign os_wr_bank = wr_bank_q;
  assign os_wr_addr = wr_addr_q;
  assign os_wr_data = wr_data_q;
  assign os_bank_done = bank_done_q;
  assign os_full = os_full_q;
  assign os_count_load = count_load_q | count_hold_q;
  assign os_count = os_count_q;

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(in_valid && (queue_count_q == (PTR_W+1)'(SLOTS)) && !pop));
    end
  end

endmodule
