module pec_gb_write
  import pec_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 flit_valid,
  input  logic [FLIT_W-1:0]    flit,
  output logic                 credit_return,

  output logic                 write_valid,
  output logic [GB_ADDR_W-1:0] write_addr,
  output logic [WORD_W-1:0]    write_data,
  input  logic                 write_done
);

  localparam int OWED_W = $clog2(DEPTH + 1);

  logic                 in_packet;
  logic [GB_ADDR_W-1:0] addr;
  logic                 header;
  logic                 push;

  logic unused_count;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic [OWED_W-1:0]          owed;
  logic [OWED_W-1:0]          due;

  assign header = flit_valid & ~in_packet;
  assign push = flit_valid & in_packet;

  // the header sets the address and takes no queue entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (flit_valid) begin
      in_packet <= ~flit[FLIT_LAST_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      addr <= flit[GB_ADDR_W-1:0];
    end else if (push) begin
      addr <= addr + 1'b1;
    end
  end

  pec_router_fifo #(
    .WIDTH(GB_ADDR_W + WORD_W),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({addr, flit[WORD_W-1:0]}),
    .pop(write_done),
    .head_valid(write_valid),
    .head_data({write_addr, write_data}),
    .count(count)
  );

  assign unused_count = ^count;

  // credits go back a cycle late to keep the bank arbitration out of the allocator's counter
  // a header can arrive in the cycle in which the word before it is written, and as one credit goes back
  // a cycle, the second is owed and returned later
  assign due = owed + OWED_W'(header) + OWED_W'(write_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      credit_return <= 1'b0;
    end else begin
      owed <= due - OWED_W'(due != '0);
      credit_return <= due != '0;
    end
  end

endmodule
