module pec_psum_file
  import pec_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // products by bank: entry {half, slot[3:1]} and signed value
  input  logic [1:0]            product_valid,
  input  logic [7:0]            product_entry,
  input  logic [31:0]           product_value,

  // group end, at the last pass and again once its last product is written
  input  logic                  close_valid,
  input  logic                  close_half,
  input  logic                  close_wide,
  input  logic                  written_valid,
  input  logic                  written_half,
  input  logic [2:0]            written_log2s,
  output logic [1:0]            half_busy,

  output logic                  drain_valid,
  output logic [PSUM_W-1:0]     drain_data,
  output logic                  drain_last,
  input  logic                  drain_ready
);

  localparam int HALF_ENTRIES = PSUM_ENTRIES / 2;

  // drain state
  logic [1:0]   pending_q;
  logic [2:0]   pending_log2s_q [2];
  logic [1:0]   busy_q;
  logic         wide_q;
  logic         drain_half_q;
  logic [4:0]   drain_slot_q;
  logic         out_valid_q;
  logic [PSUM_W-1:0] out_data_q;
  logic         out_last_q;

  logic [2:0]   drain_log2s;
  logic         drain_wide;
  logic         read_half;
  logic         read_bank;
  logic [2:0]   read_index;
  logic         slot_last;
  logic         drain_step;

  assign drain_log2s = pending_log2s_q[drain_half_q];
  assign drain_wide = wide_q;
  assign read_half = drain_wide ? drain_slot_q[4] : drain_half_q;
  assign read_bank = drain_slot_q[0];
  assign read_index = drain_slot_q[3:1];
  assign slot_last = drain_slot_q == ((5'd1 << drain_log2s) - 5'd1);
  assign drain_step = pending_q[drain_half_q] & (~out_valid_q | drain_ready);

  // a closed half takes no products until its drain ends, nor does either
  // half after a group of 32 slots, so the drain owns those read ports and
  // the select comes from registers, off the add path
  logic [1:0] drain_owns;

  assign drain_owns = pending_q | {2{wide_q}};

  logic [PSUM_W-1:0] value [2][PSUM_ENTRIES];
  logic [PSUM_W-1:0] half_read [2][2];
  logic [PSUM_ENTRIES-1:0] written_q [2];
  logic [PSUM_W-1:0] sum [2];
  logic [PSUM_ENTRIES-1:0] written_set [2];
  logic [PSUM_ENTRIES-1:0] written_clear [2];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic [3:0]           entry;
    logic signed [PSUM_W:0] total;
    logic [PSUM_W-1:0]    previous;

    assign entry = product_entry[4*b +: 4];

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic [2:0] index;
      assign index = drain_owns[h] ? read_index : entry[2:0];
      assign half_read[b][h] = value[b][HALF_ENTRIES*h + int'(index)];
    end

    // read, add and saturate in one cycle
    assign previous = written_q[b][entry] ? half_read[b][entry[3]] : '0;
    assign total = (PSUM_W+1)'(signed'(previous)) + (PSUM_W+1)'(signed'(product_value[16*b +: 16]));

    always_comb begin
      if (total > (PSUM_W+1)'(PSUM_MAX)) begin
        sum[b] = PSUM_MAX;
      end else if (total < (PSUM_W+1)'(PSUM_MIN)) begin
        sum[b] = PSUM_MIN;
      end else begin
        sum[b] = total[PSUM_W-1:0];
      end
    end

    for (genvar e = 0; e < PSUM_ENTRIES; e++) begin : gen_entry
      logic entry_clk;
      logic load;
      logic [PSUM_W-1:0] entry_q;

      assign load = product_valid[b] && entry == 4'(e);

      pec_clock_gate u_gate (
        .clk(core_clk),
        .enable(load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= sum[b];
      end

      assign value[b][e] = entry_q;
      assign written_set[b][e] = load;
      assign written_clear[b][e] = drain_step && read_bank == b[0] && {read_half, read_index} == 4'(e);
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        written_q[b] <= '0;
      end else begin
        written_q[b] <= (written_q[b] | written_set[b]) & ~written_clear[b];
      end
    end
  end

  // drain of the oldest closed group
  logic [PSUM_W-1:0] drain_word;
  logic              drain_written;

  assign drain_word = half_read[read_bank][read_half];
  assign drain_written = written_q[read_bank][{read_half, read_index}];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      busy_q <= '0;
      wide_q <= 1'b0;
      drain_half_q <= 1'b0;
      drain_slot_q <= '0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      if (drain_step) begin
        out_valid_q <= 1'b1;
        out_last_q <= slot_last;
        if (slot_last) begin
          drain_slot_q <= '0;
          drain_half_q <= ~drain_half_q;
        end else begin
          drain_slot_q <= drain_slot_q + 5'd1;
        end
      end else if (drain_ready) begin
        out_valid_q <= 1'b0;
      end

      if (written_valid && written_log2s == 3'd5) begin
        wide_q <= 1'b1;
      end else if (drain_step && slot_last) begin
        wide_q <= 1'b0;
      end

      for (int h = 0; h < 2; h++) begin
        if (written_valid && written_half == h[0]) begin
          pending_q[h] <= 1'b1;
        end else if (drain_step && slot_last && drain_half_q == h[0]) begin
          pending_q[h] <= 1'b0;
        end

        if (close_valid && (close_wide || close_half == h[0])) begin
          busy_q[h] <= 1'b1;
        end else if (drain_step && slot_last && (drain_wide || drain_half_q == h[0])) begin
          busy_q[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (written_valid) begin
      pending_log2s_q[written_half] <= written_log2s;
    end
    if (drain_step) begin
      out_data_q <= drain_written ? drain_word : '0;
    end
  end

  assign half_busy = busy_q;
  assign drain_valid = out_valid_q;
  assign drain_data = out_data_q;
  assign drain_last = out_last_q;

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the drain and the products never meet in one half, and drains stay in order
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(product_valid[b] && drain_owns[product_entry[4*b+3]]));
      end
      assert (!(written_valid && pending_q[written_half]));
      assert (!(pending_q[~drain_half_q] && !pending_q[drain_half_q]));
    end
  end

endmodule
