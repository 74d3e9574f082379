(* dont_touch = "true" *)
module pec_top_status_hook (
  input  logic status_reserved_tie,
  input  logic status_read_select,
  input  logic other_bits,
  output logic status_reserved_read
);

  assign status_reserved_read = (status_reserved_tie & status_read_select) | other_bits;

endmodule
