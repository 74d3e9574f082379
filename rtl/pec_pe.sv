module pec_pe
  import pec_pkg::*;
#(
  localparam int WEIGHT_WORD_W = DECODED_W + 3
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // queue heads: {log2s, decoded word} for weights, the decoded word for activations
  input  logic                      weight_valid,
  input  logic [WEIGHT_WORD_W-1:0]  weight_word,
  output logic                      weight_pop,
  input  logic                      act_valid,
  input  logic [DECODED_W-1:0]      act_word,
  output logic                      act_pop,

  // the pass whose lists are at the heads
  input  logic                      pass_valid,
  input  logic                      pass_first,
  input  logic                      pass_last,
  input  logic [2:0]                pass_log2s,
  output logic                      pass_done,

  output logic [1:0]                issued,

  output logic                      drain_valid,
  output logic [PSUM_W-1:0]         drain_data,
  output logic                      drain_last,
  input  logic                      drain_ready
);

  localparam int E = ENTRIES_PER_WORD;
  localparam int WEIGHT_SLOTS = 7;
  localparam int ACT_SLOTS = 6;

  typedef struct packed {
    logic [COORD_W-1:0] k;
    logic [4:0]         slot;
    logic [VALUE_W-1:0] value;
    logic               last;
  } weight_entry_t;

  typedef struct packed {
    logic [COORD_W-1:0] k;
    logic [VALUE_W-1:0] value;
    logic               last;
  } act_entry_t;

  logic pe_clk;

  // windows, head in slot 0
  weight_entry_t weight_slot_q [WEIGHT_SLOTS];
  act_entry_t    act_slot_q [ACT_SLOTS];

  // a marker ends a list whose end word holds no entry, and it can only sit
  // in a slot where a word starts
  logic [2:0]    weight_marker_q;
  logic [1:0]    act_marker_q;
  logic [2:0]    weight_count_q;
  logic [2:0]    act_count_q;
  logic          weight_done_q;
  logic          act_done_q;
  logic          half_q;

  // pipeline behind the loop
  logic [1:0]         issue_valid_q;
  logic [1:0]         issue_bank_q;
  logic [3:0]         issue_entry_q [2];
  logic [VALUE_W-1:0] issue_weight_q [2];
  logic [VALUE_W-1:0] issue_act_q [2];
  logic               issue_close_q;
  logic               issue_close_half_q;
  logic [2:0]         issue_close_log2s_q;
  logic [1:0]         product_valid_q;
  logic [7:0]         product_entry_q;
  logic [31:0]        product_value_q;
  logic               product_close_q;
  logic               product_close_half_q;
  logic [2:0]         product_close_log2s_q;

  logic [1:0]         half_busy;
  logic               active;

  assign active = (weight_count_q != '0) | (act_count_q != '0) | weight_valid | act_valid |
                  (issue_valid_q != '0) | issue_close_q | (product_valid_q != '0) | product_close_q;

  pec_clock_gate u_gate (
    .clk(core_clk),
    .enable(active | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(pe_clk)
  );

  // incoming words as window entries
  logic [2:0]    weight_in_count;
  logic          weight_in_end;
  logic [2:0]    weight_in_log2s;
  logic          weight_in_marker;
  logic [2:0]    weight_in_add;
  weight_entry_t weight_in [E];
  logic [2:0]    act_in_count;
  logic          act_in_end;
  logic          act_in_marker;
  logic [2:0]    act_in_add;
  act_entry_t    act_in [E];

  // entry coordinates from the word's first one and the deltas
  function automatic logic [COORD_W-1:0] entry_coordinate(logic [DECODED_W-1:0] word, int j);
    logic [COORD_W-1:0] first;
    first = word[DECODED_FIRST_LSB +: COORD_W];
    if (j == 0) begin
      return first;
    end
    return first + COORD_W'(word[E*VALUE_W+DELTA_W*(j-1) +: DELTA_W]) + COORD_W'(1);
  endfunction

  // split weight coordinates into k and slot
  always_comb begin
    weight_in_count = weight_word[DECODED_W-4 +: 3];
    weight_in_end = weight_word[DECODED_W-1];
    weight_in_log2s = weight_word[DECODED_W +: 3];
    weight_in_marker = weight_in_end && weight_in_count == '0;
    weight_in_add = weight_in_marker ? 3'd1 : weight_in_count;
    for (int j = 0; j < E; j++) begin
      logic [COORD_W-1:0] coordinate;
      coordinate = entry_coordinate(weight_word[DECODED_W-1:0], j);
      weight_in[j].k = coordinate >> weight_in_log2s;
      weight_in[j].slot = coordinate[4:0] & ~(5'h1f << weight_in_log2s);
      weight_in[j].value = weight_word[VALUE_W*j +: VALUE_W];
      weight_in[j].last = weight_in_end && weight_in_count == 3'(j + 1);
    end

    act_in_count = act_word[DECODED_W-4 +: 3];
    act_in_end = act_word[DECODED_W-1];
    act_in_marker = act_in_end && act_in_count == '0;
    act_in_add = act_in_marker ? 3'd1 : act_in_count;
    for (int j = 0; j < E; j++) begin
      act_in[j].k = entry_coordinate(act_word, j);
      act_in[j].value = act_word[VALUE_W*j +: VALUE_W];
      act_in[j].last = act_in_end && act_in_count == 3'(j + 1);
    end
  end

  // heads as seen by the current pass: a list entry, its end, or not here yet
  logic [2:0] weight_present;
  logic [1:0] act_present;
  logic       w0_end;
  logic       w0_real;
  logic       w1_end;
  logic       w1_real;
  logic       w2_end;
  logic       w2_real;
  logic       a0_end;
  logic       a0_real;
  logic       a1_end;
  logic       a1_real;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      weight_present[i] = weight_count_q > 3'(i);
    end
    for (int i = 0; i < 2; i++) begin
      act_present[i] = act_count_q > 3'(i);
    end
  end

  assign w0_end = weight_done_q | (weight_present[0] & weight_marker_q[0]);
  assign w0_real = ~weight_done_q & weight_present[0] & ~weight_marker_q[0];
  assign w1_end = weight_slot_q[0].last | (weight_present[1] & weight_marker_q[1]);
  assign w1_real = ~weight_slot_q[0].last & weight_present[1] & ~weight_marker_q[1];
  assign w2_end = weight_slot_q[1].last | (weight_present[2] & weight_marker_q[2]);
  assign w2_real = ~weight_slot_q[1].last & weight_present[2] & ~weight_marker_q[2];
  assign a0_end = act_done_q | (act_present[0] & act_marker_q[0]);
  assign a0_real = ~act_done_q & act_present[0] & ~act_marker_q[0];
  assign a1_end = act_slot_q[0].last | (act_present[1] & act_marker_q[1]);
  assign a1_real = ~act_slot_q[0].last & act_present[1] & ~act_marker_q[1];

  // compare three weight heads with two activation heads
  logic [1:0] k_less [3];
  logic [1:0] k_equal [3];
  logic [1:0] k_greater [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 2; j++) begin
        k_less[i][j] = weight_slot_q[i].k < act_slot_q[j].k;
        k_equal[i][j] = weight_slot_q[i].k == act_slot_q[j].k;
        k_greater[i][j] = ~k_less[i][j] & ~k_equal[i][j];
      end
    end
  end

  // intersect and advance
  logic       wide;
  logic       go;
  logic [1:0] match;
  logic [1:0] drop;
  logic       resolve0;
  logic       resolve1;
  logic       issue0;
  logic       issue1;
  logic       head_end;
  logic       head_real;
  logic [1:0] head_greater;
  logic       retire0;
  logic       retire1;
  logic       weight_skip;
  logic       act_skip;
  logic       weight_end_now;
  logic       act_end_now;
  logic       boundary;
  logic [1:0] weight_shift;
  logic [1:0] act_shift;

  // a group starts only in a half that has drained
  assign wide = pass_log2s >= 3'd5;
  assign go = pass_valid & ~(pass_first & (wide ? (half_busy != '0) : half_busy[half_q]));

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      match[i] = a0_real & (k_equal[i][0] | (k_greater[i][0] & a1_real & k_equal[i][1]));
      drop[i] = a0_end | (a0_real & (k_less[i][0] | (k_greater[i][0] & (a1_end | (a1_real & k_less[i][1])))));
    end

    resolve0 = go & w0_real & (match[0] | drop[0]);
    resolve1 = resolve0 & w1_real & (match[1] | drop[1]) &
               ~(match[0] & match[1] & (weight_slot_q[0].slot[0] == weight_slot_q[1].slot[0]));
    issue0 = resolve0 & match[0];
    issue1 = resolve1 & match[1];

    // an activation retires once the next weight lies beyond it
    case ({resolve1, resolve0})
      2'b01: begin
        head_end = w1_end;
        head_real = w1_real;
        head_greater = k_greater[1];
      end
      2'b11: begin
        head_end = w2_end;
        head_real = w2_real;
        head_greater = k_greater[2];
      end
      default: begin
        head_end = w0_end;
        head_real = w0_real;
        head_greater = k_greater[0];
      end
    endcase

    retire0 = go & a0_real & (head_end | (head_real & head_greater[0]));
    retire1 = retire0 & a1_real & (head_end | (head_real & head_greater[1]));

    weight_skip = go & ~weight_done_q & weight_present[0] & weight_marker_q[0];
    act_skip = go & ~act_done_q & act_present[0] & act_marker_q[0];
    weight_end_now = weight_done_q | weight_skip | (resolve0 & weight_slot_q[0].last) | (resolve1 & weight_slot_q[1].last);
    act_end_now = act_done_q | act_skip | (retire0 & act_slot_q[0].last) | (retire1 & act_slot_q[1].last);
    boundary = go & weight_end_now & act_end_now;

    weight_shift = weight_skip ? 2'd1 : 2'(resolve0) + 2'(resolve1);
    act_shift = act_skip ? 2'd1 : 2'(retire0) + 2'(retire1);
  end

  // window refill: a whole word enters once it fits
  logic [2:0]    weight_base;
  logic          weight_refill;
  logic [2:0]    weight_count_next;
  weight_entry_t weight_slot_next [WEIGHT_SLOTS];
  logic [2:0]    act_base;
  logic          act_refill;
  logic [2:0]    act_count_next;
  act_entry_t    act_slot_next [ACT_SLOTS];

  assign weight_base = weight_count_q - 3'(weight_shift);
  assign weight_refill = weight_valid && weight_base <= 3'(WEIGHT_SLOTS - E);
  assign weight_count_next = weight_base + (weight_refill ? weight_in_add : 3'd0);
  assign act_base = act_count_q - 3'(act_shift);
  assign act_refill = act_valid && act_base <= 3'(ACT_SLOTS - E);
  assign act_count_next = act_base + (act_refill ? act_in_add : 3'd0);

  for (genvar i = 0; i < WEIGHT_SLOTS; i++) begin : gen_weight_slot
    localparam int OLD1 = (i + 1 < WEIGHT_SLOTS) ? i + 1 : WEIGHT_SLOTS - 1;
    localparam int OLD2 = (i + 2 < WEIGHT_SLOTS) ? i + 2 : WEIGHT_SLOTS - 1;
    localparam int NEW0 = (i < E) ? i : E - 1;
    localparam int NEW1 = (i >= 1 && i - 1 < E) ? i - 1 : 0;
    localparam int NEW2 = (i >= 2 && i - 2 < E) ? i - 2 : 0;

    always_comb begin
      if (3'(i) < weight_base) begin
        case (weight_shift)
          2'd0: weight_slot_next[i] = weight_slot_q[i];
          2'd1: weight_slot_next[i] = weight_slot_q[OLD1];
          default: weight_slot_next[i] = weight_slot_q[OLD2];
        endcase
      end else begin
        case (weight_base)
          3'd0: weight_slot_next[i] = weight_in[NEW0];
          3'd1: weight_slot_next[i] = weight_in[NEW1];
          default: weight_slot_next[i] = weight_in[NEW2];
        endcase
      end
    end
  end

  for (genvar i = 0; i < ACT_SLOTS; i++) begin : gen_act_slot
    localparam int OLD1 = (i + 1 < ACT_SLOTS) ? i + 1 : ACT_SLOTS - 1;
    localparam int OLD2 = (i + 2 < ACT_SLOTS) ? i + 2 : ACT_SLOTS - 1;
    localparam int NEW0 = (i < E) ? i : E - 1;
    localparam int NEW1 = (i >= 1 && i - 1 < E) ? i - 1 : 0;

    always_comb begin
      if (3'(i) < act_base) begin
        case (act_shift)
          2'd0: act_slot_next[i] = act_slot_q[i];
          2'd1: act_slot_next[i] = act_slot_q[OLD1];
          default: act_slot_next[i] = act_slot_q[OLD2];
        endcase
      end else if (act_base == 3'd0) begin
        act_slot_next[i] = act_in[NEW0];
      end else begin
        act_slot_next[i] = act_in[NEW1];
      end
    end
  end

  logic [2:0] weight_marker_next;
  logic [1:0] act_marker_next;

  always_comb begin
    logic [4:0] weight_marker_wide;
    logic [3:0] act_marker_wide;
    weight_marker_wide = {2'b00, weight_marker_q};
    act_marker_wide = {2'b00, act_marker_q};
    for (int i = 0; i < 3; i++) begin
      if (3'(i) < weight_base) begin
        weight_marker_next[i] = weight_marker_wide[i + int'(weight_shift)];
      end else begin
        weight_marker_next[i] = (3'(i) == weight_base) && weight_in_marker;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (3'(i) < act_base) begin
        act_marker_next[i] = act_marker_wide[i + int'(act_shift)];
      end else begin
        act_marker_next[i] = (3'(i) == act_base) && act_in_marker;
      end
    end
  end

  always_ff @(posedge pe_clk) begin
    weight_slot_q <= weight_slot_next;
    act_slot_q <= act_slot_next;
    weight_marker_q <= weight_marker_next;
    act_marker_q <= act_marker_next;
  end

  // pass state
  logic       close;
  logic [2:0] log2s;

  assign close = boundary & pass_last;
  assign log2s = wide ? 3'd5 : pass_log2s;

  always_ff @(posedge pe_clk) begin
    if (!rst_n) begin
      weight_count_q <= '0;
      act_count_q <= '0;
      weight_done_q <= 1'b0;
      act_done_q <= 1'b0;
      half_q <= 1'b0;
    end else begin
      weight_count_q <= weight_count_next;
      act_count_q <= act_count_next;
      weight_done_q <= weight_end_now & ~boundary;
      act_done_q <= act_end_now & ~boundary;
      if (close) begin
        half_q <= ~half_q;
      end
    end
  end

  // issue: operands and psum address {bank, half, slot[3:1]}
  always_ff @(posedge pe_clk) begin
    for (int i = 0; i < 2; i++) begin
      issue_bank_q[i] <= weight_slot_q[i].slot[0];
      issue_entry_q[i] <= {wide ? weight_slot_q[i].slot[4] : half_q, weight_slot_q[i].slot[3:1]};
      issue_weight_q[i] <= weight_slot_q[i].value;
      issue_act_q[i] <= k_equal[i][0] ? act_slot_q[0].value : act_slot_q[1].value;
    end
    issue_close_half_q <= half_q;
    issue_close_log2s_q <= log2s;
  end

  always_ff @(posedge pe_clk) begin
    if (!rst_n) begin
      issue_valid_q <= '0;
      issue_close_q <= 1'b0;
      product_valid_q <= '0;
      product_close_q <= 1'b0;
    end else begin
      issue_valid_q <= {issue1, issue0};
      issue_close_q <= close;
      product_close_q <= issue_close_q;
      for (int b = 0; b < 2; b++) begin
        product_valid_q[b] <= (issue_valid_q[0] && issue_bank_q[0] == b[0]) || (issue_valid_q[1] && issue_bank_q[1] == b[0]);
      end
    end
  end

  // multiply, then sort the products by bank
  logic [15:0] multiplied [2];

  for (genvar i = 0; i < 2; i++) begin : gen_multiplier
    pec_multiplier u_multiplier (
      .weight(issue_weight_q[i]),
      .activation(issue_act_q[i]),
      .product(multiplied[i])
    );
  end

  always_ff @(posedge pe_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (issue_valid_q[0] && issue_bank_q[0] == b[0]) begin
        product_entry_q[4*b +: 4] <= issue_entry_q[0];
        product_value_q[16*b +: 16] <= multiplied[0];
      end else begin
        product_entry_q[4*b +: 4] <= issue_entry_q[1];
        product_value_q[16*b +: 16] <= multiplied[1];
      end
    end
    product_close_half_q <= issue_close_half_q;
    product_close_log2s_q <= issue_close_log2s_q;
  end

  pec_psum_file u_psum (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .product_valid(product_valid_q),
    .product_entry(product_entry_q),
    .product_value(product_value_q),
    .close_valid(close),
    .close_half(half_q),
    .close_wide(wide),
    .written_valid(product_close_q),
    .written_half(product_close_half_q),
    .written_log2s(product_close_log2s_q),
    .half_busy(half_busy),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_ready(drain_ready)
  );

  assign weight_pop = weight_refill;
  assign act_pop = act_refill;
  assign pass_done = boundary;
  assign issued = issue_valid_q;

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // two products of one cycle never share a bank
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(issue_valid_q == 2'b11 && issue_bank_q[0] == issue_bank_q[1]));
      assert (act_count_q <= 3'(ACT_SLOTS));
    end
  end

endmodule
