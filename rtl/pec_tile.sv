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

  localparam int P = PES_PER_CLUSTER;
  localparam int OUTPUT_SLOTS = 4;

  // resets: the first stage is a flop of its own, as the port gating reads it
  logic core_rst_sampled_n;
  logic cfg_rst_sampled_n;
  logic core_rst_local_n;
  logic cfg_rst_local_n;

  always_ff @(posedge core_clk) begin
    core_rst_sampled_n <= core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_sampled_n <= cfg_rst_n;
  end

  pec_reset_pipe #(
    .STAGES(RESET_STAGES - 1)
  ) u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_sampled_n),
    .rst_n_out(core_rst_local_n)
  );

  pec_reset_pipe #(
    .STAGES(RESET_STAGES - 1)
  ) u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_sampled_n),
    .rst_n_out(cfg_rst_local_n)
  );

  // router
  logic                        router_mesh_n_in_credit;
  logic                        router_mesh_n_out_valid;
  logic                        router_mesh_e_in_credit;
  logic                        router_mesh_e_out_valid;
  logic                        router_mesh_s_in_credit;
  logic                        router_mesh_s_out_valid;
  logic                        router_mesh_w_in_credit;
  logic                        router_mesh_w_out_valid;
  logic                        router_fab_in_ready;
  logic                        router_fab_out_valid;

  logic [CLUSTERS-1:0]         fill_valid;
  logic [CLUSTERS*FLIT_W-1:0]  fill_flit;
  logic [CLUSTERS-1:0]         act_free;
  logic [CLUSTERS-1:0]         wgt_ready;

  logic                        gbf_valid;
  logic                        gbf_ready;
  logic [1:0]                  gbf_cluster;
  logic [GB_ADDR_W-1:0]        gbf_addr;
  logic [7:0]                  gbf_len;
  logic [6:0]                  gbf_dst_addr;

  logic                        os_wr_valid;
  logic                        os_wr_bank;
  logic [6:0]                  os_wr_addr;
  logic [WORD_W-1:0]           os_wr_data;
  logic [1:0]                  os_bank_done;
  logic [1:0]                  os_bank_free;

  pec_router u_router (
    .core_clk(core_clk),
    .core_rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[4*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .mesh_n_in_valid(mesh_n_in_valid),
    .mesh_n_in_data(mesh_n_in_data),
    .mesh_n_in_credit(router_mesh_n_in_credit),
    .mesh_n_out_valid(router_mesh_n_out_valid),
    .mesh_n_out_data(mesh_n_out_data),
    .mesh_n_out_credit(mesh_n_out_credit),
    .mesh_e_in_valid(mesh_e_in_valid),
    .mesh_e_in_data(mesh_e_in_data),
    .mesh_e_in_credit(router_mesh_e_in_credit),
    .mesh_e_out_valid(router_mesh_e_out_valid),
    .mesh_e_out_data(mesh_e_out_data),
    .mesh_e_out_credit(mesh_e_out_credit),
    .mesh_s_in_valid(mesh_s_in_valid),
    .mesh_s_in_data(mesh_s_in_data),
    .mesh_s_in_credit(router_mesh_s_in_credit),
    .mesh_s_out_valid(router_mesh_s_out_valid),
    .mesh_s_out_data(mesh_s_out_data),
    .mesh_s_out_credit(mesh_s_out_credit),
    .mesh_w_in_valid(mesh_w_in_valid),
    .mesh_w_in_data(mesh_w_in_data),
    .mesh_w_in_credit(router_mesh_w_in_credit),
    .mesh_w_out_valid(router_mesh_w_out_valid),
    .mesh_w_out_data(mesh_w_out_data),
    .mesh_w_out_credit(mesh_w_out_credit),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_ready(router_fab_in_ready),
    .fab_out_valid(router_fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_ready(fab_out_ready),
    .clu_fill_valid(fill_valid),
    .clu_fill_flit(fill_flit),
    .clu_act_free(act_free),
    .clu_wgt_ready(wgt_ready),
    .gbf_valid(gbf_valid),
    .gbf_ready(gbf_ready),
    .gbf_cluster(gbf_cluster),
    .gbf_addr(gbf_addr),
    .gbf_len(gbf_len),
    .gbf_dst_addr(gbf_dst_addr),
    .os_wr_valid(os_wr_valid),
    .os_wr_bank(os_wr_bank),
    .os_wr_addr(os_wr_addr),
    .os_wr_data(os_wr_data),
    .os_bank_done(os_bank_done),
    .os_bank_free(os_bank_free)
  );

  // ports stay quiet from the edge that samples a reset pin low
  assign mesh_n_in_credit = router_mesh_n_in_credit & core_rst_sampled_n;
  assign mesh_n_out_valid = router_mesh_n_out_valid & core_rst_sampled_n;
  assign mesh_e_in_credit = router_mesh_e_in_credit & core_rst_sampled_n;
  assign mesh_e_out_valid = router_mesh_e_out_valid & core_rst_sampled_n;
  assign mesh_s_in_credit = router_mesh_s_in_credit & core_rst_sampled_n;
  assign mesh_s_out_valid = router_mesh_s_out_valid & core_rst_sampled_n;
  assign mesh_w_in_credit = router_mesh_w_in_credit & core_rst_sampled_n;
  assign mesh_w_out_valid = router_mesh_w_out_valid & core_rst_sampled_n;
  assign fab_in_ready = router_fab_in_ready & core_rst_sampled_n;
  assign fab_out_valid = router_fab_out_valid & core_rst_sampled_n;

  // clusters
  logic [CLUSTERS-1:0]          pass_valid;
  logic [CLUSTERS-1:0]          pass_ready;
  logic [PASS_DESC_W-1:0]       pass_desc;
  logic [CLUSTERS*P-1:0]        drain_valid;
  logic [CLUSTERS*P*PSUM_W-1:0] drain_data;
  logic [CLUSTERS*P-1:0]        drain_last;
  logic [CLUSTERS*P-1:0]        drain_ready;
  logic [CLUSTERS*4-1:0]        mac_count;

  pec_cluster u_cluster0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[0*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .fill_valid(fill_valid[0]),
    .fill_flit(fill_flit[0*FLIT_W +: FLIT_W]),
    .fill_act_free(act_free[0]),
    .fill_wgt_ready(wgt_ready[0]),
    .pass_valid(pass_valid[0]),
    .pass_desc(pass_desc),
    .pass_ready(pass_ready[0]),
    .drain_valid(drain_valid[0*P +: P]),
    .drain_data(drain_data[0*P*PSUM_W +: P*PSUM_W]),
    .drain_last(drain_last[0*P +: P]),
    .drain_ready(drain_ready[0*P +: P]),
    .mac_count(mac_count[0*4 +: 4])
  );

  pec_cluster u_cluster1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[1*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .fill_valid(fill_valid[1]),
    .fill_flit(fill_flit[1*FLIT_W +: FLIT_W]),
    .fill_act_free(act_free[1]),
    .fill_wgt_ready(wgt_ready[1]),
    .pass_valid(pass_valid[1]),
    .pass_desc(pass_desc),
    .pass_ready(pass_ready[1]),
    .drain_valid(drain_valid[1*P +: P]),
    .drain_data(drain_data[1*P*PSUM_W +: P*PSUM_W]),
    .drain_last(drain_last[1*P +: P]),
    .drain_ready(drain_ready[1*P +: P]),
    .mac_count(mac_count[1*4 +: 4])
  );

  pec_cluster u_cluster2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[2*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .fill_valid(fill_valid[2]),
    .fill_flit(fill_flit[2*FLIT_W +: FLIT_W]),
    .fill_act_free(act_free[2]),
    .fill_wgt_ready(wgt_ready[2]),
    .pass_valid(pass_valid[2]),
    .pass_desc(pass_desc),
    .pass_ready(pass_ready[2]),
    .drain_valid(drain_valid[2*P +: P]),
    .drain_data(drain_data[2*P*PSUM_W +: P*PSUM_W]),
    .drain_last(drain_last[2*P +: P]),
    .drain_ready(drain_ready[2*P +: P]),
    .mac_count(mac_count[2*4 +: 4])
  );

  pec_cluster u_cluster3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[3*SCAN_CHAINS_PART +: SCAN_CHAINS_PART]),
    .fill_valid(fill_valid[3]),
    .fill_flit(fill_flit[3*FLIT_W +: FLIT_W]),
    .fill_act_free(act_free[3]),
    .fill_wgt_ready(wgt_ready[3]),
    .pass_valid(pass_valid[3]),
    .pass_desc(pass_desc),
    .pass_ready(pass_ready[3]),
    .drain_valid(drain_valid[3*P +: P]),
    .drain_data(drain_data[3*P*PSUM_W +: P*PSUM_W]),
    .drain_last(drain_last[3*P +: P]),
    .drain_ready(drain_ready[3*P +: P]),
    .mac_count(mac_count[3*4 +: 4])
  );

  // top scan chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS_TILE-1 -: SCAN_CHAINS_TOP] = '0;

  // inputs left unread: the top's scan inputs, and the byte offset of the
  // register addresses, which sit at word addresses
  logic unused_inputs;
  assign unused_inputs = &{1'b0, scan_in[SCAN_CHAINS_TILE-1 -: SCAN_CHAINS_TOP], axi_awaddr[1:0], axi_araddr[1:0]};

  // register bank
  logic                 busy;
  logic                 done_pulse;
  logic [1:0]           os_full;
  logic [1:0]           os_count_load;
  logic [15:0]          os_count;
  logic [15:0]          perf_peak;
  logic                 start_req;
  logic [2:0]           layer_log2s;
  logic [7:0]           layer_passes;
  logic [15:0]          layer_groups;
  logic [9:0]           act_base;
  logic [7:0]           act_words;
  logic [15:0]          quant_scale;
  logic [4:0]           quant_shift;
  logic [7:0]           quant_zero;
  logic [P*8-1:0]       wlist_base;
  logic [P*9-1:0]       wlist_len;
  logic [P-1:0]         wlist_sram;
  logic                 regs_awready;
  logic                 regs_wready;
  logic                 regs_bvalid;
  logic                 regs_arready;
  logic                 regs_rvalid;
  logic                 regs_irq;

  pec_regs u_regs (
    .cfg_clk(cfg_clk),
    .rst_n(cfg_rst_local_n),
    .port_open(cfg_rst_sampled_n),
    .awvalid(axi_awvalid),
    .awready(regs_awready),
    .awaddr(axi_awaddr[11:2]),
    .wvalid(axi_wvalid),
    .wready(regs_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(regs_bvalid),
    .bready(axi_bready),
    .arvalid(axi_arvalid),
    .arready(regs_arready),
    .araddr(axi_araddr[11:2]),
    .rvalid(regs_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .irq(regs_irq),
    .busy(busy),
    .core_reset(!core_rst_local_n),
    .done_set(done_pulse),
    .os_full(os_full),
    .os_count_load(os_count_load),
    .os_count(os_count),
    .perf_peak(perf_peak),
    .start_req(start_req),
    .layer_log2s(layer_log2s),
    .layer_passes(layer_passes),
    .layer_groups(layer_groups),
    .act_base(act_base),
    .act_words(act_words),
    .quant_scale(quant_scale),
    .quant_shift(quant_shift),
    .quant_zero(quant_zero),
    .wlist_base(wlist_base),
    .wlist_len(wlist_len),
    .wlist_sram(wlist_sram)
  );

  assign axi_awready = regs_awready & cfg_rst_sampled_n;
  assign axi_wready = regs_wready & cfg_rst_sampled_n;
  assign axi_bvalid = regs_bvalid & cfg_rst_sampled_n;
  assign axi_bresp = 2'b00;
  assign axi_arready = regs_arready & cfg_rst_sampled_n;
  assign axi_rvalid = regs_rvalid & cfg_rst_sampled_n;
  assign axi_rresp = 2'b00;
  assign irq = regs_irq & cfg_rst_sampled_n;

  // sequencer
  logic         layer_start;
  logic         layer_closed;
  logic [15:0]  shadow_groups;
  logic [15:0]  shadow_scale;
  logic [4:0]   shadow_shift;
  logic [7:0]   shadow_zero;

  pec_sequencer u_sequencer (
    .core_clk(core_clk),
    .rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .start_req(start_req),
    .layer_log2s(layer_log2s),
    .layer_passes(layer_passes),
    .layer_groups(layer_groups),
    .act_base(act_base),
    .act_words(act_words),
    .quant_scale(quant_scale),
    .quant_shift(quant_shift),
    .quant_zero(quant_zero),
    .wlist_base(wlist_base),
    .wlist_len(wlist_len),
    .wlist_sram(wlist_sram),
    .busy(busy),
    .done_pulse(done_pulse),
    .layer_start(layer_start),
    .layer_closed(layer_closed),
    .shadow_groups(shadow_groups),
    .shadow_scale(shadow_scale),
    .shadow_shift(shadow_shift),
    .shadow_zero(shadow_zero),
    .gbf_valid(gbf_valid),
    .gbf_ready(gbf_ready),
    .gbf_cluster(gbf_cluster),
    .gbf_addr(gbf_addr),
    .gbf_len(gbf_len),
    .gbf_dst_addr(gbf_dst_addr),
    .pass_valid(pass_valid),
    .pass_ready(pass_ready),
    .pass_desc(pass_desc)
  );

  // reduction
  logic             slot_done;
  logic             sum_valid;
  logic             sum_last;
  logic [P*RED_W-1:0] sum;

  pec_reduce #(
    .CREDITS(OUTPUT_SLOTS)
  ) u_reduce (
    .core_clk(core_clk),
    .rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_ready(drain_ready),
    .slot_done(slot_done),
    .sum_valid(sum_valid),
    .sum_last(sum_last),
    .sum(sum)
  );

  // requantize lanes
  logic [P-1:0]   lane_valid;
  logic [P-1:0]   lane_last;
  logic [P*8-1:0] lane_value;
  // the clip flags are for the saturation flag of a later stepping
  logic [P-1:0]   lane_clip_unused;

  for (genvar p = 0; p < P; p++) begin : gen_lane
    pec_requant u_requant (
      .core_clk(core_clk),
      .rst_n(core_rst_local_n),
      .scan_en(scan_en),
      .load(layer_start),
      .scale(shadow_scale),
      .shift(shadow_shift),
      .zero(shadow_zero),
      .in_valid(sum_valid),
      .in_last(sum_last),
      .in_sum(sum[RED_W*p +: RED_W]),
      .out_valid(lane_valid[p]),
      .out_last(lane_last[p]),
      .out_value(lane_value[8*p +: 8]),
      .out_clip(lane_clip_unused[p])
    );
  end

  // encoder
  pec_encoder #(
    .SLOTS(OUTPUT_SLOTS)
  ) u_encoder (
    .core_clk(core_clk),
    .rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .in_valid(&lane_valid),
    .in_last(&lane_last),
    .in_values(lane_value),
    .slot_done(slot_done),
    .layer_start(layer_start),
    .layer_groups(shadow_groups),
    .layer_closed(layer_closed),
    .os_bank_free(os_bank_free),
    .os_wr_valid(os_wr_valid),
    .os_wr_bank(os_wr_bank),
    .os_wr_addr(os_wr_addr),
    .os_wr_data(os_wr_data),
    .os_bank_done(os_bank_done),
    .os_full(os_full),
    .os_count_load(os_count_load),
    .os_count(os_count)
  );

  // performance
  pec_perf u_perf (
    .core_clk(core_clk),
    .rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .busy(busy),
    .layer_start(layer_start),
    .mac_count(mac_count),
    .peak(perf_peak)
  );

endmodule
