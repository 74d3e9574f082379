module tb_requant;

  import pec_pkg::*;
  import top_ref_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             load = 1'b0;
  logic [15:0]      scale = '0;
  logic [4:0]       shift = '0;
  logic [7:0]       zero = '0;
  logic             in_valid = 1'b0;
  logic             in_last = 1'b0;
  logic [RED_W-1:0] in_sum = '0;
  logic             out_valid;
  logic             out_last;
  logic [7:0]       out_value;
  logic             out_clip;

  pec_requant dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load(load),
    .scale(scale),
    .shift(shift),
    .zero(zero),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_sum(in_sum),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_value(out_value),
    .out_clip(out_clip)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int clips = 0;
  int expected_value[$];
  bit expected_clip[$];
  bit expected_last[$];

  always @(posedge clk) begin
    if (rst_n && out_clip && !out_valid) begin
      $display("ERROR clip without a value");
      errors++;
    end
    if (rst_n && out_valid) begin
      if (expected_value.size() == 0) begin
        $display("ERROR value without input");
        errors++;
      end else begin
        int value;
        bit clip;
        bit last;
        value = expected_value.pop_front();
        clip = expected_clip.pop_front();
        last = expected_last.pop_front();
        if (out_value !== 8'(value) || out_clip !== clip || out_last !== last) begin
          $display("ERROR value %0d clip %0d last %0d, expected %0d %0d %0d",
                   signed'(out_value), out_clip, out_last, value, clip, last);
          errors++;
        end
        checked++;
        clips += int'(clip);
      end
    end
  end

  task automatic apply(input longint sum, input int gap);
    int value;
    bit clip;
    value = requant(sum, int'(scale_set), int'(shift_set), int'(signed'(zero_set)), clip);
    expected_value.push_back(value);
    expected_clip.push_back(clip);
    expected_last.push_back(sum[0]);
    in_valid = 1'b1;
    in_last = sum[0];
    in_sum = RED_W'(sum);
    @(negedge clk);
    in_valid = 1'b0;
    in_sum = '0;
    repeat (gap) @(negedge clk);
  endtask

  logic [15:0] scale_set;
  logic [4:0]  shift_set;
  logic [7:0]  zero_set;

  task automatic settings(input int new_scale, input int new_shift, input int new_zero);
    scale_set = 16'(new_scale);
    shift_set = 5'(new_shift);
    zero_set = 8'(new_zero);
    repeat (3) @(negedge clk);
    scale = 16'(new_scale);
    shift = 5'(new_shift);
    zero = 8'(new_zero);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    scale = '0;
    shift = '0;
    zero = '0;
  endtask

  localparam longint SUM_MAX = (longint'(1) << (RED_W - 1)) - 1;
  localparam longint SUM_MIN = -(longint'(1) << (RED_W - 1));

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // rounding at the half: +-2.5, +-1.5, +-0.5 with shift 1
    settings(1, 1, 0);
    for (longint s = -5; s <= 5; s++) begin
      apply(s, 0);
    end

    // shift 0 passes the product, zero point moves it
    settings(3, 0, -7);
    for (longint s = -50; s <= 50; s += 7) begin
      apply(s, 0);
    end

    // clipping both ways, by the zero point too
    settings(65535, 4, 127);
    apply(0, 0);
    apply(1, 0);
    apply(-1, 0);
    apply(SUM_MAX, 0);
    apply(SUM_MIN, 0);
    settings(1, 0, -128);
    apply(0, 0);
    apply(-1, 0);
    apply(255, 0);
    apply(256, 0);

    // largest shift and scale
    settings(65535, 31, 0);
    apply(SUM_MAX, 1);
    apply(SUM_MIN, 1);
    apply(SUM_MAX / 3, 1);
    apply(-(SUM_MAX / 3), 1);

    // random settings and sums, back to back and with gaps
    for (int r = 0; r < 40; r++) begin
      settings(int'($urandom_range(0, 65535)) >> $urandom_range(0, 15), $urandom_range(0, 31), int'($urandom_range(0, 255)) - 128);
      for (int i = 0; i < 50; i++) begin
        longint sum;
        sum = longint'($urandom_range(0, 32'h3ffffff)) + SUM_MIN;
        sum = sum >>> $urandom_range(0, 25);
        apply(sum, ($urandom_range(0, 3) == 0) ? 1 : 0);
      end
    end

    repeat (6) @(negedge clk);
    if (expected_value.size() != 0) begin
      $display("ERROR %0d values missing", expected_value.size());
      errors++;
    end

    if (errors == 0 && clips > 10) begin
      $display("tb_requant: PASS (%0d values, %0d clipped)", checked, clips);
    end else begin
      $display("tb_requant: FAIL, %0d errors, %0d clipped", errors, clips);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("tb_requant: FAIL, watchdog");
    $finish;
  end

endmodule
