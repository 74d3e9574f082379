module pec_fabric_in
  import pec_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             fab_in_valid,
  input  logic [FAB_W-1:0] fab_in_data,
  output logic             fab_in_ready,

  output logic             head_valid,
  output logic [FAB_W-1:0] head_data,
  input  logic             pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               edge_valid;
  logic [FAB_W-1:0]   edge_data;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W:0]   count_next;
  logic               taken;

  // edge register
  assign taken = fab_in_valid & fab_in_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= fab_in_data;
  end

  // ready is registered, so it promises room for the word taken next and the one held at the edge
  assign count_next = {1'b0, count} + (COUNT_W + 1)'(edge_valid) - (COUNT_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fab_in_ready <= 1'b0;
    end else begin
      fab_in_ready <= (count_next + (COUNT_W + 1)'(taken)) < (COUNT_W + 1)'(DEPTH);
    end
  end

  pec_router_fifo #(
    .WIDTH(FAB_W),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(edge_valid),
    .push_data(edge_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .count(count)
  );

endmodule
