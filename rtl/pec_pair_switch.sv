module pec_pair_switch
  import pec_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  // the next weight list of each PE, taken when the reader loads it
  input  logic [PES_PER_CLUSTER-1:0]        lane_valid,
  input  logic [PES_PER_CLUSTER*LANE_DESC_W-1:0] lane_desc,
  input  logic [PES_PER_CLUSTER*3-1:0]      lane_log2s,
  output logic [PES_PER_CLUSTER-1:0]        lane_take,

  // the next activation list
  input  logic                              act_valid,
  input  logic                              act_bank,
  input  logic [7:0]                        act_len,
  input  logic [6:0]                        act_base,
  input  logic                              act_release,
  output logic                              act_take,
  input  logic [1:0]                        act_filled,
  output logic                              act_free_valid,
  output logic                              act_free_bank,

  // queue credit, and the grants that spend it
  input  logic [PES_PER_CLUSTER-1:0]        weight_credit,
  input  logic [PES_PER_CLUSTER-1:0]        act_credit,
  output logic [PES_PER_CLUSTER-1:0]        weight_grant,
  output logic                              act_grant,

  // SRAM ports taken by a fill write in this cycle
  input  logic [1:0]                        weight_write,
  input  logic [1:0]                        act_write,

  // weight SRAM reads, one decoder request each
  output logic [1:0]                        weight_read,
  output logic [15:0]                       weight_address,
  output logic [1:0]                        weight_request,
  output logic [2*PES_PER_CLUSTER-1:0]      weight_list,
  output logic [1:0]                        weight_first,
  output logic [1:0]                        weight_final,
  output logic [5:0]                        weight_log2s,

  // activation SRAM read and its decoder request
  output logic [1:0]                        act_read,
  output logic [6:0]                        act_address,
  output logic                              act_first,
  output logic                              act_final
);

  localparam int P = PES_PER_CLUSTER;
  localparam int DECODE_DELAY = 3;

  // lane fields {sram, base[7:0], len[8:0]}
  localparam int BASE_LSB = 9;
  localparam int SRAM_BIT = 17;

  // weight readers, one per PE
  logic [P-1:0] reader_active_q;
  logic [P-1:0] reader_sram_q;
  logic [7:0]   reader_address_q [P];
  logic [8:0]   reader_remaining_q [P];
  logic [P-1:0] reader_empty_q;
  logic [P-1:0] reader_first_q;
  logic [2:0]   reader_log2s_q [P];
  logic [P-1:0] reader_final;

  logic [P-1:0] request [2];
  logic [P-1:0] grant [2];

  for (genvar p = 0; p < P; p++) begin : gen_reader
    logic [8:0] length;
    logic [2:0] log2s;

    assign length = lane_desc[LANE_DESC_W*p +: BASE_LSB];
    assign log2s = (lane_log2s[3*p +: 3] > 3'd5) ? 3'd5 : lane_log2s[3*p +: 3];
    assign reader_final[p] = reader_remaining_q[p] == 9'd1;
    assign weight_grant[p] = grant[0][p] | grant[1][p];
    assign lane_take[p] = lane_valid[p] & (~reader_active_q[p] | (weight_grant[p] & reader_final[p]));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        reader_active_q[p] <= 1'b0;
      end else if (lane_take[p]) begin
        reader_active_q[p] <= 1'b1;
      end else if (weight_grant[p] && reader_final[p]) begin
        reader_active_q[p] <= 1'b0;
      end
    end

    // an empty list still sends one word, which carries its end
    always_ff @(posedge core_clk) begin
      if (lane_take[p]) begin
        reader_sram_q[p] <= lane_desc[LANE_DESC_W*p + SRAM_BIT];
        reader_address_q[p] <= lane_desc[LANE_DESC_W*p + BASE_LSB +: 8];
        reader_remaining_q[p] <= (length == '0) ? 9'd1 : length;
        reader_empty_q[p] <= length == '0;
        reader_first_q[p] <= 1'b1;
        reader_log2s_q[p] <= log2s;
      end else if (weight_grant[p]) begin
        reader_address_q[p] <= reader_address_q[p] + 8'd1;
        reader_remaining_q[p] <= reader_remaining_q[p] - 9'd1;
        reader_first_q[p] <= 1'b0;
      end
    end
  end

  // round robin over the PEs of each weight SRAM
  for (genvar s = 0; s < 2; s++) begin : gen_sram
    logic [$clog2(P)-1:0] last_q;
    logic [7:0] address;
    logic [2:0] log2s;
    logic [2:0] log2s_q [DECODE_DELAY];

    // the lowest request above the last grant, else the lowest of all
    logic [P-1:0] above;
    logic [P-1:0] candidates;

    always_comb begin
      request[s] = reader_active_q & (s[0] ? reader_sram_q : ~reader_sram_q) & weight_credit & {P{~weight_write[s]}};
      for (int p = 0; p < P; p++) begin
        above[p] = request[s][p] && p > int'(last_q);
      end
      candidates = (above != '0) ? above : request[s];
      grant[s] = candidates & (~candidates + 1'b1);
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        last_q <= '0;
      end else begin
        for (int p = 0; p < P; p++) begin
          if (grant[s][p]) begin
            last_q <= $clog2(P)'(p);
          end
        end
      end
    end

    always_comb begin
      address = '0;
      log2s = '0;
      weight_read[s] = 1'b0;
      weight_first[s] = 1'b0;
      weight_final[s] = 1'b0;
      for (int p = 0; p < P; p++) begin
        if (grant[s][p]) begin
          address = address | reader_address_q[p];
          log2s = log2s | reader_log2s_q[p];
          weight_read[s] = weight_read[s] | ~reader_empty_q[p];
          weight_first[s] = weight_first[s] | reader_first_q[p];
          weight_final[s] = weight_final[s] | reader_final[p];
        end
      end
    end

    // log2s travels beside the decoder to the queue
    always_ff @(posedge core_clk) begin
      log2s_q[0] <= log2s;
      for (int d = 1; d < DECODE_DELAY; d++) begin
        log2s_q[d] <= log2s_q[d-1];
      end
    end

    assign weight_address[8*s +: 8] = address;
    assign weight_request[s] = grant[s] != '0;
    assign weight_list[P*s +: P] = grant[s];
    assign weight_log2s[3*s +: 3] = log2s_q[DECODE_DELAY-1];
  end

  // activation reader: one word to every PE queue once all have credit
  logic       act_active_q;
  logic       act_bank_q;
  logic [6:0] act_address_q;
  logic [7:0] act_remaining_q;
  logic       act_empty_q;
  logic       act_first_q;
  logic       act_release_q;
  logic       act_last;
  logic       act_freeing;

  assign act_grant = act_active_q & (act_credit == '1) & ~act_write[act_bank_q];
  assign act_last = act_grant & (act_remaining_q == 8'd1);
  assign act_freeing = act_last & act_release_q;

  // a bank freed in this cycle is not filled for the next pass
  assign act_take = act_valid & act_filled[act_bank] & ~(act_freeing & act_bank_q == act_bank) &
                    (~act_active_q | act_last);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      act_active_q <= 1'b0;
    end else if (act_take) begin
      act_active_q <= 1'b1;
    end else if (act_last) begin
      act_active_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (act_take) begin
      act_bank_q <= act_bank;
      act_address_q <= act_base;
      act_remaining_q <= (act_len == '0) ? 8'd1 : act_len;
      act_empty_q <= act_len == '0;
      act_first_q <= 1'b1;
      act_release_q <= act_release;
    end else if (act_grant) begin
      act_address_q <= act_address_q + 7'd1;
      act_remaining_q <= act_remaining_q - 8'd1;
      act_first_q <= 1'b0;
    end
  end

  assign act_read[0] = act_grant & ~act_empty_q & ~act_bank_q;
  assign act_read[1] = act_grant & ~act_empty_q & act_bank_q;
  assign act_address = act_address_q;
  assign act_first = act_first_q;
  assign act_final = act_remaining_q == 8'd1;
  assign act_free_valid = act_freeing;
  assign act_free_bank = act_bank_q;

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a PE reads its list from one SRAM at a time
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert ((grant[0] & grant[1]) == '0);
    end
  end

endmodule
