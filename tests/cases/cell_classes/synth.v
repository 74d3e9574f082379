// Written by hand for the cell-class report's bad input: two synthesized cells.
module pec_case(a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R _2_ (.A(n1), .Y(y));
endmodule
