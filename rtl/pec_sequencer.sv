module pec_sequencer
  import pec_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // layer settings from cfg_clk
  input  logic                              start_req,
  input  logic [2:0]                        layer_log2s,
  input  logic [7:0]                        layer_passes,
  input  logic [15:0]                       layer_groups,
  input  logic [9:0]                        act_base,
  input  logic [7:0]                        act_words,
  input  logic [15:0]                       quant_scale,
  input  logic [4:0]                        quant_shift,
  input  logic [7:0]                        quant_zero,
  input  logic [PES_PER_CLUSTER*8-1:0]      wlist_base,
  input  logic [PES_PER_CLUSTER*9-1:0]      wlist_len,
  input  logic [PES_PER_CLUSTER-1:0]        wlist_sram,

  // layer state
  output logic                              busy,
  output logic                              done_pulse,
  output logic                              layer_start,
  input  logic                              layer_closed,

  // shadow copies for the output path
  output logic [15:0]                       shadow_groups,
  output logic [15:0]                       shadow_scale,
  output logic [4:0]                        shadow_shift,
  output logic [7:0]                        shadow_zero,

  // activation fill requests
  output logic                              gbf_valid,
  input  logic                              gbf_ready,
  output logic [1:0]                        gbf_cluster,
  output logic [GB_ADDR_W-1:0]              gbf_addr,
  output logic [7:0]                        gbf_len,
  output logic [6:0]                        gbf_dst_addr,

  // pass descriptors
  output logic [CLUSTERS-1:0]               pass_valid,
  input  logic [CLUSTERS-1:0]               pass_ready,
  output logic [PASS_DESC_W-1:0]            pass_desc
);

  localparam int P = PES_PER_CLUSTER;

  // start
  logic [1:0] start_req_q;
  logic       start;

  // A cfg_clk pulse spans two core_clk cycles and is acted on once, in its
  // first. It is registered before use to keep the cfg_clk path short.
  assign start = start_req_q[0] && !start_req_q[1] && !busy;

  // settings as they take effect
  logic [2:0]     log2s_start;
  logic [7:0]     passes_start;
  logic [15:0]    groups_start;
  logic [7:0]     words_start;
  logic [P*9-1:0] wlen_start;

  assign log2s_start = (layer_log2s > 3'd5) ? 3'd5 : layer_log2s;
  assign passes_start = (layer_passes == 8'd0) ? 8'd1 : layer_passes;
  assign groups_start = (layer_groups == 16'd0) ? 16'd1 : layer_groups;
  assign words_start = (act_words > 8'd128) ? 8'd128 : act_words;

  for (genvar p = 0; p < P; p++) begin : gen_wlen_start
    assign wlen_start[9*p +: 9] = (wlist_len[9*p +: 9] > 9'd256) ? 9'd256 : wlist_len[9*p +: 9];
  end

  // shadow registers, loaded at START only
  logic           shadow_clk;
  logic [2:0]     log2s_q;
  logic [7:0]     pass_last_q;
  logic [15:0]    groups_q;
  logic [7:0]     words_q;
  logic [15:0]    scale_q;
  logic [4:0]     shift_q;
  logic [7:0]     zero_q;
  logic [P*8-1:0] wbase_q;
  logic [P*9-1:0] wlen_q;
  logic [P-1:0]   wsram_q;

  pec_clock_gate u_shadow_gate (
    .clk(core_clk),
    .enable(start | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      log2s_q <= '0;
      pass_last_q <= '0;
      groups_q <= '0;
      words_q <= '0;
      scale_q <= '0;
      shift_q <= '0;
      zero_q <= '0;
      wbase_q <= '0;
      wlen_q <= '0;
      wsram_q <= '0;
    end else if (start) begin
      log2s_q <= log2s_start;
      pass_last_q <= passes_start - 8'd1;
      groups_q <= groups_start;
      words_q <= words_start;
      scale_q <= quant_scale;
      shift_q <= quant_shift;
      zero_q <= quant_zero;
      wbase_q <= wlist_base;
      wlen_q <= wlen_start;
      wsram_q <= wlist_sram;
    end
  end

  assign shadow_groups = groups_q;
  assign shadow_scale = scale_q;
  assign shadow_shift = shift_q;
  assign shadow_zero = zero_q;

  // layer state
  logic busy_q;
  logic layer_start_q;
  logic done_first_q;
  logic done_second_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_req_q <= '0;
      busy_q <= 1'b0;
      layer_start_q <= 1'b0;
      done_first_q <= 1'b0;
      done_second_q <= 1'b0;
    end else begin
      start_req_q <= {start_req_q[0], start_req};
      layer_start_q <= start;
      done_first_q <= layer_closed;
      done_second_q <= done_first_q;

      // BUSY falls after the DONE pulse has been seen on cfg_clk, so that no
      // read returns BUSY and DONE both low at the end of a layer
      if (start) begin
        busy_q <= 1'b1;
      end else if (done_second_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign layer_start = layer_start_q;
  assign done_pulse = done_first_q | done_second_q;

  // fill requests: cluster c of pass n reads from ACT.BASE + (4n + c) x WORDS
  logic                 fill_active_q;
  logic [1:0]           fill_cluster_q;
  logic [GB_ADDR_W-1:0] fill_addr_q;
  logic [7:0]           fill_pass_q;
  logic [15:0]          fill_groups_left_q;
  logic                 fill_fire;

  assign fill_fire = fill_active_q && gbf_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_active_q <= 1'b0;
      fill_cluster_q <= '0;
      fill_addr_q <= '0;
      fill_pass_q <= '0;
      fill_groups_left_q <= '0;
    end else if (start) begin
      fill_active_q <= 1'b1;
      fill_cluster_q <= '0;
      fill_addr_q <= act_base;
      fill_pass_q <= '0;
      fill_groups_left_q <= groups_start;
    end else if (fill_fire) begin
      fill_cluster_q <= fill_cluster_q + 2'd1;
      fill_addr_q <= fill_addr_q + GB_ADDR_W'(words_q);
      if (fill_cluster_q == 2'd3) begin
        if (fill_pass_q == pass_last_q) begin
          fill_pass_q <= '0;
          fill_groups_left_q <= fill_groups_left_q - 16'd1;
          if (fill_groups_left_q == 16'd1) begin
            fill_active_q <= 1'b0;
          end
        end else begin
          fill_pass_q <= fill_pass_q + 8'd1;
        end
      end
    end
  end

  assign gbf_valid = fill_active_q;
  assign gbf_cluster = fill_cluster_q;
  assign gbf_addr = fill_addr_q;
  assign gbf_len = words_q;
  assign gbf_dst_addr = 7'd0;

  // pass descriptors, taken by each cluster on its own
  logic [CLUSTERS-1:0] pending_q;
  logic [7:0]          pass_index_q;
  logic [15:0]         desc_groups_left_q;
  logic                first_q;
  logic                last_q;
  logic                act_bank_q;
  logic [P*8-1:0]      desc_wbase_q;
  logic                all_taken;
  logic                layer_last_pass;

  assign all_taken = (pending_q != '0) && ((pending_q & ~pass_ready) == '0);
  assign layer_last_pass = last_q && (desc_groups_left_q == 16'd1);

  // act_bank counts passes since reset, not since START: a cluster fills its
  // two activation banks in turn from reset on, so a layer with an odd
  // number of passes leaves the next layer starting in bank 1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      pass_index_q <= '0;
      desc_groups_left_q <= '0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      act_bank_q <= 1'b0;
      desc_wbase_q <= '0;
    end else if (start) begin
      pending_q <= '1;
      pass_index_q <= '0;
      desc_groups_left_q <= groups_start;
      first_q <= 1'b1;
      last_q <= passes_start == 8'd1;
      desc_wbase_q <= wlist_base;
    end else if (all_taken) begin
      act_bank_q <= ~act_bank_q;
      if (layer_last_pass) begin
        pending_q <= '0;
      end else begin
        pending_q <= '1;
        if (last_q) begin
          pass_index_q <= '0;
          desc_groups_left_q <= desc_groups_left_q - 16'd1;
          first_q <= 1'b1;
          last_q <= pass_last_q == 8'd0;
          desc_wbase_q <= wbase_q;
        end else begin
          pass_index_q <= pass_index_q + 8'd1;
          first_q <= 1'b0;
          last_q <= (pass_index_q + 8'd1) == pass_last_q;
          for (int p = 0; p < P; p++) begin
            desc_wbase_q[8*p +: 8] <= desc_wbase_q[8*p +: 8] + wlen_q[9*p +: 8];
          end
        end
      end
    end else begin
      pending_q <= pending_q & ~pass_ready;
    end
  end

  assign pass_valid = pending_q;

  for (genvar p = 0; p < P; p++) begin : gen_lane_desc
    assign pass_desc[LANE_DESC_W*p +: LANE_DESC_W] = {wsram_q[p], desc_wbase_q[8*p +: 8], wlen_q[9*p +: 9]};
  end

  assign pass_desc[PASS_DESC_W-1:LANE_DESC_W*P] = {1'b1, last_q, first_q, log2s_q, act_bank_q, words_q, 7'd0};

endmodule
