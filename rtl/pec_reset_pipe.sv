module pec_reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_n;

  // synchronous reset, released by the chip's reset controller
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = stage_n[STAGES-1];

endmodule
