module scan_pair (core_clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a1_buffered;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire low;

 SDFHx1_ASAP7_75t_R \a_q[0]$_DFF_P_  (.CLK(core_clk),
    .QN(a0),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \a_q[1]$_DFF_P_  (.CLK(core_clk),
    .QN(a1),
    .D(a0),
    .SE(scan_en),
    .SI(a0));
 BUFx2_ASAP7_75t_R hold_buffer (.A(a1),
    .Y(a1_buffered));
 SDFHx1_ASAP7_75t_SL \a_q[2]$_DFF_P_  (.CLK(core_clk),
    .QN(a2),
    .D(a1),
    .SE(scan_en),
    .SI(a1_buffered));
 SDFHx1_ASAP7_75t_R \b_q[0]$_DFF_P_  (.CLK(core_clk),
    .QN(b0),
    .D(a2),
    .SE(scan_en),
    .SI(scan_in[1]));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R \b_q[1]$_DFF_P_  (.CLK(core_clk),
    .QN(b1),
    .D(b0),
    .SE(scan_en),
    .SI(low));
 SDFHx1_ASAP7_75t_R \b_q[2]$_DFF_P_  (.CLK(core_clk),
    .QN(b2),
    .D(b1),
    .SE(scan_en),
    .SI(b1));
 assign data_out = b2;
 assign scan_out[0] = a2;
 assign scan_out[1] = b2;
endmodule
