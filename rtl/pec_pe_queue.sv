module pec_pe_queue
  import pec_pkg::*;
#(
  parameter int WIDTH = 104,
  parameter int READERS = 1
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // the switch takes one word of credit from every reader
  input  logic                        grant,
  output logic [READERS-1:0]          has_credit,

  input  logic                        write_valid,
  input  logic [WIDTH-1:0]            write_word,

  output logic [READERS-1:0]          head_valid,
  output logic [READERS*WIDTH-1:0]    head_word,
  input  logic [READERS-1:0]          pop
);

  localparam int DEPTH = QUEUE_WORDS;
  localparam int POINTER_W = $clog2(DEPTH);

  // storage, one clock gate a word
  logic [WIDTH-1:0]     word_q [DEPTH];
  logic [POINTER_W-1:0] tail_q;

  for (genvar w = 0; w < DEPTH; w++) begin : gen_word
    logic word_clk;
    logic [WIDTH-1:0] data_q;

    pec_clock_gate u_gate (
      .clk(core_clk),
      .enable((write_valid && tail_q == POINTER_W'(w)) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_q <= write_word;
    end

    assign word_q[w] = data_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (write_valid) begin
      tail_q <= (tail_q == POINTER_W'(DEPTH - 1)) ? '0 : tail_q + 1'b1;
    end
  end

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // every reader has its own head and credit count
  for (genvar r = 0; r < READERS; r++) begin : gen_reader
    logic [POINTER_W-1:0] head_q;
    logic [2:0]           count_q;
    logic [2:0]           credits_q;

    // the B1 stepping rewires this compare to one credit with spare cells
    (* keep *) wire credit_ok;
    assign credit_ok = credits_q >= 3'd2;
    assign has_credit[r] = credit_ok;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        head_q <= '0;
        count_q <= '0;
        credits_q <= 3'(DEPTH);
      end else begin
        if (pop[r]) begin
          head_q <= (head_q == POINTER_W'(DEPTH - 1)) ? '0 : head_q + 1'b1;
        end

        // pop comes late from the PE's loop, so it only selects
        if (write_valid && !pop[r]) begin
          count_q <= count_q + 3'd1;
        end else if (!write_valid && pop[r]) begin
          count_q <= count_q - 3'd1;
        end
        if (grant && !pop[r]) begin
          credits_q <= credits_q - 3'd1;
        end else if (!grant && pop[r]) begin
          credits_q <= credits_q + 3'd1;
        end
      end
    end

    logic [WIDTH-1:0] head;

    always_comb begin
      head = '0;
      for (int w = 0; w < DEPTH; w++) begin
        if (head_q == POINTER_W'(w)) begin
          head = head | word_q[w];
        end
      end
    end

    assign head_valid[r] = count_q != '0;
    assign head_word[WIDTH*r +: WIDTH] = head;

    always_ff @(posedge core_clk) begin
      if (rst_n && reset_seen) begin
        assert (!(pop[r] && count_q == '0));
        assert (!(write_valid && count_q == 3'(DEPTH)));
        assert (!(grant && credits_q == '0));
        assert (credits_q <= 3'(DEPTH));
      end
    end
  end

endmodule
