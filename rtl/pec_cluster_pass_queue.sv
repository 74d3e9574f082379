module pec_cluster_pass_queue
  import pec_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              port_rst_n,
  input  logic                              rst_n,

  input  logic                              pass_valid,
  input  logic [PASS_DESC_W-1:0]            pass_desc,
  output logic                              pass_ready,
  output logic                              fill_wgt_ready,
  input  logic [1:0]                        act_started,

  // weight readers
  input  logic [PES_PER_CLUSTER-1:0]        lane_take,
  output logic [PES_PER_CLUSTER-1:0]        lane_valid,
  output logic [PES_PER_CLUSTER*LANE_DESC_W-1:0] lane_desc,
  output logic [PES_PER_CLUSTER*3-1:0]      lane_log2s,

  // activation reader
  input  logic                              act_take,
  output logic                              act_valid,
  output logic                              act_bank,
  output logic [7:0]                        act_len,
  output logic [6:0]                        act_base,
  output logic                              act_release,

  // PEs, at the pass of their list heads
  input  logic [PES_PER_CLUSTER-1:0]        pe_done,
  output logic [PES_PER_CLUSTER-1:0]        pe_valid,
  output logic [PES_PER_CLUSTER-1:0]        pe_first,
  output logic [PES_PER_CLUSTER-1:0]        pe_last,
  output logic [PES_PER_CLUSTER*3-1:0]      pe_log2s
);

  localparam int P = PES_PER_CLUSTER;

  // pass fields {release, last, first, log2s[2:0], act_bank, act_len[7:0], act_base[6:0]}
  localparam int ACT_BASE_LSB = LANE_DESC_W * P;
  localparam int ACT_LEN_LSB = ACT_BASE_LSB + 7;
  localparam int ACT_BANK_BIT = ACT_BASE_LSB + 15;
  localparam int LOG2S_LSB = ACT_BASE_LSB + 16;
  localparam int FIRST_BIT = ACT_BASE_LSB + 19;
  localparam int LAST_BIT = ACT_BASE_LSB + 20;
  localparam int RELEASE_BIT = ACT_BASE_LSB + 21;

  // the running pass and the next; every reader and PE keeps its own place
  logic [PASS_DESC_W-1:0] entry_q [2];
  logic [1:0]             valid_q;
  logic [1:0]             lane_place_q [P];
  logic [1:0]             act_place_q;
  logic [1:0]             pe_place_q [P];
  logic [1:0]             started_q;
  logic                   ready_q;
  logic                   weights_idle_q;

  // a PE's done comes late from its loop, so it only selects
  function automatic logic [1:0] step(logic [1:0] place, logic advance, logic retire);
    case ({advance, retire})
      2'b10: return place + 2'd1;
      2'b01: return place - 2'd1;
      default: return place;
    endcase
  endfunction

  logic       push;
  logic       pop;
  logic [1:0] valid_next;
  logic [1:0] started;
  logic [1:0] started_next;

  // weight readers wait until the pass's activation fill has begun, since the
  // link delivers every weight packet sent ahead of it first, and the mark is
  // kept until the pass leaves because its bank can be freed while they read
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      started[i] = valid_q[i] & (started_q[i] | act_started[entry_q[i][ACT_BANK_BIT]]);
    end
  end

  always_comb begin
    pop = valid_q[0];
    for (int p = 0; p < P; p++) begin
      pop = pop & (pe_place_q[p] != 2'd0);
    end
    push = pass_valid & ready_q;

    valid_next = pop ? {1'b0, valid_q[1]} : valid_q;
    if (push) begin
      valid_next = valid_next[0] ? 2'b11 : 2'b01;
    end
    started_next = pop ? {1'b0, started[1]} : started;
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      entry_q[0] <= (push && !valid_q[1]) ? pass_desc : entry_q[1];
    end else if (push && !valid_q[0]) begin
      entry_q[0] <= pass_desc;
    end
    if (push && (pop ? valid_q[1] : valid_q[0])) begin
      entry_q[1] <= pass_desc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      started_q <= '0;
      act_place_q <= '0;
      for (int p = 0; p < P; p++) begin
        lane_place_q[p] <= '0;
        pe_place_q[p] <= '0;
      end
    end else begin
      valid_q <= valid_next;
      started_q <= started_next;
      act_place_q <= step(act_place_q, act_take, pop);
      for (int p = 0; p < P; p++) begin
        lane_place_q[p] <= step(lane_place_q[p], lane_take[p], pop);
        pe_place_q[p] <= step(pe_place_q[p], pe_done[p], pop);
      end
    end
  end

  // weight packets may enter while no pass here has begun its fill, so that a
  // descriptor waiting for its fill never holds back the packets ahead of it
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
      weights_idle_q <= 1'b0;
    end else begin
      ready_q <= ~valid_next[1];
      weights_idle_q <= started_next == '0;
    end
  end

  assign pass_ready = ready_q;
  assign fill_wgt_ready = weights_idle_q;

  // each consumer sees the entry at its place
  logic act_index;

  assign act_index = act_place_q[0];
  assign act_valid = act_place_q[1] ? 1'b0 : valid_q[act_index];
  assign act_base = entry_q[act_index][ACT_BASE_LSB +: 7];
  assign act_len = entry_q[act_index][ACT_LEN_LSB +: 8];
  assign act_bank = entry_q[act_index][ACT_BANK_BIT];
  assign act_release = entry_q[act_index][RELEASE_BIT];

  for (genvar p = 0; p < P; p++) begin : gen_consumer
    logic lane_index;
    logic pe_index;

    assign lane_index = lane_place_q[p][0];
    assign lane_valid[p] = lane_place_q[p][1] ? 1'b0 : started_q[lane_index];
    assign lane_desc[LANE_DESC_W*p +: LANE_DESC_W] = entry_q[lane_index][LANE_DESC_W*p +: LANE_DESC_W];
    assign lane_log2s[3*p +: 3] = entry_q[lane_index][LOG2S_LSB +: 3];

    assign pe_index = pe_place_q[p][0];
    assign pe_valid[p] = pe_place_q[p][1] ? 1'b0 : valid_q[pe_index];
    assign pe_log2s[3*p +: 3] = entry_q[pe_index][LOG2S_LSB +: 3];
    assign pe_first[p] = entry_q[pe_index][FIRST_BIT];
    assign pe_last[p] = entry_q[pe_index][LAST_BIT];
  end

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a consumer moves only onto a pass that is here
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(act_take && !act_valid));
      for (int p = 0; p < P; p++) begin
        assert (!(lane_take[p] && !lane_valid[p]));
        assert (!(pe_done[p] && !pe_valid[p]));
        assert (!(pop && lane_place_q[p] == 2'd0));
      end
      assert (!(pop && act_place_q == 2'd0));
    end
  end

endmodule
