module pec_cluster
  import pec_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SCAN_CHAINS_PART-1:0]           scan_in,
  output logic [SCAN_CHAINS_PART-1:0]           scan_out,

  // fill link from the router
  input  logic                                  fill_valid,
  input  logic [FLIT_W-1:0]                     fill_flit,
  output logic                                  fill_act_free,
  output logic                                  fill_wgt_ready,

  // pass descriptors from the sequencer
  input  logic                                  pass_valid,
  input  logic [PASS_DESC_W-1:0]                pass_desc,
  output logic                                  pass_ready,

  // drain to the reduction
  output logic [PES_PER_CLUSTER-1:0]            drain_valid,
  output logic [PES_PER_CLUSTER*PSUM_W-1:0]     drain_data,
  output logic [PES_PER_CLUSTER-1:0]            drain_last,
  input  logic [PES_PER_CLUSTER-1:0]            drain_ready,

  // products issued this cycle
  output logic [3:0]                            mac_count
);

  localparam int P = PES_PER_CLUSTER;
  localparam int WEIGHT_WORD_W = DECODED_W + 3;

  // the ready registers at the pass port leave reset a cycle before the
  // rest, so that a descriptor is taken in the first cycle after reset
  logic port_rst_n;
  logic rst_n;

  pec_reset_pipe #(
    .STAGES(RESET_STAGES - 1)
  ) u_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(port_rst_n)
  );

  always_ff @(posedge core_clk) begin
    rst_n <= port_rst_n;
  end

  // scan chains are stitched by the flow
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // fill writer
  logic [1:0]        fill_weight_write;
  logic [1:0]        fill_act_write;
  logic [7:0]        fill_address;
  logic [WORD_W-1:0] fill_data;
  logic [1:0]        act_filled;
  logic [1:0]        act_started;
  logic              act_free_valid;
  logic              act_free_bank;

  pec_cluster_fill u_fill (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_flit(fill_flit),
    .release_valid(act_free_valid),
    .release_bank(act_free_bank),
    .act_filled(act_filled),
    .act_started(act_started),
    .act_free(fill_act_free),
    .weight_write(fill_weight_write),
    .act_write(fill_act_write),
    .write_address(fill_address),
    .write_data(fill_data)
  );

  // pass descriptors
  logic [P-1:0]             lane_take;
  logic [P-1:0]             lane_valid;
  logic [P*LANE_DESC_W-1:0] lane_desc;
  logic [P*3-1:0]           lane_log2s;
  logic                     act_take;
  logic                     act_valid;
  logic                     act_bank;
  logic [7:0]               act_len;
  logic [6:0]               act_base;
  logic                     act_release;
  logic [P-1:0]             pe_done;
  logic [P-1:0]             pe_valid;
  logic [P-1:0]             pe_first;
  logic [P-1:0]             pe_last;
  logic [P*3-1:0]           pe_log2s;

  pec_cluster_pass_queue u_passes (
    .core_clk(core_clk),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n),
    .pass_valid(pass_valid),
    .pass_desc(pass_desc),
    .pass_ready(pass_ready),
    .fill_wgt_ready(fill_wgt_ready),
    .act_started(act_started),
    .lane_take(lane_take),
    .lane_valid(lane_valid),
    .lane_desc(lane_desc),
    .lane_log2s(lane_log2s),
    .act_take(act_take),
    .act_valid(act_valid),
    .act_bank(act_bank),
    .act_len(act_len),
    .act_base(act_base),
    .act_release(act_release),
    .pe_done(pe_done),
    .pe_valid(pe_valid),
    .pe_first(pe_first),
    .pe_last(pe_last),
    .pe_log2s(pe_log2s)
  );

  // pair-delivery switch
  logic [P-1:0]   weight_credit;
  logic [P-1:0]   act_credit;
  logic [P-1:0]   weight_grant;
  logic           act_grant;
  logic [1:0]     weight_read;
  logic [15:0]    weight_address;
  logic [1:0]     weight_request;
  logic [2*P-1:0] weight_list;
  logic [1:0]     weight_first;
  logic [1:0]     weight_final;
  logic [5:0]     weight_log2s;
  logic [1:0]     act_read;
  logic [6:0]     act_address;
  logic           act_first;
  logic           act_final;

  pec_pair_switch u_switch (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .lane_valid(lane_valid),
    .lane_desc(lane_desc),
    .lane_log2s(lane_log2s),
    .lane_take(lane_take),
    .act_valid(act_valid),
    .act_bank(act_bank),
    .act_len(act_len),
    .act_base(act_base),
    .act_release(act_release),
    .act_take(act_take),
    .act_filled(act_filled),
    .act_free_valid(act_free_valid),
    .act_free_bank(act_free_bank),
    .weight_credit(weight_credit),
    .act_credit(act_credit),
    .weight_grant(weight_grant),
    .act_grant(act_grant),
    .weight_write(fill_weight_write),
    .act_write(fill_act_write),
    .weight_read(weight_read),
    .weight_address(weight_address),
    .weight_request(weight_request),
    .weight_list(weight_list),
    .weight_first(weight_first),
    .weight_final(weight_final),
    .weight_log2s(weight_log2s),
    .act_read(act_read),
    .act_address(act_address),
    .act_first(act_first),
    .act_final(act_final)
  );

  // weight SRAMs and their decoders
  logic [WORD_W-1:0]    weight_data [2];
  logic [1:0]           weight_decoded_valid;
  logic [P-1:0]         weight_decoded_list [2];
  logic [DECODED_W-1:0] weight_decoded [2];

  for (genvar s = 0; s < 2; s++) begin : gen_weight_sram
    pec_sram_256x64 u_sram (
      .clk(core_clk),
      .test_mode(test_mode),
      .chip_enable(fill_weight_write[s] | weight_read[s]),
      .write_enable(fill_weight_write[s]),
      .address(fill_weight_write[s] ? fill_address : weight_address[8*s +: 8]),
      .write_data(fill_data),
      .read_data(weight_data[s])
    );

    pec_rl_decoder #(
      .INPUTS(1),
      .LISTS(P)
    ) u_decoder (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .request_valid(weight_request[s]),
      .request_read(weight_read[s]),
      .request_list(weight_list[P*s +: P]),
      .request_first(weight_first[s]),
      .request_final(weight_final[s]),
      .read_data(weight_data[s]),
      .out_valid(weight_decoded_valid[s]),
      .out_list(weight_decoded_list[s]),
      .out_word(weight_decoded[s])
    );
  end

  // activation SRAMs, one decoder for the bank being read
  logic [2*WORD_W-1:0]  act_data;
  logic                 act_decoded_valid;
  logic                 act_decoded_list;
  logic [DECODED_W-1:0] act_decoded;

  for (genvar b = 0; b < 2; b++) begin : gen_act_sram
    pec_sram_128x64 u_sram (
      .clk(core_clk),
      .test_mode(test_mode),
      .chip_enable(fill_act_write[b] | act_read[b]),
      .write_enable(fill_act_write[b]),
      .address(fill_act_write[b] ? fill_address[6:0] : act_address),
      .write_data(fill_data),
      .read_data(act_data[WORD_W*b +: WORD_W])
    );
  end

  pec_rl_decoder #(
    .INPUTS(2),
    .LISTS(1)
  ) u_act_decoder (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(act_grant),
    .request_read(act_read),
    .request_list(1'b1),
    .request_first(act_first),
    .request_final(act_final),
    .read_data(act_data),
    .out_valid(act_decoded_valid),
    .out_list(act_decoded_list),
    .out_word(act_decoded)
  );

  // PE queues: a weight queue each, and the activation words for all
  logic [P-1:0]           weight_head_valid;
  logic [WEIGHT_WORD_W-1:0] weight_head [P];
  logic [P-1:0]           weight_pop;
  logic [P-1:0]           act_head_valid;
  logic [P*DECODED_W-1:0] act_head;
  logic [P-1:0]           act_pop;

  for (genvar p = 0; p < P; p++) begin : gen_weight_queue
    logic                     write_valid;
    logic [WEIGHT_WORD_W-1:0] write_word;

    // one PE reads one SRAM at a time, so its words never meet
    assign write_valid = (weight_decoded_valid[0] & weight_decoded_list[0][p]) |
                         (weight_decoded_valid[1] & weight_decoded_list[1][p]);
    assign write_word = (weight_decoded_valid[0] & weight_decoded_list[0][p]) ?
                        {weight_log2s[2:0], weight_decoded[0]} : {weight_log2s[5:3], weight_decoded[1]};

    pec_pe_queue #(
      .WIDTH(WEIGHT_WORD_W),
      .READERS(1)
    ) u_queue (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .grant(weight_grant[p]),
      .has_credit(weight_credit[p]),
      .write_valid(write_valid),
      .write_word(write_word),
      .head_valid(weight_head_valid[p]),
      .head_word(weight_head[p]),
      .pop(weight_pop[p])
    );
  end

  pec_pe_queue #(
    .WIDTH(DECODED_W),
    .READERS(P)
  ) u_act_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant(act_grant),
    .has_credit(act_credit),
    .write_valid(act_decoded_valid & act_decoded_list),
    .write_word(act_decoded),
    .head_valid(act_head_valid),
    .head_word(act_head),
    .pop(act_pop)
  );

  // PEs
  logic [2*P-1:0] issued;

  for (genvar p = 0; p < P; p++) begin : gen_pe
    pec_pe u_pe (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .weight_valid(weight_head_valid[p]),
      .weight_word(weight_head[p]),
      .weight_pop(weight_pop[p]),
      .act_valid(act_head_valid[p]),
      .act_word(act_head[DECODED_W*p +: DECODED_W]),
      .act_pop(act_pop[p]),
      .pass_valid(pe_valid[p]),
      .pass_first(pe_first[p]),
      .pass_last(pe_last[p]),
      .pass_log2s(pe_log2s[3*p +: 3]),
      .pass_done(pe_done[p]),
      .issued(issued[2*p +: 2]),
      .drain_valid(drain_valid[p]),
      .drain_data(drain_data[PSUM_W*p +: PSUM_W]),
      .drain_last(drain_last[p]),
      .drain_ready(drain_ready[p])
    );
  end

  // products in the multipliers, counted at the port register
  logic [3:0] mac_count_q;
  logic [3:0] products;

  always_comb begin
    products = '0;
    for (int i = 0; i < 2 * P; i++) begin
      products = products + 4'(issued[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mac_count_q <= '0;
    end else begin
      mac_count_q <= products;
    end
  end

  assign mac_count = mac_count_q;

  // checks wait for the first reset, since registers start at random values
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the two weight decoders never write one queue in one cycle
  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(weight_decoded_valid[0] && weight_decoded_valid[1] &&
                (weight_decoded_list[0] & weight_decoded_list[1]) != '0));
    end
  end

endmodule
