module pec_cluster
  import pec_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SCAN_CHAINS_PART-1:0]           scan_in,
  output logic [SCAN_CHAINS_PART-1:0]           scan_out,

  // fill link from the router
  input  logic                                  fill_valid,
  input  logic [FLIT_W-1:0]                     fill_flit,
  output logic                                  fill_act_free,
  output logic                                  fill_wgt_ready,

  // pass descriptors from the sequencer
  input  logic                                  pass_valid,
  input  logic [PASS_DESC_W-1:0]                pass_desc,
  output logic                                  pass_ready,

  // drain to the reduction
  output logic [PES_PER_CLUSTER-1:0]            drain_valid,
  output logic [PES_PER_CLUSTER*PSUM_W-1:0]     drain_data,
  output logic [PES_PER_CLUSTER-1:0]            drain_last,
  input  logic [PES_PER_CLUSTER-1:0]            drain_ready,

  // products issued this cycle
  output logic [3:0]                            mac_count
);

endmodule
