module pec_rl_decoder
  import pec_pkg::*;
#(
  parameter int INPUTS = 1,
  parameter int LISTS = 1
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // request, in the cycle that the SRAM takes the address
  input  logic                        request_valid,
  input  logic [INPUTS-1:0]           request_read,
  input  logic [LISTS-1:0]            request_list,
  input  logic                        request_first,
  input  logic                        request_final,

  input  logic [INPUTS*WORD_W-1:0]    read_data,

  // decoded word, as pec_pkg lays it out
  output logic                        out_valid,
  output logic [LISTS-1:0]            out_list,
  output logic [DECODED_W-1:0]        out_word
);

  localparam int E = ENTRIES_PER_WORD;
  localparam int FIELD_W = VALUE_W + RUN_W;
  localparam int OFFSET_W = 7;

  // request tags, aligned with the read data
  logic              read_valid_q;
  logic [INPUTS-1:0] read_select_q;
  logic [LISTS-1:0]  read_list_q;
  logic              read_first_q;
  logic              read_final_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= request_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_select_q <= request_read;
    read_list_q <= request_list;
    read_first_q <= request_first;
    read_final_q <= request_final;
  end

  // stage 1: runs to offsets, then drop the zero values
  logic [E*VALUE_W-1:0]  front_values [INPUTS];
  logic [E*OFFSET_W-1:0] front_offsets [INPUTS];
  logic [2:0]            front_kept [INPUTS];
  logic [OFFSET_W-1:0]   front_total [INPUTS];
  logic                  front_eol [INPUTS];

  for (genvar i = 0; i < INPUTS; i++) begin : gen_front
    logic [WORD_W-1:0]     word;
    logic [2:0]            count;
    logic [E-1:0]          keep;
    logic [OFFSET_W-1:0]   offset [E];
    logic [E*VALUE_W-1:0]  values;
    logic [E*OFFSET_W-1:0] offsets;
    logic [2:0]            kept;
    logic [OFFSET_W-1:0]   total;

    assign word = read_data[WORD_W*i +: WORD_W];
    assign count = (word[WORD_COUNT_LSB +: 3] > 3'(E)) ? 3'(E) : word[WORD_COUNT_LSB +: 3];

    for (genvar j = 0; j < E; j++) begin : gen_entry
      assign keep[j] = (3'(j) < count) && (word[FIELD_W*j +: VALUE_W] != '0);
      if (j == 0) begin : gen_first
        assign offset[j] = OFFSET_W'(word[FIELD_W*j+VALUE_W +: RUN_W]) + OFFSET_W'(1);
      end else begin : gen_next
        assign offset[j] = offset[j-1] + OFFSET_W'(word[FIELD_W*j+VALUE_W +: RUN_W]) + OFFSET_W'(1);
      end
    end

    // compaction: kept entry j lands at the number of kept entries below it
    // Slots are written at constant indices. Yosys turns a part-select written
    // at a variable index into a shift by a negative amount, and the Verilog
    // that it writes for that shift simulates wrongly in Verilator.
    always_comb begin
      values = '0;
      offsets = '0;
      kept = '0;
      for (int j = 0; j < E; j++) begin
        for (int k = 0; k <= j; k++) begin
          if (keep[j] && kept == 3'(k)) begin
            values[VALUE_W*k +: VALUE_W] = word[FIELD_W*j +: VALUE_W];
            offsets[OFFSET_W*k +: OFFSET_W] = offset[j];
          end
        end
        kept = kept + 3'(keep[j]);
      end
    end

    // the last valid entry sets the coordinate carried to the next word
    always_comb begin
      total = '0;
      for (int j = 0; j < E; j++) begin
        if (3'(j) < count) begin
          total = offset[j];
        end
      end
    end

    assign front_values[i] = values;
    assign front_offsets[i] = offsets;
    assign front_kept[i] = kept;
    assign front_total[i] = total;
    assign front_eol[i] = word[WORD_EOL_BIT];
  end

  // the bank that was read, nothing for an empty list
  logic [E*VALUE_W-1:0]  stage1_values;
  logic [E*OFFSET_W-1:0] stage1_offsets;
  logic [2:0]            stage1_kept;
  logic [OFFSET_W-1:0]   stage1_total;
  logic                  stage1_eol;

  always_comb begin
    stage1_values = '0;
    stage1_offsets = '0;
    stage1_kept = '0;
    stage1_total = '0;
    stage1_eol = 1'b0;
    for (int i = 0; i < INPUTS; i++) begin
      if (read_select_q[i]) begin
        stage1_values = stage1_values | front_values[i];
        stage1_offsets = stage1_offsets | front_offsets[i];
        stage1_kept = stage1_kept | front_kept[i];
        stage1_total = stage1_total | front_total[i];
        stage1_eol = stage1_eol | front_eol[i];
      end
    end
  end

  logic decode_clk;
  logic stage1_valid_q;

  pec_clock_gate u_gate (
    .clk(core_clk),
    .enable(read_valid_q | stage1_valid_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  logic [E*VALUE_W-1:0]  stage1_values_q;
  logic [E*OFFSET_W-1:0] stage1_offsets_q;
  logic [2:0]            stage1_kept_q;
  logic [OFFSET_W-1:0]   stage1_total_q;
  logic                  stage1_eol_q;
  logic [LISTS-1:0]      stage1_list_q;
  logic                  stage1_first_q;
  logic                  stage1_final_q;

  always_ff @(posedge decode_clk) begin
    stage1_values_q <= stage1_values;
    stage1_offsets_q <= stage1_offsets;
    stage1_kept_q <= stage1_kept;
    stage1_total_q <= stage1_total;
    stage1_eol_q <= stage1_eol;
    stage1_list_q <= read_list_q;
    stage1_first_q <= read_first_q;
    stage1_final_q <= read_final_q;
  end

  // stage 2: coordinates from the carried one
  logic [COORD_W-1:0] carry_q [LISTS];
  logic [LISTS-1:0]   ended_q;
  logic [COORD_W-1:0] carried;
  logic               ended;
  logic [COORD_W-1:0] base;
  logic [COORD_W-1:0] carry_next;
  logic               word_end;
  logic [2:0]         word_count;
  logic [COORD_W-1:0] first;
  logic [(E-1)*DELTA_W-1:0] deltas;

  always_comb begin
    carried = '0;
    ended = 1'b0;
    for (int l = 0; l < LISTS; l++) begin
      if (stage1_list_q[l]) begin
        carried = carried | carry_q[l];
        ended = ended | ended_q[l];
      end
    end

    // a list starts one before coordinate 0
    if (stage1_first_q) begin
      base = '1;
      ended = 1'b0;
    end else begin
      base = carried;
    end

    carry_next = base + COORD_W'(stage1_total_q);
    word_end = (stage1_eol_q | stage1_final_q) & ~ended;
    word_count = ended ? 3'd0 : stage1_kept_q;

    // entries after the first as deltas from it, so that a queue word holds one coordinate
    first = base + COORD_W'(stage1_offsets_q[0 +: OFFSET_W]);
    for (int n = 1; n < E; n++) begin
      deltas[DELTA_W*(n-1) +: DELTA_W] =
        DELTA_W'(stage1_offsets_q[OFFSET_W*n +: OFFSET_W] - stage1_offsets_q[0 +: OFFSET_W] - OFFSET_W'(1));
    end
  end

  for (genvar l = 0; l < LISTS; l++) begin : gen_carry
    always_ff @(posedge decode_clk) begin
      if (stage1_valid_q && stage1_list_q[l]) begin
        carry_q[l] <= carry_next;
      end
    end
  end

  // words after an early end of list are kept for their credit but carry nothing
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ended_q <= '0;
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        if (stage1_valid_q && stage1_list_q[l]) begin
          ended_q[l] <= (ended | stage1_eol_q) & ~stage1_final_q;
        end
      end
    end
  end

  logic                 stage2_valid_q;
  logic [LISTS-1:0]     stage2_list_q;
  logic [DECODED_W-1:0] stage2_word_q;

  always_ff @(posedge decode_clk) begin
    stage2_list_q <= stage1_list_q;
    stage2_word_q <= {word_end, word_count, first, deltas, stage1_values_q};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= read_valid_q;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  assign out_valid = stage2_valid_q;
  assign out_list = stage2_list_q;
  assign out_word = stage2_word_q;

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // one list per request
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen && request_valid) begin
      assert ((request_list != '0) && ((request_list & (request_list - 1'b1)) == '0));
      assert ((request_read & (request_read - 1'b1)) == '0);
    end
  end

endmodule
