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

  localparam int INPUTS = 5;
  localparam int OUTPUTS = 9;
  localparam int GB_PORT = 4;
  localparam int GB_OUTPUT = 8;
  localparam int GB_INPUT_DEPTH = 5;
  localparam int GB_WRITE_DEPTH = 5;

  // turns that x-first routing makes, one row for each input (N E S W GB), with the outputs
  // N E S W C0 C1 C2 C3 GB in bits 0 to 8
  localparam logic [OUTPUTS-1:0] LEGAL [INPUTS] = '{9'h1f4, 9'h1fd, 9'h1f1, 9'h1f7, 9'h1ff};

  function automatic logic [INPUTS-1:0] legal_inputs(input logic [3:0] output_index);
    for (int i = 0; i < INPUTS; i++) begin
      legal_inputs[i] = LEGAL[i][output_index];
    end
  endfunction

  logic                     port_rst_n;
  logic                     rst_n;
  logic [1:0]               position_x;
  logic [1:0]               position_y;

  logic [3:0]               mesh_in_valid;
  logic [FLIT_W-1:0]        mesh_in_data [4];
  logic [3:0]               mesh_out_credit;
  logic [3:0]               mesh_in_credit;
  logic [3:0]               mesh_out_valid;
  logic [FLIT_W-1:0]        mesh_out_data [4];
  logic [3:0]               edge_valid;
  logic [FLIT_W-1:0]        edge_flit [4];
  logic [3:0]               edge_credit;
  logic [CLUSTERS-1:0]      act_free;
  logic [CLUSTERS-1:0]      wgt_ready;

  logic [INPUTS-1:0]        flit_valid;
  logic [FLIT_W-1:0]        flit [INPUTS];
  logic [OUTPUTS-1:0]       input_request [INPUTS];
  logic [INPUTS-1:0]        head_header;
  logic [INPUTS-1:0]        head_wgt;
  logic [INPUTS-1:0]        head_last;
  logic [INPUTS-1:0]        pop;
  logic [INPUTS-1:0]        granted;
  logic [INPUTS*FLIT_W-1:0] switch_flit;
  logic [INPUTS-1:0]        request [OUTPUTS];
  logic [INPUTS-1:0]        grant [OUTPUTS];
  logic [OUTPUTS-1:0]       credit_return;
  logic [OUTPUTS-1:0]       out_valid;
  logic [FLIT_W-1:0]        out_flit [OUTPUTS];
  logic                     gb_credit;

  logic                     gb_write_valid;
  logic [GB_ADDR_W-1:0]     gb_write_addr;
  logic [WORD_W-1:0]        gb_write_data;
  logic                     gb_write_done;
  logic                     gb_write_credit;
  logic                     fab_write_valid;
  logic [GB_ADDR_W-2:0]     fab_write_pair;
  logic [FAB_W-1:0]         fab_write_data;
  logic [GB_ADDR_W-2:0]     fab_read_pair;
  logic                     fab_read_free;
  logic                     fab_read_issue;
  logic [GB_ADDR_W-1:0]     fill_read_addr;
  logic                     fill_read_request;
  logic                     fill_read_free;
  logic                     fill_read_issue;
  logic [4*WORD_W-1:0]      gb_read_data;
  logic                     send_valid;
  logic [FLIT_W-1:0]        send_flit;
  logic                     send_ready;

  logic                     os_read_bank;
  logic [6:0]               os_read_addr;
  logic                     os_read_free;
  logic                     os_read_issue;
  logic [2*WORD_W-1:0]      os_read_data;
  logic [1:0]               os_release;

  logic                     unused_scan;

  // the port registers leave reset a cycle before the rest of the router, so that a transfer in the
  // first cycle after reset is taken
  pec_reset_pipe #(
    .STAGES(RESET_STAGES - 1)
  ) u_reset_pipe (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(port_rst_n)
  );

  always_ff @(posedge core_clk) begin
    rst_n <= port_rst_n;
  end

  // tile position, static, registered so that route computation starts at a flop
  always_ff @(posedge core_clk) begin
    position_x <= tile_x;
    position_y <= tile_y;
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // mesh links, in the order N E S W
  assign mesh_in_valid = {mesh_w_in_valid, mesh_s_in_valid, mesh_e_in_valid, mesh_n_in_valid};
  assign mesh_in_data[0] = mesh_n_in_data;
  assign mesh_in_data[1] = mesh_e_in_data;
  assign mesh_in_data[2] = mesh_s_in_data;
  assign mesh_in_data[3] = mesh_w_in_data;
  assign mesh_out_credit = {mesh_w_out_credit, mesh_s_out_credit, mesh_e_out_credit, mesh_n_out_credit};

  assign mesh_n_in_credit = mesh_in_credit[0];
  assign mesh_e_in_credit = mesh_in_credit[1];
  assign mesh_s_in_credit = mesh_in_credit[2];
  assign mesh_w_in_credit = mesh_in_credit[3];
  assign mesh_n_out_valid = mesh_out_valid[0];
  assign mesh_e_out_valid = mesh_out_valid[1];
  assign mesh_s_out_valid = mesh_out_valid[2];
  assign mesh_w_out_valid = mesh_out_valid[3];
  assign mesh_n_out_data = mesh_out_data[0];
  assign mesh_e_out_data = mesh_out_data[1];
  assign mesh_s_out_data = mesh_out_data[2];
  assign mesh_w_out_data = mesh_out_data[3];

  // edge registers
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      edge_valid <= '0;
      edge_credit <= '0;
      mesh_in_credit <= '0;
      act_free <= '0;
      wgt_ready <= '0;
    end else begin
      edge_valid <= mesh_in_valid;
      edge_credit <= mesh_out_credit;
      mesh_in_credit <= pop[3:0];
      act_free <= clu_act_free;
      wgt_ready <= clu_wgt_ready;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_edge
    always_ff @(posedge core_clk) begin
      edge_flit[s] <= mesh_in_data[s];
    end
  end

  // input ports
  assign flit_valid[3:0] = edge_valid;

  for (genvar i = 0; i < 4; i++) begin : g_mesh_flit
    assign flit[i] = edge_flit[i];
  end

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    pec_router_input #(
      .DEPTH(i == GB_PORT ? GB_INPUT_DEPTH : MESH_BUFFER_DEPTH),
      .LEGAL_OUTPUTS(LEGAL[i])
    ) u_input (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .tile_x(position_x),
      .tile_y(position_y),
      .flit_valid(flit_valid[i]),
      .flit(flit[i]),
      .grant(granted[i]),
      .request(input_request[i]),
      .head_header(head_header[i]),
      .head_wgt(head_wgt[i]),
      .head_last(head_last[i]),
      .pop(pop[i]),
      .switch_flit(switch_flit[i*FLIT_W +: FLIT_W])
    );
  end

  // requests and grants
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_request
    for (genvar i = 0; i < INPUTS; i++) begin : g_input
      assign request[o][i] = input_request[i][o];
    end
  end

  always_comb begin
    granted = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      granted = granted | grant[o];
    end
  end

  // outputs
  assign credit_return = {gb_write_credit, 4'b0, edge_credit};

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    localparam bit IS_CLUSTER = o >= 4 && o < GB_OUTPUT;
    localparam int CLUSTER = IS_CLUSTER ? o - 4 : 0;

    pec_router_output #(
      .INPUTS(INPUTS),
      .LEGAL_INPUTS(legal_inputs(4'(o))),
      .CREDITS(o < 4 ? MESH_BUFFER_DEPTH : (o == GB_OUTPUT ? GB_WRITE_DEPTH : 0)),
      .WEIGHT_GATE(IS_CLUSTER)
    ) u_output (
      .clk(core_clk),
      .rst_n(rst_n),
      .port_rst_n(port_rst_n),
      .scan_en(scan_en),
      .request(request[o]),
      .header(head_header),
      .last(head_last),
      .wgt(head_wgt),
      .grant(grant[o]),
      .credit_return(credit_return[o]),
      .wgt_ready(IS_CLUSTER & wgt_ready[CLUSTER]),
      .switch_flit(switch_flit),
      .out_valid(out_valid[o]),
      .out_flit(out_flit[o])
    );
  end

  assign mesh_out_valid = out_valid[3:0];
  assign clu_fill_valid = out_valid[GB_OUTPUT-1:4];

  for (genvar o = 0; o < 4; o++) begin : g_link_out
    assign mesh_out_data[o] = out_flit[o];
    assign clu_fill_flit[o*FLIT_W +: FLIT_W] = out_flit[o+4];
  end

  // global buffer
  pec_gb_write #(
    .DEPTH(GB_WRITE_DEPTH)
  ) u_gb_write (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flit_valid(out_valid[GB_OUTPUT]),
    .flit(out_flit[GB_OUTPUT]),
    .credit_return(gb_write_credit),
    .write_valid(gb_write_valid),
    .write_addr(gb_write_addr),
    .write_data(gb_write_data),
    .write_done(gb_write_done)
  );

  pec_gb u_gb (
    .clk(core_clk),
    .test_mode(test_mode),
    .fab_write_valid(fab_write_valid),
    .fab_write_pair(fab_write_pair),
    .fab_write_data(fab_write_data),
    .mesh_write_valid(gb_write_valid),
    .mesh_write_addr(gb_write_addr),
    .mesh_write_data(gb_write_data),
    .mesh_write_done(gb_write_done),
    .fill_read_addr(fill_read_addr),
    .fill_read_request(fill_read_request),
    .fill_read_free(fill_read_free),
    .fill_read_issue(fill_read_issue),
    .fab_read_pair(fab_read_pair),
    .fab_read_free(fab_read_free),
    .fab_read_issue(fab_read_issue),
    .read_data(gb_read_data)
  );

  // packets into the global buffer port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gb_credit <= 1'b0;
    end else begin
      gb_credit <= pop[GB_PORT];
    end
  end

  pec_gb_inject #(
    .CREDITS(GB_INPUT_DEPTH)
  ) u_gb_inject (
    .clk(core_clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .tile_x(position_x),
    .tile_y(position_y),
    .gbf_valid(gbf_valid),
    .gbf_ready(gbf_ready),
    .gbf_cluster(gbf_cluster),
    .gbf_addr(gbf_addr),
    .gbf_len(gbf_len),
    .gbf_dst_addr(gbf_dst_addr),
    .act_free(act_free),
    .fill_read_addr(fill_read_addr),
    .fill_read_request(fill_read_request),
    .fill_read_free(fill_read_free),
    .fill_read_issue(fill_read_issue),
    .read_data(gb_read_data),
    .send_valid(send_valid),
    .send_flit(send_flit),
    .send_ready(send_ready),
    .credit_return(gb_credit),
    .inject_valid(flit_valid[GB_PORT]),
    .inject_flit(flit[GB_PORT])
  );

  // output staging
  pec_os u_os (
    .clk(core_clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .os_wr_valid(os_wr_valid),
    .os_wr_bank(os_wr_bank),
    .os_wr_addr(os_wr_addr),
    .os_wr_data(os_wr_data),
    .os_bank_done(os_bank_done),
    .os_bank_free(os_bank_free),
    .read_bank(os_read_bank),
    .read_addr(os_read_addr),
    .read_free(os_read_free),
    .read_issue(os_read_issue),
    .read_data(os_read_data),
    .release_bank(os_release)
  );

  // fabric port
  pec_fabric u_fabric (
    .clk(core_clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_ready(fab_in_ready),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_ready(fab_out_ready),
    .gb_write_valid(fab_write_valid),
    .gb_write_pair(fab_write_pair),
    .gb_write_data(fab_write_data),
    .gb_read_pair(fab_read_pair),
    .gb_read_free(fab_read_free),
    .gb_read_issue(fab_read_issue),
    .gb_read_data(gb_read_data),
    .os_read_bank(os_read_bank),
    .os_read_addr(os_read_addr),
    .os_read_free(os_read_free),
    .os_read_issue(os_read_issue),
    .os_read_data(os_read_data),
    .os_release(os_release),
    .send_valid(send_valid),
    .send_flit(send_flit),
    .send_ready(send_ready)
  );

endmodule
