// stand-in for the router in the top's unit bench, with port outputs high
// whenever it is out of its own reset
module pec_router
  import pec_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SCAN_CHAINS_PART-1:0]           scan_in,
  output logic [SCAN_CHAINS_PART-1:0]           scan_out,

  input  logic [1:0]                            tile_x,
  input  logic [1:0]                            tile_y,

  input  logic                                  mesh_n_in_valid,
  input  logic [FLIT_W-1:0]                     mesh_n_in_data,
  output logic                                  mesh_n_in_credit,
  output logic                                  mesh_n_out_valid,
  output logic [FLIT_W-1:0]                     mesh_n_out_data,
  input  logic                                  mesh_n_out_credit,

  input  logic                                  mesh_e_in_valid,
  input  logic [FLIT_W-1:0]                     mesh_e_in_data,
  output logic                                  mesh_e_in_credit,
  output logic                                  mesh_e_out_valid,
  output logic [FLIT_W-1:0]                     mesh_e_out_data,
  input  logic                                  mesh_e_out_credit,

  input  logic                                  mesh_s_in_valid,
  input  logic [FLIT_W-1:0]                     mesh_s_in_data,
  output logic                                  mesh_s_in_credit,
  output logic                                  mesh_s_out_valid,
  output logic [FLIT_W-1:0]                     mesh_s_out_data,
  input  logic                                  mesh_s_out_credit,

  input  logic                                  mesh_w_in_valid,
  input  logic [FLIT_W-1:0]                     mesh_w_in_data,
  output logic                                  mesh_w_in_credit,
  output logic                                  mesh_w_out_valid,
  output logic [FLIT_W-1:0]                     mesh_w_out_data,
  input  logic                                  mesh_w_out_credit,

  input  logic                                  fab_in_valid,
  input  logic [FAB_W-1:0]                      fab_in_data,
  output logic                                  fab_in_ready,
  output logic                                  fab_out_valid,
  output logic [FAB_W-1:0]                      fab_out_data,
  input  logic                                  fab_out_ready,

  output logic [CLUSTERS-1:0]                   clu_fill_valid,
  output logic [CLUSTERS*FLIT_W-1:0]            clu_fill_flit,
  input  logic [CLUSTERS-1:0]                   clu_act_free,
  input  logic [CLUSTERS-1:0]                   clu_wgt_ready,

  input  logic                                  gbf_valid,
  output logic                                  gbf_ready,
  input  logic [1:0]                            gbf_cluster,
  input  logic [GB_ADDR_W-1:0]                  gbf_addr,
  input  logic [7:0]                            gbf_len,
  input  logic [6:0]                            gbf_dst_addr,

  input  logic                                  os_wr_valid,
  input  logic                                  os_wr_bank,
  input  logic [6:0]                            os_wr_addr,
  input  logic [WORD_W-1:0]                     os_wr_data,
  input  logic [1:0]                            os_bank_done,
  output logic [1:0]                            os_bank_free
);

  // own reset pipeline, as a partition has
  logic [RESET_STAGES-1:0] reset_stage_n;
  logic                    local_rst_n;

  always @(posedge core_clk) begin
    reset_stage_n <= {reset_stage_n[RESET_STAGES-2:0], core_rst_n};
  end

  assign local_rst_n = reset_stage_n[RESET_STAGES-1];

  assign scan_out = '0;
  assign mesh_n_in_credit = local_rst_n;
  assign mesh_n_out_valid = local_rst_n;
  assign mesh_e_in_credit = local_rst_n;
  assign mesh_e_out_valid = local_rst_n;
  assign mesh_s_in_credit = local_rst_n;
  assign mesh_s_out_valid = local_rst_n;
  assign mesh_w_in_credit = local_rst_n;
  assign mesh_w_out_valid = local_rst_n;
  assign fab_in_ready = local_rst_n;
  assign fab_out_valid = local_rst_n;
  assign mesh_n_out_data = '0;
  assign mesh_e_out_data = '0;
  assign mesh_s_out_data = '0;
  assign mesh_w_out_data = '0;
  assign fab_out_data = '0;

  int          tokens [CLUSTERS];
  int          release_timer [2];
  int          release_delay = 30;
  int          ready_chance = 3;
  int          bank_words [2];
  logic [63:0] words [2][$];
  logic [63:0] received[$];
  int          requests[$];
  int          errors = 0;

  logic        lucky;

  always @(negedge core_clk) begin
    lucky = $urandom_range(0, ready_chance) != 0;
  end

  // no fill request is taken while the router is in reset, as the router's
  // registered ready is low then
  assign gbf_ready = local_rst_n && gbf_valid && (tokens[gbf_cluster] > 0) && lucky;

  always @(posedge core_clk) begin
    clu_fill_valid <= '0;
    clu_fill_flit <= '0;

    if (!local_rst_n) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        tokens[c] <= 2;
      end
      os_bank_free <= 2'b11;
      release_timer[0] = -1;
      release_timer[1] = -1;
      words[0].delete();
      words[1].delete();
    end else begin
      // tokens change after the edge, as registers do
      for (int c = 0; c < CLUSTERS; c++) begin
        tokens[c] <= tokens[c] + int'(clu_act_free[c]) - int'(gbf_valid && gbf_ready && (gbf_cluster == 2'(c)));
      end

      // a fill is one header-only packet here
      if (gbf_valid && gbf_ready) begin
        requests.push_back({gbf_cluster, gbf_addr, gbf_len});
        clu_fill_valid[gbf_cluster] <= 1'b1;
        clu_fill_flit[FLIT_W*gbf_cluster + FLIT_LAST_BIT] <= 1'b1;
      end

      if (os_wr_valid) begin
        if (!os_bank_free[os_wr_bank] || os_wr_addr != 7'(words[os_wr_bank].size())) begin
          $display("ERROR staging write bank %0d address %0d", os_wr_bank, os_wr_addr);
          errors++;
        end
        words[os_wr_bank].push_back(os_wr_data);
      end

      for (int b = 0; b < 2; b++) begin
        if (os_bank_done[b]) begin
          bank_words[b] = words[b].size();
          foreach (words[b][i]) begin
            received.push_back(words[b][i]);
          end
          words[b].delete();
          os_bank_free[b] <= 1'b0;
          release_timer[b] = release_delay;
        end else if (release_timer[b] == 0) begin
          os_bank_free[b] <= 1'b1;
          release_timer[b] = -1;
        end else if (release_timer[b] > 0) begin
          release_timer[b]--;
        end
      end
    end
  end

endmodule
