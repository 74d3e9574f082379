module pec_perf
  import pec_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              busy,
  input  logic                              layer_start,
  input  logic [CLUSTERS*4-1:0]             mac_count,

  output logic [15:0]                       peak
);

  logic                  perf_clk;
  logic [CLUSTERS*4-1:0] mac_q;
  logic [9:0]            window_q;
  logic [15:0]           count_q;
  logic [15:0]           peak_q;
  logic [5:0]            products;

  pec_clock_gate u_perf_gate (
    .clk(core_clk),
    .enable(busy | layer_start | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(perf_clk)
  );

  always_comb begin
    products = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      products = products + 6'(mac_q[4*c +: 4]);
    end
  end

  // the count of the open window is compared as it grows, so a layer shorter
  // than one window still reports its products
  always_ff @(posedge perf_clk) begin
    if (!rst_n || layer_start) begin
      mac_q <= '0;
      window_q <= '0;
      count_q <= '0;
      peak_q <= '0;
    end else begin
      mac_q <= mac_count;
      window_q <= window_q + 10'd1;
      count_q <= ((window_q == 10'd0) ? 16'd0 : count_q) + 16'(products);
      if (count_q > peak_q) begin
        peak_q <= count_q;
      end
    end
  end

  assign peak = peak_q;

endmodule
