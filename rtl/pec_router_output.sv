module pec_router_output
  import pec_pkg::*;
#(
  parameter int                INPUTS = 5,
  parameter logic [INPUTS-1:0] LEGAL_INPUTS = '1,
  parameter int                CREDITS = 0,
  parameter bit                WEIGHT_GATE = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  input  logic [INPUTS-1:0]        request,
  input  logic [INPUTS-1:0]        header,
  input  logic [INPUTS-1:0]        last,
  input  logic [INPUTS-1:0]        wgt,
  output logic [INPUTS-1:0]        grant,

  input  logic                     credit_return,
  input  logic                     wgt_ready,

  input  logic [INPUTS*FLIT_W-1:0] switch_flit,
  output logic                     out_valid,
  output logic [FLIT_W-1:0]        out_flit
);

  logic              owned;
  logic [INPUTS-1:0] owner;
  logic              ready;
  logic              header_grant;
  logic [INPUTS-1:0] gate_ok;
  logic [INPUTS-1:0] eligible;
  logic [INPUTS-1:0] winner;
  logic [INPUTS-1:0] select_q;
  logic [FLIT_W-1:0] crossbar;
  logic              gated_clk;

  // a grant is taken off the credit count a cycle later, from select_q, which keeps the counter out of
  // the allocation path
  if (CREDITS > 0) begin : g_credit
    localparam int CREDIT_W = $clog2(CREDITS + 1);

    logic [CREDIT_W-1:0] credits;
    logic                spent;

    assign spent = |select_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_W'(CREDITS);
      end else begin
        credits <= credits - CREDIT_W'(spent) + CREDIT_W'(credit_return);
      end
    end

    assign ready = (credits != '0) & ~(spent & (credits == CREDIT_W'(1)));
  end else begin : g_sink
    logic unused_credit;

    assign unused_credit = credit_return;
    assign ready = 1'b1;
  end

  // weight fill headers wait for wgt_ready, and activation fills pass because they took a token at the fill request
  if (WEIGHT_GATE) begin : g_weight_gate
    assign gate_ok = ~(wgt & {INPUTS{~wgt_ready}});
  end else begin : g_no_gate
    logic unused_gate;

    assign unused_gate = ^{wgt, wgt_ready};
    assign gate_ok = '1;
  end

  // allocation, where a held output serves its owner alone
  assign eligible = LEGAL_INPUTS & request & header & gate_ok;

  pec_router_arbiter #(
    .WIDTH(INPUTS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible),
    .advance(~owned & ready),
    .grant(winner)
  );

  assign grant = !ready ? '0 : (owned ? LEGAL_INPUTS & request & owner : winner);
  assign header_grant = ~owned & |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 1'b0;
    end else if (|grant) begin
      owned <= ~|(grant & last);
    end
  end

  always_ff @(posedge clk) begin
    if (header_grant) begin
      owner <= grant;
    end
  end

  // switch traversal into the output register, with select flops for the inputs that can reach it
  for (genvar i = 0; i < INPUTS; i++) begin : g_select
    if (LEGAL_INPUTS[i]) begin : g_legal
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select_q[i] <= 1'b0;
        end else begin
          select_q[i] <= grant[i];
        end
      end
    end else begin : g_never
      assign select_q[i] = 1'b0;
    end
  end

  always_comb begin
    crossbar = '0;
    for (int i = 0; i < INPUTS; i++) begin
      crossbar = crossbar | (select_q[i] ? switch_flit[i*FLIT_W +: FLIT_W] : '0);
    end
  end

  pec_clock_gate u_gate (
    .clk(clk),
    .enable(|select_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_flit <= crossbar;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |select_q;
    end
  end

endmodule
