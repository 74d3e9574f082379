module pec_router_arbiter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] above;
  logic             below;

  assign masked = request & mask_q;

  // lowest request above the last winner, else the lowest of all
  always_comb begin
    masked_grant = '0;
    plain_grant = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (masked[i]) begin
        masked_grant = WIDTH'(1) << i;
      end
      if (request[i]) begin
        plain_grant = WIDTH'(1) << i;
      end
    end
  end

  assign grant = (|masked) ? masked_grant : plain_grant;

  // priority moves past the winner
  always_comb begin
    below = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above[i] = below;
      below = below | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '1;
    end else if (advance && |grant) begin
      mask_q <= above;
    end
  end

endmodule
