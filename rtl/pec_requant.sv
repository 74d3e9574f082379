module pec_requant
  import pec_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // settings, loaded into the lane while load is high
  input  logic                              load,
  input  logic [15:0]                       scale,
  input  logic [4:0]                        shift,
  input  logic [7:0]                        zero,

  input  logic                              in_valid,
  input  logic                              in_last,
  input  logic [RED_W-1:0]                  in_sum,

  output logic                              out_valid,
  output logic                              out_last,
  output logic [7:0]                        out_value,
  output logic                              out_clip
);

  localparam int PRODUCT_W = RED_W + 16;
  localparam int PART_W = RED_W + 8;

  logic                        lane_clk;
  logic [15:0]                 scale_q;
  logic [4:0]                  shift_q;
  logic [7:0]                  zero_q;
  logic                        part_valid_q;
  logic                        part_last_q;
  logic signed [PART_W-1:0]    part_low_q;
  logic signed [PART_W-1:0]    part_high_q;
  logic                        product_valid_q;
  logic                        product_last_q;
  logic signed [PRODUCT_W-1:0] product_q;
  logic                        clamp_valid_q;
  logic                        clamp_last_q;
  logic signed [9:0]           clamped_q;
  logic                        round_q;
  logic                        value_valid_q;
  logic                        value_last_q;
  logic [7:0]                  value_q;
  logic                        clip_q;

  pec_clock_gate u_lane_gate (
    .clk(core_clk),
    .enable(load | in_valid | part_valid_q | product_valid_q | clamp_valid_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // own copy of the settings, to keep their fan-out off the shared registers
  always_ff @(posedge lane_clk) begin
    if (load) begin
      scale_q <= scale;
      shift_q <= shift;
      zero_q <= zero;
    end
  end

  // stage 1: sum times each byte of the scale
  logic signed [RED_W-1:0] sum_signed;
  logic signed [8:0]       scale_low;
  logic signed [8:0]       scale_high;

  assign sum_signed = signed'(in_sum);
  assign scale_low = signed'({1'b0, scale_q[7:0]});
  assign scale_high = signed'({1'b0, scale_q[15:8]});

  always_ff @(posedge lane_clk) begin
    part_low_q <= PART_W'(sum_signed) * PART_W'(scale_low);
    part_high_q <= PART_W'(sum_signed) * PART_W'(scale_high);
    part_last_q <= in_last;
  end

  // stage 2: add the parts
  always_ff @(posedge lane_clk) begin
    product_q <= PRODUCT_W'(part_low_q) + (PRODUCT_W'(part_high_q) <<< 8);
    product_last_q <= part_last_q;
  end

  // stage 3: shift and clamp
  // (p + 2^(s-1)) >>> s equals (p >>> s) + p[s-1], so the rounding becomes a
  // carry into the zero-point add of stage 4. Clamping the shifted value to
  // 10 bits keeps every clip decision, as the zero point has only 8 bits, and
  // the range test reads the product's upper bits beside the shifter.
  logic signed [9:0]           shifted;
  logic [PRODUCT_W:0]          product_extended;
  logic [PRODUCT_W-1:0]        upper_bits;
  logic                        in_range;
  logic signed [9:0]           clamped;

  assign shifted = 10'(product_q >>> shift_q);
  assign product_extended = {product_q, 1'b0};

  always_comb begin
    for (int i = 0; i < PRODUCT_W; i++) begin
      upper_bits[i] = (i >= int'(shift_q) + 9) && (product_q[i] != product_q[PRODUCT_W-1]);
    end
  end

  assign in_range = upper_bits == '0;

  always_comb begin
    if (in_range) begin
      clamped = shifted;
    end else if (product_q[PRODUCT_W-1]) begin
      clamped = -10'sd512;
    end else begin
      clamped = 10'sd511;
    end
  end

  always_ff @(posedge lane_clk) begin
    clamped_q <= clamped;
    round_q <= product_extended[6'(shift_q)];
    clamp_last_q <= product_last_q;
  end

  // stage 4: zero point and clip
  logic signed [10:0] biased;
  logic               above;
  logic               below;

  assign biased = 11'(clamped_q) + 11'(signed'(zero_q)) + 11'(round_q);
  assign above = biased > 11'sd127;
  assign below = biased < -11'sd128;

  always_ff @(posedge lane_clk) begin
    if (above) begin
      value_q <= 8'h7f;
    end else if (below) begin
      value_q <= 8'h80;
    end else begin
      value_q <= biased[7:0];
    end
    value_last_q <= clamp_last_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      clamp_valid_q <= 1'b0;
      value_valid_q <= 1'b0;
      clip_q <= 1'b0;
    end else begin
      part_valid_q <= in_valid;
      product_valid_q <= part_valid_q;
      clamp_valid_q <= product_valid_q;
      value_valid_q <= clamp_valid_q;
      clip_q <= clamp_valid_q & (above | below);
    end
  end

  // clip of a valid value, one cycle per clipped output
  (* keep *) logic clip;
  assign clip = clip_q;

  assign out_valid = value_valid_q;
  assign out_last = value_last_q;
  assign out_value = value_q;
  assign out_clip = clip;

endmodule
