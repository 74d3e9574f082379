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

  // north mesh link
  input  logic                                  mesh_n_in_valid,
  input  logic [FLIT_W-1:0]                     mesh_n_in_data,
  output logic                                  mesh_n_in_credit,
  output logic                                  mesh_n_out_valid,
  output logic [FLIT_W-1:0]                     mesh_n_out_data,
  input  logic                                  mesh_n_out_credit,

  // east mesh link
  input  logic                                  mesh_e_in_valid,
  input  logic [FLIT_W-1:0]                     mesh_e_in_data,
  output logic                                  mesh_e_in_credit,
  output logic                                  mesh_e_out_valid,
  output logic [FLIT_W-1:0]                     mesh_e_out_data,
  input  logic                                  mesh_e_out_credit,

  // south mesh link
  input  logic                                  mesh_s_in_valid,
  input  logic [FLIT_W-1:0]                     mesh_s_in_data,
  output logic                                  mesh_s_in_credit,
  output logic                                  mesh_s_out_valid,
  output logic [FLIT_W-1:0]                     mesh_s_out_data,
  input  logic                                  mesh_s_out_credit,

  // west mesh link
  input  logic                                  mesh_w_in_valid,
  input  logic [FLIT_W-1:0]                     mesh_w_in_data,
  output logic                                  mesh_w_in_credit,
  output logic                                  mesh_w_out_valid,
  output logic [FLIT_W-1:0]                     mesh_w_out_data,
  input  logic                                  mesh_w_out_credit,

  // fabric port
  input  logic                                  fab_in_valid,
  input  logic [FAB_W-1:0]                      fab_in_data,
  output logic                                  fab_in_ready,
  output logic                                  fab_out_valid,
  output logic [FAB_W-1:0]                      fab_out_data,
  input  logic                                  fab_out_ready,

  // fill links to the clusters
  output logic [CLUSTERS-1:0]                   clu_fill_valid,
  output logic [CLUSTERS*FLIT_W-1:0]            clu_fill_flit,
  input  logic [CLUSTERS-1:0]                   clu_act_free,
  input  logic [CLUSTERS-1:0]                   clu_wgt_ready,

  // activation fill requests from the sequencer
  input  logic                                  gbf_valid,
  output logic                                  gbf_ready,
  input  logic [1:0]                            gbf_cluster,
  input  logic [GB_ADDR_W-1:0]                  gbf_addr,
  input  logic [7:0]                            gbf_len,
  input  logic [6:0]                            gbf_dst_addr,

  // output staging writes from the encoder
  input  logic                                  os_wr_valid,
  input  logic                                  os_wr_bank,
  input  logic [6:0]                            os_wr_addr,
  input  logic [WORD_W-1:0]                     os_wr_data,
  input  logic [1:0]                            os_bank_done,
  output logic [1:0]                            os_bank_free
);

endmodule
