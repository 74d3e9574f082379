module pec_cluster_tb;
  import pec_pkg::*;

  localparam int P = PES_PER_CLUSTER;
  localparam int MAX_CYCLES = 400000;

  // list of {coordinate, value} entries and its run-length words, with the
  // entries of each word in counts where given
  class ListData;
    int          coordinate[$];
    int          value[$];
    int          counts[$];
    logic [63:0] words[$];
  endclass

  // Lists and queues indexed by lane are kept in dynamic arrays, because
  // writes and queue methods through an element of a fixed unpacked array
  // whose size is not a power of two are lost in Verilator 5.046.
  class PassData;
    ListData act;
    ListData weights[];
    int      sram[P];
    int      base[P];
    int      fill;
    int      bank;
    int      act_base;
    bit      release_bank;

    function new();
      weights = new[P];
    endfunction
  endclass

  class FillData;
    int          base;
    logic [63:0] words[$];
  endclass

  class WeightImage;
    int          sram;
    int          base;
    logic [63:0] words[$];
  endclass

  // design under test
  logic                       core_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic                       fill_valid = 1'b0;
  logic [FLIT_W-1:0]          fill_flit = '0;
  logic                       fill_act_free;
  logic                       fill_wgt_ready;
  logic                       pass_valid = 1'b0;
  logic [PASS_DESC_W-1:0]     pass_desc = '0;
  logic                       pass_ready;
  logic [P-1:0]               drain_valid;
  logic [P*PSUM_W-1:0]        drain_data;
  logic [P-1:0]               drain_last;
  logic [P-1:0]               drain_ready = '0;
  logic [3:0]                 mac_count;
  logic [SCAN_CHAINS_PART-1:0] scan_out;

  pec_cluster dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .fill_valid(fill_valid),
    .fill_flit(fill_flit),
    .fill_act_free(fill_act_free),
    .fill_wgt_ready(fill_wgt_ready),
    .pass_valid(pass_valid),
    .pass_desc(pass_desc),
    .pass_ready(pass_ready),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_ready(drain_ready),
    .mac_count(mac_count)
  );

  int period_ps = 943;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
  end

  always begin
    #(period_ps / 2);
    core_clk = 1'b1;
    #(period_ps - period_ps / 2);
    core_clk = 1'b0;
  end

  // bench state
  string     test_name = "random";
  int        errors = 0;
  int        cycle = 0;
  bit        drain_stall = 1'b0;
  bit        flit_gaps = 1'b0;
  bit        junk_packets = 1'b0;
  int        desc_gap = 0;
  int        fill_delay = 0;
  int        tokens = 2;
  int        fills_sent = 0;
  int        frees_seen = 0;
  int        descs_taken = 0;
  bit        stop_traffic = 1'b0;

  PassData    passes[$];
  FillData    fills[$];
  WeightImage images[$];
  WeightImage late_image;
  int         layer_log2s;
  int         layer_passes;
  int         layer_groups;
  int         weight_top[2];
  int         weight_used[2];
  int         fill_total = 0;
  bit         overflow = 1'b0;

  int         expected_data[][$] = new[P];
  bit         expected_last[][$] = new[P];
  longint     expected_products = 0;
  longint     seen_products = 0;
  int         mac_trace[$];
  bit         tracing = 1'b0;

  // the router registers fill_wgt_ready before its output gate
  logic router_wgt_ready = 1'b0;

  always @(posedge core_clk) begin
    router_wgt_ready <= fill_wgt_ready;
    if (core_rst_n && pass_valid && pass_ready) begin
      descs_taken++;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: ERROR %s", cycle, message);
    end
  endtask

  function automatic int nonzero_value(int low, int high);
    int v;
    do begin
      v = low + int'($urandom_range(high - low));
    end while (v == 0);
    return v;
  endfunction

  // list encoding
  function automatic void encode(ListData list, bit split_runs, bit short_words, bit marker_word);
    int runs[$];
    int values[$];
    int previous;
    int index;
    previous = -1;
    foreach (list.coordinate[i]) begin
      int gap;
      gap = list.coordinate[i] - previous - 1;
      while (gap > 15 || (split_runs && gap > 0 && $urandom_range(3) == 0)) begin
        int run;
        run = (gap > 15) ? 15 : $urandom_range(gap - 1);
        runs.push_back(run);
        values.push_back(0);
        gap -= run + 1;
      end
      runs.push_back(gap);
      values.push_back(list.value[i]);
      previous = list.coordinate[i];
    end

    list.words.delete();
    index = 0;
    while (index < runs.size()) begin
      logic [63:0] word;
      int count;
      count = short_words ? $urandom_range(1, 5) : 5;
      if (list.words.size() < list.counts.size()) begin
        count = list.counts[list.words.size()];
      end
      if (count > runs.size() - index) begin
        count = runs.size() - index;
      end
      word = {$urandom, $urandom};
      word[63] = 1'b0;
      word[62:60] = 3'(count);
      for (int j = 0; j < count; j++) begin
        word[12*j +: 8] = 8'(values[index + j]);
        word[12*j+8 +: 4] = 4'(runs[index + j]);
      end
      list.words.push_back(word);
      index += count;
    end
    if (marker_word || list.words.size() == 0) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      word[63:60] = 4'b1000;
      list.words.push_back(word);
    end else begin
      list.words[list.words.size() - 1][63] = 1'b1;
    end
  endfunction

  // random sorted coordinates below a limit
  function automatic ListData random_list(int size, int limit, int value_kind);
    ListData list;
    bit used[int];
    int picked[$];
    list = new();
    if (size > limit) begin
      size = limit;
    end
    while (picked.size() < size) begin
      int c;
      c = $urandom_range(limit - 1);
      if (!used.exists(c)) begin
        used[c] = 1'b1;
        picked.push_back(c);
      end
    end
    picked.sort();
    foreach (picked[i]) begin
      int v;
      case (value_kind)
        1: v = -128;
        2: v = 127;
        default: v = nonzero_value(-128, 127);
      endcase
      list.coordinate.push_back(picked[i]);
      list.value.push_back(v);
    end
    return list;
  endfunction

  function automatic int place_weights(int sram, ListData list);
    WeightImage image;
    int base;
    base = weight_top[sram];
    weight_used[sram] += list.words.size();
    if (weight_used[sram] > 256) begin
      overflow = 1'b1;
    end
    image = new();
    image.sram = sram;
    image.base = base;
    image.words = list.words;
    images.push_back(image);
    weight_top[sram] = (base + list.words.size()) % 256;
    return base;
  endfunction

  function automatic int add_fill(ListData list, int base);
    FillData fill;
    fill = new();
    fill.base = base;
    fill.words = list.words;
    fills.push_back(fill);
    fill_total++;
    return fills.size() - 1;
  endfunction

  function automatic int saturate(longint total);
    if (total > 64'sd8388607) begin
      return 8388607;
    end
    if (total < -64'sd8388607) begin
      return -8388607;
    end
    return int'(total);
  endfunction

  // reference: every group, every PE, slot by slot in list order
  function automatic void expect_layer();
    int slots;
    slots = 1 << layer_log2s;
    for (int g = 0; g < layer_groups; g++) begin
      for (int p = 0; p < P; p++) begin
        int slot_value[32];
        bit written[32];
        for (int o = 0; o < 32; o++) begin
          slot_value[o] = 0;
          written[o] = 1'b0;
        end
        for (int i = 0; i < layer_passes; i++) begin
          PassData pass;
          ListData weights;
          int act_of[int];
          pass = passes[g * layer_passes + i];
          foreach (pass.act.coordinate[a]) begin
            act_of[pass.act.coordinate[a]] = pass.act.value[a];
          end
          weights = pass.weights[p];
          foreach (weights.coordinate[w]) begin
            int k;
            int o;
            k = weights.coordinate[w] >> layer_log2s;
            o = weights.coordinate[w] & (slots - 1);
            if (act_of.exists(k)) begin
              int product;
              product = weights.value[w] * act_of[k];
              expected_products++;
              if (written[o]) begin
                slot_value[o] = saturate(longint'(slot_value[o]) + longint'(product));
              end else begin
                slot_value[o] = product;
                written[o] = 1'b1;
              end
            end
          end
        end
        for (int o = 0; o < slots; o++) begin
          expected_data[p].push_back(written[o] ? slot_value[o] : 0);
          expected_last[p].push_back(o == slots - 1);
        end
      end
    end
  endfunction

  // fill link: one flit a cycle, with gaps if asked
  task automatic send_flit(logic [2:0] kind, logic last, logic [63:0] data);
    if (flit_gaps) begin
      repeat ($urandom_range(3) == 0 ? $urandom_range(1, 3) : 0) begin
        @(negedge core_clk);
        fill_valid = 1'b0;
      end
    end
    @(negedge core_clk);
    fill_valid = 1'b1;
    fill_flit = {last, kind, 3'd0, 2'd0, 2'd0, data};
  endtask

  task automatic idle_link();
    @(negedge core_clk);
    fill_valid = 1'b0;
    fill_flit = {$urandom, $urandom, $urandom};
  endtask

  task automatic send_packet(logic [2:0] kind, logic [63:0] header, logic [63:0] words[$]);
    send_flit(kind, words.size() == 0, header);
    foreach (words[i]) begin
      if (stop_traffic) begin
        return;
      end
      send_flit(kind, i == words.size() - 1, words[i]);
    end
    idle_link();
  endtask

  task automatic send_junk();
    logic [63:0] words[$];
    repeat ($urandom_range(3)) begin
      words.push_back({$urandom, $urandom});
    end
    send_packet(3'($urandom_range(2, 7)), {$urandom, $urandom}, words);
  endtask

  task automatic load_weights();
    while (!fill_wgt_ready) begin
      @(negedge core_clk);
    end
    foreach (images[i]) begin
      logic [63:0] header;
      header = '0;
      header[8] = 1'(images[i].sram);
      header[7:0] = 8'(images[i].base);
      header[63:9] = {$urandom, $urandom};
      send_packet(KIND_WGT_FILL, header, images[i].words);
    end
    images.delete();
  endtask

  task automatic send_fill(int f);
    logic [63:0] header;
    while (tokens == 0 && !stop_traffic) begin
      @(negedge core_clk);
    end
    if (stop_traffic) begin
      return;
    end
    repeat (fill_delay > 0 ? $urandom_range(fill_delay) : 0) begin
      @(negedge core_clk);
    end
    if (junk_packets && $urandom_range(2) == 0) begin
      send_junk();
    end
    tokens--;
    header = {$urandom, $urandom};
    header[6:0] = 7'(fills[f].base);
    send_packet(KIND_ACT_FILL, header, fills[f].words);
    fills_sent++;
  endtask

  task automatic send_fills();
    foreach (fills[f]) begin
      if (stop_traffic) begin
        return;
      end
      send_fill(f);
    end
  endtask

  task automatic send_passes();
    foreach (passes[n]) begin
      logic [PASS_DESC_W-1:0] desc;
      PassData pass;
      int position;
      pass = passes[n];
      position = n % layer_passes;
      for (int p = 0; p < P; p++) begin
        desc[LANE_DESC_W*p +: LANE_DESC_W] = {1'(pass.sram[p]), 8'(pass.base[p]), 9'(pass.weights[p].words.size())};
      end
      desc[LANE_DESC_W*P +: 22] = {pass.release_bank, position == layer_passes - 1, position == 0,
                                    3'(layer_log2s), 1'(pass.bank), 8'(pass.act.words.size()), 7'(pass.act_base)};
      repeat (desc_gap > 0 ? $urandom_range(desc_gap) : 0) begin
        @(negedge core_clk);
        pass_valid = 1'b0;
      end
      forever begin
        @(negedge core_clk);
        if (stop_traffic) begin
          return;
        end
        pass_valid = 1'b1;
        pass_desc = desc;
        if (pass_ready) begin
          break;
        end
      end
    end
    @(negedge core_clk);
    pass_valid = 1'b0;
  endtask

  // a weight packet behind the router's gate, with an idle cycle after each
  // flit if asked, and the bench stops once the header is held for good,
  // since the fill behind it can then never arrive
  task automatic send_late_weights(bit gaps);
    logic [63:0] header;
    int held;
    held = 0;
    while (!router_wgt_ready) begin
      @(negedge core_clk);
      held++;
      if (held == 4000) begin
        fail($sformatf("weight header held for %0d cycles with %0d of %0d fills sent", held, fills_sent, fills.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
    header = {$urandom, $urandom};
    header[8] = 1'(late_image.sram);
    header[7:0] = 8'(late_image.base);
    send_flit(KIND_WGT_FILL, late_image.words.size() == 0, header);
    foreach (late_image.words[i]) begin
      if (gaps) begin
        idle_link();
      end
      send_flit(KIND_WGT_FILL, i == late_image.words.size() - 1, late_image.words[i]);
    end
    idle_link();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  // monitors, all at the falling edge
  always @(negedge core_clk) begin
    cycle++;
    if (cycle > MAX_CYCLES) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    if (core_rst_n) begin
      if (fill_act_free) begin
        frees_seen++;
        tokens++;
        if (tokens > 2) begin
          fail("more fill tokens returned than spent");
        end
      end

      seen_products += mac_count;
      if (tracing) begin
        mac_trace.push_back(int'(mac_count));
      end

      for (int p = 0; p < P; p++) begin
        drain_ready[p] = drain_stall ? ($urandom_range(3) != 0) : 1'b1;
        if (drain_valid[p] && drain_ready[p]) begin
          int value;
          value = int'(signed'(drain_data[PSUM_W*p +: PSUM_W]));
          if (expected_data[p].size() == 0) begin
            fail($sformatf("lane %0d drained %0d with nothing expected", p, value));
          end else begin
            int want;
            bit want_last;
            want = expected_data[p].pop_front();
            want_last = expected_last[p].pop_front();
            if (value != want || drain_last[p] != want_last) begin
              fail($sformatf("lane %0d drained %0d last %0b, expected %0d last %0b",
                             p, value, drain_last[p], want, want_last));
            end
          end
        end
      end
    end
  end

  function automatic bit drains_pending();
    for (int p = 0; p < P; p++) begin
      if (expected_data[p].size() != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic finish_layer();
    while (drains_pending()) begin
      @(negedge core_clk);
    end
    passes.delete();
    fills.delete();
  endtask

  // run the prepared layer to its last drain
  task automatic run_layer();
    if (overflow) begin
      fail("the layer's weight lists do not fit the SRAMs");
    end
    expect_layer();
    load_weights();
    fork
      send_passes();
      send_fills();
    join
    finish_layer();
  endtask

  task automatic reset_dut(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    pass_valid = 1'b0;
    fill_valid = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    tokens = 2;
    fill_total = 0;

    // the cluster leaves reset three edges later and is ready at once
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(negedge core_clk);
      if ((pass_ready !== (edge_count >= 3)) || (fill_wgt_ready !== (edge_count >= 3))) begin
        fail($sformatf("ready %0b %0b after %0d edges out of reset", pass_ready, fill_wgt_ready, edge_count));
      end
    end
    if ($isunknown({fill_act_free, fill_wgt_ready, pass_ready, drain_valid, drain_last, mac_count, scan_out})) begin
      fail("a control output is unknown after reset");
    end
  endtask

  // layer builders
  function automatic void new_layer(int log2s, int pass_count, int group_count);
    layer_log2s = log2s;
    layer_passes = pass_count;
    layer_groups = group_count;
    weight_top[0] = $urandom_range(255);
    weight_top[1] = $urandom_range(255);
    weight_used[0] = 0;
    weight_used[1] = 0;
    overflow = 1'b0;
    passes.delete();
    fills.delete();
    images.delete();
  endfunction

  function automatic void new_fill(PassData pass);
    pass.bank = fill_total % 2;
    pass.fill = add_fill(pass.act, pass.act_base);
  endfunction

  // words past the end of a list, inside its length, carry nothing
  function automatic void add_tail(ListData list);
    if (list.words.size() > 0 && $urandom_range(7) == 0) begin
      repeat ($urandom_range(1, 2)) begin
        list.words.push_back({$urandom, $urandom});
      end
    end
  endfunction

  // random lists: sizes, coordinates, values and list shapes vary
  function automatic void random_attempt(int log2s, int pass_count, int group_count, int max_weights,
                                         int max_acts, bit share);
    int act_limit;
    new_layer(log2s, pass_count, group_count);
    act_limit = 4096 >> log2s;
    if (act_limit > 3 * max_acts + 8) begin
      act_limit = 3 * max_acts + 8;
    end
    for (int n = 0; n < pass_count * group_count; n++) begin
      PassData pass;
      pass = new();
      if (share && n % 2 == 1) begin
        // two passes read one activation fill
        pass.act = passes[n - 1].act;
        pass.act_base = passes[n - 1].act_base;
        pass.fill = passes[n - 1].fill;
        pass.bank = passes[n - 1].bank;
        passes[n - 1].release_bank = 1'b0;
      end else begin
        int size;
        size = ($urandom_range(4) == 0) ? $urandom_range(1) : $urandom_range(max_acts);
        pass.act = random_list(size, act_limit, 0);
        encode(pass.act, 1'($urandom_range(1)), 1'($urandom_range(1)), $urandom_range(7) == 0);
        if (pass.act.coordinate.size() == 0 && $urandom_range(1) == 0) begin
          pass.act.words.delete();
        end
        add_tail(pass.act);
        pass.act_base = $urandom_range(127);
        new_fill(pass);
      end
      pass.release_bank = 1'b1;
      for (int p = 0; p < P; p++) begin
        ListData list;
        int size;
        size = ($urandom_range(4) == 0) ? $urandom_range(1) : $urandom_range(max_weights);
        list = random_list(size, act_limit << log2s, 0);

        // most weights meet an activation
        foreach (list.coordinate[w]) begin
          if (pass.act.coordinate.size() > 0 && $urandom_range(3) != 0) begin
            int k;
            k = pass.act.coordinate[$urandom_range(pass.act.coordinate.size() - 1)];
            list.coordinate[w] = (k << log2s) + $urandom_range((1 << log2s) - 1);
          end
        end
        dedupe(list);
        encode(list, 1'($urandom_range(1)), 1'($urandom_range(1)), $urandom_range(7) == 0);
        if (list.coordinate.size() == 0 && $urandom_range(1) == 0) begin
          list.words.delete();
        end
        add_tail(list);
        pass.weights[p] = list;
        pass.sram[p] = $urandom_range(1);
        pass.base[p] = place_weights(pass.sram[p], list);
      end
      passes.push_back(pass);
    end
  endfunction

  // smaller lists until the layer fits both weight SRAMs
  function automatic void random_layer(int log2s, int pass_count, int group_count, int max_weights,
                                       int max_acts, bit share);
    int fills_before;
    fills_before = fill_total;
    do begin
      fill_total = fills_before;
      random_attempt(log2s, pass_count, group_count, max_weights, max_acts, share);
      max_weights = max_weights * 3 / 4;
    end while (overflow);
  endfunction

  function automatic void dedupe(ListData list);
    int value_of[int];
    foreach (list.coordinate[i]) begin
      value_of[list.coordinate[i]] = list.value[i];
    end
    list.coordinate.delete();
    list.value.delete();
    foreach (value_of[c]) begin
      list.coordinate.push_back(c);
      list.value.push_back(value_of[c]);
    end
  endfunction

  // every weight matches; slots come in pairs, so no bank ever conflicts
  function automatic void dense_layer(int log2s, int k_count, int pass_count, int group_count, int list_sets,
                                      int weight_value, int act_value);
    ListData sets[$];
    int set_base[$];
    int set_sram[$];
    new_layer(log2s, pass_count, group_count);
    for (int s = 0; s < list_sets * P; s++) begin
      ListData list;
      list = new();
      for (int k = 0; k < k_count; k++) begin
        for (int o = 0; o < (1 << log2s); o++) begin
          list.coordinate.push_back((k << log2s) + o);
          list.value.push_back(weight_value != 0 ? weight_value : nonzero_value(-128, 127));
        end
      end
      encode(list, 1'b0, 1'b0, 1'b0);
      sets.push_back(list);
      set_sram.push_back((s % P) < P / 2 ? 0 : 1);
      set_base.push_back(place_weights(set_sram[s], list));
    end
    for (int n = 0; n < pass_count * group_count; n++) begin
      PassData pass;
      pass = new();
      pass.act = new();
      for (int k = 0; k < k_count; k++) begin
        pass.act.coordinate.push_back(k);
        pass.act.value.push_back(act_value != 0 ? act_value : nonzero_value(-128, 127));
      end
      encode(pass.act, 1'b0, 1'b0, 1'b0);
      pass.act_base = (n * 7) % 128;
      new_fill(pass);
      pass.release_bank = 1'b1;
      for (int p = 0; p < P; p++) begin
        int s;
        s = (n % list_sets) * P + p;
        pass.weights[p] = sets[s];
        pass.sram[p] = set_sram[s];
        pass.base[p] = set_base[s];
      end
      passes.push_back(pass);
    end
  endfunction

  // one weight per activation, so activations retire two a cycle as well
  function automatic void diagonal_layer(int log2s, int k_count, int pass_count, int group_count, int list_sets);
    ListData sets[$];
    int set_base[$];
    new_layer(log2s, pass_count, group_count);
    for (int s = 0; s < list_sets * P; s++) begin
      ListData list;
      list = new();
      for (int k = 0; k < k_count; k++) begin
        list.coordinate.push_back((k << log2s) + (1 << log2s) - 1 - (k + s % P) % (1 << log2s));
        list.value.push_back(nonzero_value(-128, 127));
      end
      encode(list, 1'b0, 1'b0, 1'b0);
      sets.push_back(list);
      set_base.push_back(place_weights((s % P) < P / 2 ? 0 : 1, list));
    end
    for (int n = 0; n < pass_count * group_count; n++) begin
      PassData pass;
      pass = new();
      pass.act = new();
      for (int k = 0; k < k_count; k++) begin
        pass.act.coordinate.push_back(k);
        pass.act.value.push_back(nonzero_value(-128, 127));
      end
      encode(pass.act, 1'b0, 1'b0, 1'b0);
      pass.act_base = 0;
      new_fill(pass);
      pass.release_bank = 1'b1;
      for (int p = 0; p < P; p++) begin
        int s;
        s = (n % list_sets) * P + p;
        pass.weights[p] = sets[s];
        pass.sram[p] = p < P / 2 ? 0 : 1;
        pass.base[p] = set_base[s];
      end
      passes.push_back(pass);
    end
  endfunction

  // lane p of group g takes pattern (p + g) mod 4: one slot every cycle, two
  // slots of one bank, three slots of bank 1 per k, or one slot per k that
  // moves
  function automatic void conflict_layer();
    int plan[][$] = new[4];
    new_layer(3, 2, 2);
    for (int k = 0; k < 40; k++) begin
      plan[0].push_back((k << 3) + 5);
      plan[1].push_back((k << 3) + 2);
      plan[1].push_back((k << 3) + 4);
      plan[2].push_back((k << 3) + 1);
      plan[2].push_back((k << 3) + 3);
      plan[2].push_back((k << 3) + 7);
      plan[3].push_back((k << 3) + k % 8);
    end
    for (int n = 0; n < 4; n++) begin
      PassData pass;
      pass = new();
      pass.act = new();
      for (int k = 0; k < 40; k++) begin
        pass.act.coordinate.push_back(k);
        pass.act.value.push_back(nonzero_value(-128, 127));
      end
      encode(pass.act, 1'b1, 1'b1, 1'b0);
      pass.act_base = 100;
      new_fill(pass);
      pass.release_bank = 1'b1;
      for (int p = 0; p < P; p++) begin
        pass.sram[p] = p % 2;

        // both passes of a group read the same weights
        if (n % 2 == 1) begin
          pass.weights[p] = passes[n - 1].weights[p];
          pass.base[p] = passes[n - 1].base[p];
        end else begin
          ListData list;
          int coordinates[$];
          list = new();
          coordinates = plan[(p + n / 2) % 4];
          foreach (coordinates[i]) begin
            list.coordinate.push_back(coordinates[i]);
            list.value.push_back(nonzero_value(-128, 127));
          end
          encode(list, 1'b0, 1'b1, 1'b0);
          pass.weights[p] = list;
          pass.base[p] = place_weights(pass.sram[p], list);
        end
      end
      passes.push_back(pass);
    end
  endfunction

  // every lane's list in SRAM 0 from word 0, as a stale version that is
  // loaded first and a fresh one in late_image that differs in its values
  function automatic void swap_layer(bit stale_first_pass);
    ListData fresh[] = new[P];
    ListData stale[] = new[P];
    int      base[P];
    new_layer(2, 1, 2);
    weight_top[0] = 0;
    late_image = new();
    late_image.sram = 0;
    late_image.base = 0;
    for (int p = 0; p < P; p++) begin
      fresh[p] = new();
      stale[p] = new();
      for (int k = 0; k < 20; k++) begin
        for (int o = 0; o < 4; o++) begin
          if ($urandom_range(1) == 0) begin
            int v;
            v = nonzero_value(-128, 127);
            fresh[p].coordinate.push_back((k << 2) + o);
            fresh[p].value.push_back(v);
            stale[p].coordinate.push_back((k << 2) + o);
            stale[p].value.push_back(v == -128 ? 127 : -v);
          end
        end
      end
      encode(fresh[p], 1'b0, 1'b0, 1'b0);
      encode(stale[p], 1'b0, 1'b0, 1'b0);
      base[p] = place_weights(0, stale[p]);
      foreach (fresh[p].words[i]) begin
        late_image.words.push_back(fresh[p].words[i]);
      end
    end
    for (int n = 0; n < 2; n++) begin
      PassData pass;
      pass = new();
      pass.act = new();
      for (int k = 0; k < 20; k++) begin
        pass.act.coordinate.push_back(k);
        pass.act.value.push_back(nonzero_value(-128, 127));
      end
      encode(pass.act, 1'b0, 1'b0, 1'b0);
      pass.act_base = 40 * n;
      new_fill(pass);
      pass.release_bank = 1'b1;
      for (int p = 0; p < P; p++) begin
        pass.weights[p] = (stale_first_pass && n == 0) ? stale[p] : fresh[p];
        pass.sram[p] = 0;
        pass.base[p] = base[p];
      end
      passes.push_back(pass);
    end
  endfunction

  // a list of the entries given, in coordinate order
  function automatic ListData entries_of(int coordinates[$], int values[$]);
    ListData list;
    list = new();
    foreach (coordinates[i]) begin
      list.coordinate.push_back(coordinates[i]);
      list.value.push_back(values[i]);
    end
    return list;
  endfunction

  // entries of list words by the list rule: the first at its run, each later
  // one at previous + 1 + run, entries of value 0 only advancing the coordinate
  function automatic void decode(logic [63:0] words[$], ref int coordinates[$], ref int values[$]);
    int previous;
    previous = -1;
    coordinates.delete();
    values.delete();
    foreach (words[i]) begin
      for (int j = 0; j < int'(words[i][62:60]) && j < ENTRIES_PER_WORD; j++) begin
        int value;
        value = int'(signed'(words[i][12*j +: 8]));
        previous = previous + 1 + int'(words[i][12*j+8 +: 4]);
        if (value != 0) begin
          coordinates.push_back(previous);
          values.push_back(value);
        end
      end
      if (words[i][63]) begin
        break;
      end
    end
  endfunction

  // one pass of one group: lane `lane` reads the weights given from SRAM
  // `sram`, every other lane an empty list (one end word, count 0) from the
  // other SRAM; the lists are full words of five entries, runs longer than
  // 15 carried by entries of value 0 with run 15
  function automatic void long_run_layer(int log2s, ListData act, ListData weights, int lane, int sram);
    PassData pass;
    new_layer(log2s, 1, 1);
    pass = new();
    pass.act = act;
    encode(pass.act, 1'b0, 1'b0, 1'b0);
    pass.act_base = 0;
    new_fill(pass);
    pass.release_bank = 1'b1;
    for (int p = 0; p < P; p++) begin
      ListData list;
      if (p == lane) begin
        list = weights;
        pass.sram[p] = sram;
      end else begin
        list = new();
        pass.sram[p] = 1 - sram;
      end
      encode(list, 1'b0, 1'b0, 1'b0);
      pass.weights[p] = list;
      pass.base[p] = place_weights(pass.sram[p], list);
    end
    passes.push_back(pass);
  endfunction

  // runs a long_run_layer after checking its list lengths and entries, and
  // that the reference gives `sum` in slot `slot` of lane `lane` and 0 in
  // every other slot; the drain monitor then checks the cluster against it
  task automatic long_run_case(string name, int log2s, ListData act, ListData weights, int lane, int sram,
                               int slot, int act_words, int weight_words, int sum);
    int coordinates[$];
    int values[$];
    long_run_layer(log2s, act, weights, lane, sram);
    if (passes[0].act.words.size() != act_words || passes[0].weights[lane].words.size() != weight_words) begin
      fail($sformatf("%s: lists of %0d and %0d words, expected %0d and %0d", name, passes[0].act.words.size(),
                     passes[0].weights[lane].words.size(), act_words, weight_words));
    end
    decode(passes[0].act.words, coordinates, values);
    if (coordinates != act.coordinate || values != act.value) begin
      fail($sformatf("%s: activation list words do not decode to their entries", name));
    end
    decode(passes[0].weights[lane].words, coordinates, values);
    if (coordinates != weights.coordinate || values != weights.value) begin
      fail($sformatf("%s: weight list words do not decode to their entries", name));
    end
    if (overflow) begin
      fail($sformatf("%s: the weight lists do not fit the SRAMs", name));
    end
    expect_layer();
    for (int p = 0; p < P; p++) begin
      for (int o = 0; o < (1 << log2s); o++) begin
        int want;
        want = (p == lane && o == slot) ? sum : 0;
        if (expected_data[p][o] != want) begin
          fail($sformatf("%s: reference lane %0d slot %0d is %0d, expected %0d", name, p, o,
                         expected_data[p][o], want));
        end
      end
    end
    load_weights();
    fork
      send_passes();
      send_fills();
    join
    finish_layer();
  endtask

  function automatic longint pass_products(PassData pass);
    longint count;
    bit     act_here[int];
    count = 0;
    foreach (pass.act.coordinate[a]) begin
      act_here[pass.act.coordinate[a]] = 1'b1;
    end
    for (int p = 0; p < P; p++) begin
      foreach (pass.weights[p].coordinate[w]) begin
        if (act_here.exists(pass.weights[p].coordinate[w] >> layer_log2s)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // throughput over the stretch of full passes
  task automatic report_rate(int least_full_rate);
    int best_window;
    int longest;
    int run;
    int sum;
    best_window = 0;
    longest = 0;
    run = 0;
    sum = 0;
    foreach (mac_trace[i]) begin
      run = (mac_trace[i] == 2 * P) ? run + 1 : 0;
      longest = (run > longest) ? run : longest;
      sum += mac_trace[i];
      if (i >= 1024) begin
        sum -= mac_trace[i - 1024];
      end
      if (i >= 1023 && sum > best_window) begin
        best_window = sum;
      end
    end
    if (mac_trace.size() >= 1024) begin
      $display("FIGURE pes_per_cluster %0d", P);
      $display("FIGURE macs_per_cycle %0.3f", real'(best_window) / 1024.0);
    end
    $display("FIGURE full_rate_cycles %0d", longest);
    if (longest < least_full_rate) begin
      fail($sformatf("%0d cycles in a row at %0d products, fewer than %0d", longest, 2 * P, least_full_rate));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    weight_top[0] = 0;
    weight_top[1] = 0;
    reset_dut(10);

    case (test_name)
      "dense": begin
        dense_layer(4, 4, 2, 2, 2, 0, 0);
        run_layer();
        dense_layer(0, 40, 3, 1, 1, 0, 0);
        run_layer();
        dense_layer(5, 2, 1, 3, 1, 0, 0);
        run_layer();
      end
      "workload": begin
        dense_layer(4, 8, 4, 8, 3, 0, 0);
        tracing = 1'b1;
        run_layer();
        tracing = 1'b0;
        report_rate(1024);
      end
      "diagonal": begin
        diagonal_layer(4, 60, 3, 3, 3);
        tracing = 1'b1;
        run_layer();
        tracing = 1'b0;
        report_rate(120);
      end
      "conflict": begin
        conflict_layer();
        run_layer();
      end
      "saturate": begin
        // 540 products of 16384 a slot pass the limit on both sides
        drain_stall = 1'b1;
        dense_layer(1, 60, 9, 1, 1, -128, -128);
        run_layer();
        dense_layer(1, 60, 9, 1, 1, 127, -128);
        run_layer();
      end
      "shapes": begin
        // S = 1, 16 and 32, empty and one-entry lists, drain back-pressure
        drain_stall = 1'b1;
        random_layer(0, 3, 2, 3, 3, 1'b0);
        run_layer();
        random_layer(4, 2, 3, 2, 2, 1'b1);
        run_layer();
        random_layer(5, 2, 2, 20, 8, 1'b0);
        run_layer();
        random_layer(5, 1, 3, 1, 1, 1'b0);
        run_layer();
      end
      "random": begin
        drain_stall = 1'b1;
        flit_gaps = 1'b1;
        junk_packets = 1'b1;
        desc_gap = 6;
        fill_delay = 40;
        for (int layer = 0; layer < 6; layer++) begin
          random_layer($urandom_range(5), $urandom_range(1, 3), $urandom_range(1, 3), 40, 30, 1'($urandom_range(1)));
          run_layer();
        end
      end
      "reset": begin
        // a reset in mid-traffic, then a clean layer
        drain_stall = 1'b1;
        random_layer(4, 3, 2, 60, 30, 1'b0);
        expect_layer();
        load_weights();
        fork
          send_passes();
          send_fills();
          begin
            repeat (150) begin
              @(negedge core_clk);
            end
            stop_traffic = 1'b1;
          end
        join
        stop_traffic = 1'b0;
        reset_dut(8);
        for (int p = 0; p < P; p++) begin
          expected_data[p].delete();
          expected_last[p].delete();
        end
        if (drain_valid != '0 || fill_act_free || mac_count != '0) begin
          fail("outputs active after reset");
        end
        expected_products = 0;
        seen_products = 0;
        random_layer(2, 2, 2, 40, 30, 1'b0);
        run_layer();
      end
      "weights_queued": begin
        // the weights wait behind a descriptor that waits for its fill
        swap_layer(1'b0);
        expect_layer();
        load_weights();
        fork
          send_passes();
          begin
            wait (descs_taken == 1);
            wait_cycles(8);
            send_late_weights(1'b0);
            send_fills();
          end
        join
        finish_layer();
      end
      "weights_in_flight": begin
        // the weight header passes the gate in the cycle of the first descriptor
        swap_layer(1'b0);
        expect_layer();
        load_weights();
        fork
          send_passes();
          begin
            send_late_weights(1'b1);
            send_fills();
          end
        join
        finish_layer();
      end
      "weights_running": begin
        // weights for the second pass, sent while the first reads the same words
        swap_layer(1'b1);
        expect_layer();
        load_weights();
        fork
          send_passes();
          begin
            send_fill(0);
            wait (mac_count != 0);
            wait_cycles(1);
            send_late_weights(1'b0);
            if (seen_products != pass_products(passes[0])) begin
              fail($sformatf("weights written after %0d of the first pass's %0d products",
                             seen_products, pass_products(passes[0])));
            end
            send_fill(1);
          end
        join
        finish_layer();
      end
      "long_runs": begin
        // coordinates of 4096 and above, reached through entries of value 0
        // with run 15, meet the entries that the rule gives them; a
        // coordinate taken modulo 4096 would meet another entry or none.
        // S = 2: activation 2 at 2050 after 128 value-0 entries (26 words)
        // meets weight 7 at 2 x 2050 + 0 = 4100 after 256 of them (52 words)
        long_run_case("S 2, 4100", 1, entries_of('{2050}, '{2}), entries_of('{4100}, '{7}), 0, 0, 0, 26, 52, 2 * 7);
        // S = 1: weight 7 at 4100 meets activation 2 at 4100, not 1 at 4
        long_run_case("S 1, activations 4 and 4100", 0, entries_of('{4, 4100}, '{1, 2}), entries_of('{4100}, '{7}),
                      P - 1, 1, 0, 52, 52, 2 * 7);
        // S = 1: activation 2 at 4100 meets weight 7 at 4100, not 3 at 4
        long_run_case("S 1, weights 4 and 4100", 0, entries_of('{4100}, '{2}), entries_of('{4, 4100}, '{3, 7}),
                      P > 1 ? 1 : 0, 0, 0, 52, 52, 2 * 7);
        // the longest lists, S = 2: activation 3 at 10239 (128 words) meets
        // weight 5 at 2 x 10239 + 1 = 20479 (256 words, one SRAM), and weight
        // 11 at 4095 = 2 x 2047 + 1 meets nothing
        long_run_case("S 2, longest lists", 1, entries_of('{10239}, '{3}), entries_of('{4095, 20479}, '{11, 5}),
                      0, 0, 1, 128, 256, 3 * 5);
      end
      "word_spans": begin
        ListData spans;
        ListData partner;
        ListData top;
        int      coordinates[$];
        int      values[$];
        int      previous;
        int      sum;

        // span list at S = 1, from run 0 at coordinate 0: first and last
        // kept entry 64 apart in words 0, 2 and 17 (value-0 entries between
        // them in 0 and 17), the last entry the only one kept in words 1, 11
        // and 12, every distance from 1 to 16 inside words 2 to 8, and a
        // first kept entry after a word that ends in value-0 entries in
        // words 10, 15 and 17
        coordinates = '{0, 64, 144, 160, 176, 192, 208, 224, 225, 226, 228, 231, 235, 245, 250, 256, 263, 266,
                        274, 283, 284, 294, 300, 311, 323, 336, 350, 352, 367, 383, 387, 426, 427, 459, 492, 516,
                        532, 580, 599, 615, 652, 733, 749, 781, 797, 806, 869};
        foreach (coordinates[i]) begin
          values.push_back(i + 1);
        end
        spans = entries_of(coordinates, values);
        spans.counts = '{5, 5, 5, 5, 4, 3, 2, 5, 3, 3, 4, 3, 2, 4, 5, 1, 5, 5, 5};

        // partner list: every entry of the span list, with -1 where that
        // holds a value-0 entry, one entry a word so that it has no spans
        // of its own
        partner = new();
        previous = -1;
        sum = 0;
        foreach (spans.coordinate[i]) begin
          for (int c = previous + 16; c < spans.coordinate[i]; c += 16) begin
            partner.coordinate.push_back(c);
            partner.value.push_back(-1);
          end
          partner.coordinate.push_back(spans.coordinate[i]);
          partner.value.push_back(100 - i);
          sum += spans.value[i] * (100 - i);
          previous = spans.coordinate[i];
        end
        foreach (partner.coordinate[i]) begin
          partner.counts.push_back(1);
        end
        long_run_case("spans in weights", 0, partner, spans, 0, 0, 0, 74, 19, sum);
        long_run_case("spans in activations", 0, spans, partner, P - 1, 1, 0, 19, 74, sum);

        // round 2^14 and the longest lists, with every product in one slot
        // and entries 1 or 64 away from a partner that meet nothing. An
        // activation list ends at 10239 at most, so the weights at 16383 and
        // 16384 meet nothing at S = 1 and the activations at 8191 and 8192
        // stand for 2^14 at S = 2
        long_run_case("S 1, longest activation list", 0,
                      entries_of('{8191, 8255, 10175, 10239}, '{3, -5, 7, -9}),
                      entries_of('{8191, 8192, 8254, 10111, 10239, 10240, 10303, 16383, 16384},
                                 '{11, 13, -17, 19, 23, -29, 31, 37, -41}),
                      P > 1 ? 1 : 0, 1, 0, 128, 206, 3 * 11 - 9 * 23);
        long_run_case("S 2, 16320 to 16384 in one word", 1,
                      entries_of('{8160, 8161, 8191, 8192, 8256}, '{2, -3, 5, -7, 11}),
                      entries_of('{16256, 16320, 16384, 16448}, '{13, -17, 19, -23}),
                      0, 1, 0, 104, 206, -17 * 2 + 19 * -7);
        long_run_case("S 4, 16320 to 16384 in one word", 2,
                      entries_of('{4080, 4095, 4096, 4097, 4160}, '{2, -3, -7, 5, 11}),
                      entries_of('{16256, 16320, 16384, 16448}, '{13, -17, 19, -23}),
                      P - 1, 0, 0, 53, 206, -17 * 2 + 19 * -7);

        // the longest weight list, 256 words of entries with run 15 in one
        // SRAM, meets at 16383 and at 20479 in slot S - 1
        top = entries_of('{16383, 16399, 16447, 20415, 20479}, '{3, -5, 7, -11, 13});
        long_run_case("S 2, longest lists from 16383", 1,
                      entries_of('{8127, 8191, 10175, 10239}, '{17, -19, -29, 31}),
                      top, 0, 1, 1, 128, 256, 3 * -19 + 13 * 31);
        long_run_case("S 4, longest weight list", 2,
                      entries_of('{4094, 4095, 4096, 4159, 5119, 5120}, '{17, -19, 23, -29, 31, -37}),
                      top, P - 1, 0, 3, 65, 256, 3 * -19 + 13 * 31);
        long_run_case("S 32, longest weight list", 5,
                      entries_of('{510, 511, 575, 639, 640}, '{17, -19, -29, 31, -37}),
                      top, P > 1 ? 1 : 0, 1, 31, 9, 256, 3 * -19 + 13 * 31);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // quiet at the end: everything drained, counted and returned
    repeat (50) begin
      @(negedge core_clk);
    end
    if (drain_valid != '0) begin
      fail("drain still valid at the end");
    end
    if (seen_products != expected_products) begin
      fail($sformatf("mac_count summed to %0d, expected %0d products", seen_products, expected_products));
    end
    if (!fill_wgt_ready || !pass_ready) begin
      fail("cluster not idle at the end");
    end
    if (test_name != "reset" && frees_seen != fills_sent) begin
      fail($sformatf("%0d banks freed for %0d fills", frees_seen, fills_sent));
    end

    $display("products %0d cycles %0d", seen_products, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
