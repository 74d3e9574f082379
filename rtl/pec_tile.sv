module pec_tile
  import pec_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  cfg_clk,
  input  logic                                  core_rst_n,
  input  logic                                  cfg_rst_n,

  input  logic [1:0]                            tile_x,
  input  logic [1:0]                            tile_y,

  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SCAN_CHAINS_TILE-1:0]           scan_in,
  output logic [SCAN_CHAINS_TILE-1:0]           scan_out,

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

  // fabric port to the DMA spine
  input  logic                                  fab_in_valid,
  input  logic [FAB_W-1:0]                      fab_in_data,
  output logic                                  fab_in_ready,
  output logic                                  fab_out_valid,
  output logic [FAB_W-1:0]                      fab_out_data,
  input  logic                                  fab_out_ready,

  // AXI4-Lite slave, cfg_clk
  input  logic                                  axi_awvalid,
  output logic                                  axi_awready,
  input  logic [11:0]                           axi_awaddr,
  input  logic                                  axi_wvalid,
  output logic                                  axi_wready,
  input  logic [31:0]                           axi_wdata,
  input  logic [3:0]                            axi_wstrb,
  output logic                                  axi_bvalid,
  input  logic                                  axi_bready,
  output logic [1:0]                            axi_bresp,
  input  logic                                  axi_arvalid,
  output logic                                  axi_arready,
  input  logic [11:0]                           axi_araddr,
  output logic                                  axi_rvalid,
  input  logic                                  axi_rready,
  output logic [31:0]                           axi_rdata,
  output logic [1:0]                            axi_rresp,

  output logic                                  irq
);

endmodule
