module pec_router_input
  import pec_pkg::*;
#(
  parameter int         DEPTH = MESH_BUFFER_DEPTH,
  parameter logic [8:0] LEGAL_OUTPUTS = '1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        tile_x,
  input  logic [1:0]        tile_y,

  input  logic              flit_valid,
  input  logic [FLIT_W-1:0] flit,

  input  logic              grant,
  output logic [8:0]        request,
  output logic              head_header,
  output logic              head_wgt,
  output logic              head_last,
  output logic              pop,

  output logic [FLIT_W-1:0] switch_flit
);

  localparam logic [3:0] ROUTE_N = 4'd0;
  localparam logic [3:0] ROUTE_E = 4'd1;
  localparam logic [3:0] ROUTE_S = 4'd2;
  localparam logic [3:0] ROUTE_W = 4'd3;
  localparam logic [3:0] ROUTE_GB = 4'd8;
  localparam logic [3:0] ROUTE_DROP = 4'd15;
  localparam int ENTRY_W = FLIT_W + 5;

  logic [1:0]         dst_x;
  logic [1:0]         dst_y;
  logic [2:0]         dst_port;
  logic [2:0]         kind;
  logic [3:0]         route;
  logic [3:0]         write_route;

  logic [DEPTH-1:0]   write_ptr;
  logic [DEPTH-1:0]   read_ptr;
  logic [DEPTH-1:0]   next_ptr;
  logic [DEPTH-1:0]   switch_ptr;
  logic [DEPTH-1:0]   full;
  logic [ENTRY_W-1:0] entry [DEPTH];

  logic [5:0]         incoming_side;
  logic [5:0]         next_side;
  logic               pop_valid;
  logic [5:0]         pop_side;
  logic               stay_valid;
  logic [5:0]         stay_side;
  logic [3:0]         current_route;
  logic [3:0]         pop_route;
  logic [3:0]         stay_route;

  logic               head_valid;
  logic [5:0]         head_side;
  logic [3:0]         head_route;
  logic [9:0]         request_q;
  logic               in_packet;
  logic [3:0]         packet_route;
  logic               drop;

  // route computation, x first
  assign dst_x = flit[FLIT_DST_X_LSB +: 2];
  assign dst_y = flit[FLIT_DST_Y_LSB +: 2];
  assign dst_port = flit[FLIT_PORT_LSB +: 3];
  assign kind = flit[FLIT_KIND_LSB +: 3];

  always_comb begin
    if (dst_x > tile_x) begin
      route = ROUTE_E;
    end else if (dst_x < tile_x) begin
      route = ROUTE_W;
    end else if (dst_y > tile_y) begin
      route = ROUTE_S;
    end else if (dst_y < tile_y) begin
      route = ROUTE_N;
    end else if (dst_port[2]) begin
      route = ROUTE_GB;
    end else begin
      route = {2'b01, dst_port[1:0]};
    end
  end

  // a turn that x-first routing never makes would deadlock the mesh, so such a packet is dropped here
  assign write_route = LEGAL_OUTPUTS[route] ? route : ROUTE_DROP;

  // buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      full <= '0;
    end else begin
      if (flit_valid) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      full <= (full & ~(pop ? read_ptr : '0)) | (flit_valid ? write_ptr : '0);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               gated_clk;
    logic [ENTRY_W-1:0] value;

    pec_clock_gate u_gate (
      .clk(clk),
      .enable((flit_valid & write_ptr[e]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {incoming_side[5:1], flit};
    end

    assign entry[e] = value;
  end

  // the next head and its request are prepared from flops and the incoming flit, and pop only picks
  // between two candidates at the end of the allocation cycle, which keeps the allocation loop short
  assign next_ptr = {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
  assign incoming_side = {kind == KIND_WGT_FILL, write_route, flit[FLIT_LAST_BIT]};

  always_comb begin
    next_side = '0;
    for (int e = 0; e < DEPTH; e++) begin
      next_side = next_side | (next_ptr[e] ? entry[e][ENTRY_W-1:FLIT_LAST_BIT] : '0);
    end
  end

  assign pop_valid = |(full & next_ptr) | (flit_valid & |(write_ptr & next_ptr));
  assign pop_side = |(full & next_ptr) ? next_side : incoming_side;
  assign stay_valid = head_valid | flit_valid;
  assign stay_side = head_valid ? head_side : incoming_side;

  assign head_route = head_side[4:1];
  assign current_route = in_packet ? packet_route : head_route;
  assign pop_route = head_last ? pop_side[4:1] : current_route;
  assign stay_route = in_packet ? packet_route : stay_side[4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      in_packet <= 1'b0;
    end else if (pop) begin
      head_valid <= pop_valid;
      in_packet <= ~head_last;
    end else begin
      head_valid <= stay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_side <= pop_side;
    end else begin
      head_side <= stay_side;
    end
    if (pop && !in_packet) begin
      packet_route <= head_route;
    end
  end

  // request flops exist only for the turns this input can make, and for dropping
  for (genvar o = 0; o < 10; o++) begin : g_request
    localparam logic [3:0] CODE = o == 9 ? ROUTE_DROP : 4'(o);

    if (o == 9 || LEGAL_OUTPUTS[o % 9]) begin : g_legal
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          request_q[o] <= 1'b0;
        end else if (pop) begin
          request_q[o] <= pop_valid & (pop_route == CODE);
        end else begin
          request_q[o] <= stay_valid & (stay_route == CODE);
        end
      end
    end else begin : g_never
      assign request_q[o] = 1'b0;
    end
  end

  assign request = request_q[8:0];
  assign head_header = ~in_packet;
  assign head_wgt = head_side[5];
  assign head_last = head_side[0];
  assign drop = request_q[9];
  assign pop = grant | drop;

  // switch traversal reads the entry popped in the cycle before
  always_ff @(posedge clk) begin
    switch_ptr <= read_ptr;
  end

  always_comb begin
    switch_flit = '0;
    for (int e = 0; e < DEPTH; e++) begin
      switch_flit = switch_flit | (switch_ptr[e] ? entry[e][FLIT_W-1:0] : '0);
    end
  end

endmodule
