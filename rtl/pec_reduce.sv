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

  logic [3:0]       credits_q;
  logic [LANES-1:0] valid_q;
  logic             ready_q;
  logic             fire;

  // The handshake runs from register to register, because the clusters lie far from the top's
  // logic: the valids are sampled, ready is raised a cycle later, and the slot is taken the
  // cycle after that. A slot every three cycles keeps up with the encoder, which takes P.
  assign fire = ready_q;
  assign drain_ready = {LANES{ready_q}};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits_q <= 4'(CREDITS);
      valid_q <= '0;
      ready_q <= 1'b0;
    end else begin
      credits_q <= credits_q - 4'(fire) + 4'(slot_done);
      valid_q <= fire ? '0 : drain_valid;
      ready_q <= ~ready_q & (&valid_q) & (credits_q != 4'd0);
    end
  end

  // stage 1: the drain as it arrives
  logic                              capture_clk;
  logic                              raw_valid_q;
  logic                              raw_last_q;
  logic [LANES*PSUM_W-1:0]           raw_q;

  pec_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(fire | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    raw_q <= drain_data;
    raw_last_q <= &drain_last;
  end

  // stage 2: pairs of clusters
  localparam int PAIR_W = PSUM_W + 1;

  logic                       pairs_clk;
  logic                       pairs_valid_q;
  logic                       pairs_last_q;
  logic [2*P*PAIR_W-1:0]      pairs_next;
  logic [2*P*PAIR_W-1:0]      pairs_q;

  for (genvar h = 0; h < 2; h++) begin : gen_pair
    for (genvar p = 0; p < P; p++) begin : gen_lane
      logic signed [PSUM_W-1:0] first;
      logic signed [PSUM_W-1:0] second;

      assign first = signed'(raw_q[PSUM_W*((2*h)*P+p) +: PSUM_W]);
      assign second = signed'(raw_q[PSUM_W*((2*h+1)*P+p) +: PSUM_W]);
      assign pairs_next[PAIR_W*(h*P+p) +: PAIR_W] = PAIR_W'(first) + PAIR_W'(second);
    end
  end

  pec_clock_gate u_pairs_gate (
    .clk(core_clk),
    .enable(raw_valid_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(pairs_clk)
  );

  always_ff @(posedge pairs_clk) begin
    pairs_q <= pairs_next;
    pairs_last_q <= raw_last_q;
  end

  // stage 3: sum of the pairs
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
      raw_valid_q <= 1'b0;
      pairs_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      raw_valid_q <= fire;
      pairs_valid_q <= raw_valid_q;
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
      assert (!fire || (&drain_valid));
    end
  end

endmodule
