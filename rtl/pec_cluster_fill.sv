module pec_cluster_fill
  import pec_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  fill_valid,
  input  logic [FLIT_W-1:0]     fill_flit,

  // a pass has read its bank for the last time
  input  logic                  release_valid,
  input  logic                  release_bank,
  output logic [1:0]            act_filled,
  output logic [1:0]            act_started,
  output logic                  act_free,

  // SRAM writes
  output logic [1:0]            weight_write,
  output logic [1:0]            act_write,
  output logic [7:0]            write_address,
  output logic [WORD_W-1:0]     write_data
);

  // flits are registered at the port, without their route
  logic              flit_valid_q;
  logic [WORD_W-1:0] flit_data_q;
  logic [2:0]        kind_q;
  logic              last_q;
  logic              unused_route;

  assign unused_route = ^fill_flit[FLIT_KIND_LSB-1:WORD_W];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flit_valid_q <= 1'b0;
    end else begin
      flit_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    flit_data_q <= fill_flit[WORD_W-1:0];
    kind_q <= fill_flit[FLIT_KIND_LSB +: 3];
    last_q <= fill_flit[FLIT_LAST_BIT];
  end

  logic       in_packet_q;
  logic       act_packet_q;
  logic       weight_packet_q;
  logic       sram_q;
  logic [7:0] address_q;
  logic       bank_q;
  logic [1:0] filled_q;
  logic       free_q;

  logic       header;
  logic       data;
  logic       act_done;

  assign header = flit_valid_q & ~in_packet_q;
  assign data = flit_valid_q & in_packet_q;
  assign act_done = (header & (kind_q == KIND_ACT_FILL) & last_q) | (data & act_packet_q & last_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      bank_q <= 1'b0;
      filled_q <= '0;
      free_q <= 1'b0;
    end else begin
      if (header) begin
        in_packet_q <= ~last_q;
      end else if (data && last_q) begin
        in_packet_q <= 1'b0;
      end

      // activation packets fill the banks in turn, bank 0 first
      if (act_done) begin
        bank_q <= ~bank_q;
      end
      for (int b = 0; b < 2; b++) begin
        if (act_done && bank_q == b[0]) begin
          filled_q[b] <= 1'b1;
        end else if (release_valid && release_bank == b[0]) begin
          filled_q[b] <= 1'b0;
        end
      end
      free_q <= release_valid;
    end
  end

  // packets of other kinds pass without a write
  always_ff @(posedge core_clk) begin
    if (header) begin
      act_packet_q <= kind_q == KIND_ACT_FILL;
      weight_packet_q <= kind_q == KIND_WGT_FILL;
      sram_q <= flit_data_q[8];
      address_q <= (kind_q == KIND_ACT_FILL) ? {1'b0, flit_data_q[6:0]} : flit_data_q[7:0];
    end else if (data) begin
      address_q <= address_q + 8'd1;
    end
  end

  assign weight_write[0] = data & weight_packet_q & ~sram_q;
  assign weight_write[1] = data & weight_packet_q & sram_q;
  assign act_write[0] = data & act_packet_q & ~bank_q;
  assign act_write[1] = data & act_packet_q & bank_q;
  assign write_address = address_q;
  assign write_data = flit_data_q;
  assign act_filled = filled_q;
  assign act_free = free_q;

  // fill begun, so every packet ahead of it has been written
  for (genvar b = 0; b < 2; b++) begin : gen_started
    assign act_started[b] = filled_q[b] | (in_packet_q & act_packet_q & (bank_q == b[0]));
  end

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the router sends an activation fill only into a free bank
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(header && kind_q == KIND_ACT_FILL && filled_q[bank_q]));
      assert (!(act_done && release_valid && release_bank == bank_q));
    end
  end

endmodule
