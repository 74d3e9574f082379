`timescale 1ns/1ps

module pec_tile_extra_tb;
  import pec_pkg::*;

  localparam int SIDES = 4;
  localparam logic [15:0] TEST_MODE_KEY = 16'h7E57;

  pec_tile_tb bench ();

  // A write of 7E57000x to the spare register sets test_mode to bit 0 at its handshake, so that a case can hold
  // the SRAMs while it writes them. The bench itself keeps test_mode low.
  always @(posedge bench.cfg_clk) begin
    if (bench.axi_wvalid && bench.axi_wready && bench.axi_awaddr == bench.REG_SPARE &&
        bench.axi_wdata[31:16] == TEST_MODE_KEY) begin
      #(bench.DRIVE_SKEW_NS);
      bench.test_mode = bench.axi_wdata[0];
      $display("test_mode set to %0d at cfg edge %0d", bench.axi_wdata[0], bench.cfg_edge);
    end
  end

  // idle mesh output data, 0 after reset and then the last flit
  logic [FLIT_W-1:0] idle_flit [SIDES];

  always @(posedge bench.core_clk) begin
    for (int side = 0; side < SIDES; side++) begin
      if (bench.core_idle) begin
        idle_flit[side] = '0;
      end else if (!bench.core_window) begin
        if (bench.mesh_out_valid[side]) begin
          idle_flit[side] = bench.mesh_out_data[side];
        end else if (bench.mesh_out_data[side] !== idle_flit[side]) begin
          bench.fail($sformatf("mesh_%s_out_data is %h with valid low, expected %h", bench.side_name(side),
                               bench.mesh_out_data[side], idle_flit[side]));
          idle_flit[side] = bench.mesh_out_data[side];
        end
      end
    end
  end

endmodule
