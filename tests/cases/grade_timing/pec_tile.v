module pec_tile (core_clk);
  input core_clk;

  pec_cluster u_cluster0 (.core_clk(core_clk));
  pec_cluster u_cluster1 (.core_clk(core_clk));
  pec_cluster u_cluster2 (.core_clk(core_clk));
  pec_cluster u_cluster3 (.core_clk(core_clk));
  pec_router u_router (.core_clk(core_clk));
endmodule
