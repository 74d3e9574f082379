module pec_multiplier (
  input  logic [7:0]  weight,
  input  logic [7:0]  activation,
  output logic [15:0] product
);

  assign product = $signed(weight) * $signed(activation);

endmodule
