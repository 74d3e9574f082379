module pec_reduce
  import pec_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic                                       core_clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // drain of every cluster, cluster c in lanes c*P to c*P+P-1
  input  logic [CLUSTERS*PES_PER_CLUSTER-1:0]        drain_valid,
  input  logic [CLUSTERS*PES_PER_CLUSTER*PSUM_W-1:0] drain_data,
  input  logic [CLUSTERS*PES_PER_CLUSTER-1:0]        drain_last,
  output logic [CLUSTERS*PES_PER_CLUSTER-1:0]        drain_ready,

  // one slot leaves the encoder's queue
  input  logic                                       slot_done,

  output logic                                       sum_valid,
  output logic                                       sum_last,
  output logic [PES_PER_CLUSTER*RED_W-1:0]           sum
);

  localparam int P = PES_PER_CLUSTER;
  localparam int LANES = CLUSTERS * P;

  logic [3:0] credits_q;
  logic       fire;

  // one handshake for every lane of every cluster, while the encoder has room
  assign fire = (&drain_valid) & (credits_q != 4'd0);
  assign drain_ready = {LANES{fire}};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits_q <= 4'(CREDITS);
    end else begin
      credits_q <= credits_q - 4'(fire) + 4'(slot_done);
    end
  end

  // stage 1: pairs of clusters added on the way in
  localparam int PAIR_W = PSUM_W + 1;

  logic                       capture_clk;
  logic                       pairs_valid_q;
  logic                       pairs_last_q;
  logic [2*P*PAIR_W-1:0]      pairs_next;
  logic [2*P*PAIR_W-1:0]      pairs_q;

  pec_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(fire | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  for (genvar h = 0; h < 2; h++) begin : gen_pair
    for (genvar p = 0; p < P; p++) begin : gen_lane
      logic signed [PSUM_W-1:0] first;
      logic signed [PSUM_W-1:0] second;

      assign first = signed'(drain_data[PSUM_W*((2*h)*P+p) +: PSUM_W]);
      assign second = signed'(drain_data[PSUM_W*((2*h+1)*P+p) +: PSUM_W]);
      assign pairs_next[PAIR_W*(h*P+p) +: PAIR_W] = PAIR_W'(first) + PAIR_W'(second);
    end
  end

  always_ff @(posedge capture_clk) begin
    pairs_q <= pairs_next;
    pairs_last_q <= &drain_last;
  end

  // stage 2: sum of the pairs
  logic                       sum_clk;
  logic                       sum_valid_q;
  logic                       sum_last_q;
  logic [P*RED_W-1:0]         sum_next;
  logic [P*RED_W-1:0]         sum_q;

  for (genvar p = 0; p < P; p++) begin : gen_sum
    logic signed [PAIR_W-1:0] low_pair;
    logic signed [PAIR_W-1:0] high_pair;

    assign low_pair = signed'(pairs_q[PAIR_W*p +: PAIR_W]);
    assign high_pair = signed'(pairs_q[PAIR_W*(P+p) +: PAIR_W]);
    assign sum_next[RED_W*p +: RED_W] = RED_W'(low_pair) + RED_W'(high_pair);
  end

  pec_clock_gate u_sum_gate (
    .clk(core_clk),
    .enable(pairs_valid_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= sum_next;
    sum_last_q <= pairs_last_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pairs_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      pairs_valid_q <= fire;
      sum_valid_q <= pairs_valid_q;
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum_last = sum_last_q;
  assign sum = sum_q;

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // credits never pass the encoder's queue depth
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (credits_q <= 4'(CREDITS));
    end
  end

endmodule
