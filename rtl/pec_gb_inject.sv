module pec_gb_inject
  import pec_pkg::*;
#(
  parameter int CREDITS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           tile_x,
  input  logic [1:0]           tile_y,

  input  logic                 gbf_valid,
  output logic                 gbf_ready,
  input  logic [1:0]           gbf_cluster,
  input  logic [GB_ADDR_W-1:0] gbf_addr,
  input  logic [7:0]           gbf_len,
  input  logic [6:0]           gbf_dst_addr,
  input  logic [CLUSTERS-1:0]  act_free,

  output logic [GB_ADDR_W-1:0] fill_read_addr,
  output logic                 fill_read_request,
  input  logic                 fill_read_free,
  output logic                 fill_read_issue,
  input  logic [4*WORD_W-1:0]  read_data,

  input  logic                 send_valid,
  input  logic [FLIT_W-1:0]    send_flit,
  output logic                 send_ready,

  input  logic                 credit_return,
  output logic                 inject_valid,
  output logic [FLIT_W-1:0]    inject_flit
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                 fill_busy;
  logic                 fill_header;
  logic [7:0]           fill_left;
  logic [GB_ADDR_W-1:0] fill_addr;
  logic [1:0]           fill_cluster;
  logic [6:0]           fill_dst;
  logic                 fill_accept;
  logic                 request_take;
  logic                 request_valid;
  logic [1:0]           request_cluster;
  logic [GB_ADDR_W-1:0] request_addr;
  logic [7:0]           request_len;
  logic [6:0]           request_dst;
  logic [1:0]           tokens [CLUSTERS];
  logic                 token_ok;
  logic                 fill_done;

  logic                 pending;
  logic                 pending_last;
  logic [1:0]           pending_bank;

  logic                 owner_fill;
  logic                 owner_send;
  logic                 port_free;
  logic                 pick_fill;
  logic                 pick_send;
  logic                 fill_active;
  logic                 send_go;

  logic [CREDIT_W-1:0]  credits;
  logic                 credit_ok;
  logic                 header_go;
  logic                 commit;

  logic [9:0]           fill_route;
  logic [WORD_W-1:0]    pending_word;
  logic [FLIT_W-1:0]    next_flit;
  logic                 load;
  logic                 gated_clk;

  // fill requests, registered at the edge
  // a request waits here for its cluster's fill token, never in the global buffer input, where it would
  // hold up the fabric packets and the staging read that the cluster needs to free a bank
  assign request_take = gbf_valid & gbf_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      gbf_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      gbf_ready <= ~(request_take | request_valid | (fill_busy & ~fill_done));
      request_valid <= request_take | (request_valid & ~fill_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_cluster <= gbf_cluster;
      request_addr <= gbf_addr;
      request_len <= gbf_len;
      request_dst <= gbf_dst_addr;
    end
  end

  // fill tokens, two for each cluster, one spent as the fill engine takes a request
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_token
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tokens[c] <= 2'd2;
      end else begin
        tokens[c] <= tokens[c] - 2'(fill_accept && request_cluster == 2'(c)) + 2'(act_free[c]);
      end
    end
  end

  assign token_ok = tokens[request_cluster] != 2'd0;
  assign fill_accept = request_valid & token_ok;

  // packet ownership of the port
  // a fill goes first and a send takes the port while the fill engine is idle, which it is for at least a
  // cycle between requests, and the port stays with the fill while its last read is in flight, so that no
  // send flit meets the read data
  assign port_free = ~owner_fill & ~owner_send & ~pending;
  assign pick_fill = port_free & fill_busy;
  assign pick_send = port_free & ~fill_busy & send_valid;
  assign fill_active = owner_fill | pick_fill;

  assign credit_ok = credits != '0;
  assign header_go = fill_active & fill_header & credit_ok;
  assign fill_read_addr = fill_addr;
  assign fill_read_request = fill_busy & ~fill_header;
  assign fill_read_issue = fill_read_request & credit_ok & fill_read_free;
  assign send_ready = (owner_send | (port_free & ~fill_busy)) & credit_ok;
  assign send_go = send_ready & send_valid;
  assign commit = header_go | fill_read_issue | send_go;
  assign fill_done = (header_go & (fill_left == 8'd0)) | (fill_read_issue & (fill_left == 8'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(commit) + CREDIT_W'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_fill <= 1'b0;
      owner_send <= 1'b0;
    end else begin
      owner_fill <= fill_active & ~fill_done;
      owner_send <= (owner_send | pick_send) & ~(send_go & send_flit[FLIT_LAST_BIT]);
    end
  end

  // fill engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
    end else if (fill_accept) begin
      fill_busy <= 1'b1;
    end else if (fill_done) begin
      fill_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_header <= 1'b1;
      fill_left <= request_len;
      fill_addr <= request_addr;
      fill_cluster <= request_cluster;
      fill_dst <= request_dst;
    end else begin
      if (header_go) begin
        fill_header <= 1'b0;
      end
      if (fill_read_issue) begin
        fill_left <= fill_left - 1'b1;
        fill_addr <= fill_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= fill_read_issue;
    end
  end

  always_ff @(posedge clk) begin
    pending_last <= fill_left == 8'd1;
    pending_bank <= fill_addr[1:0];
  end

  // injection register
  assign fill_route = {KIND_ACT_FILL, 1'b0, fill_cluster, tile_y, tile_x};
  assign pending_word = read_data[pending_bank*WORD_W +: WORD_W];

  // the send select is the port owner rather than send_go, which is later
  always_comb begin
    if (pending) begin
      next_flit = {pending_last, fill_route, pending_word};
    end else if (owner_send | pick_send) begin
      next_flit = send_flit;
    end else begin
      next_flit = {fill_left == 8'd0, fill_route, {(WORD_W - 7){1'b0}}, fill_dst};
    end
  end

  assign load = pending | header_go | send_go;

  pec_clock_gate u_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    inject_flit <= next_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
    end else begin
      inject_valid <= load;
    end
  end

endmodule
