module pec_router_tb;
  import pec_pkg::*;

  typedef logic [FLIT_W-1:0] flit_t;

  class packet;
    int    id;
    int    source;
    int    port;
    int    first_cycle;
    int    last_cycle;
    flit_t flits[$];
  endclass

  // queues that sit in arrays are wrapped in objects, because a push or pop on a queue in an array at a variable
  // index loses entries in Verilator 5.046
  class fifo #(type T = int);
    T items[$];

    function void push(input T value);
      items.push_back(value);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T front();
      return items[0];
    endfunction

    function T at(input int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  localparam int SOURCES = 6;
  localparam int SOURCE_SEND = 4;
  localparam int SOURCE_FILL = 5;
  localparam int OUTPUTS = 9;
  localparam int PORT_DROP = -1;
  localparam int FREE_LAG = 4;
  localparam int WGT_LAG = 3;

  // clock
  real  period_ns = 0.943;
  logic core_clk = 1'b0;

  // dut ports
  logic                        core_rst_n;
  logic                        scan_en;
  logic                        test_mode;
  logic [SCAN_CHAINS_PART-1:0] scan_in;
  logic [SCAN_CHAINS_PART-1:0] scan_out;
  logic [1:0]                  tile_x;
  logic [1:0]                  tile_y;
  logic [3:0]                  in_valid;
  flit_t                       in_data [4];
  logic [3:0]                  in_credit;
  logic [3:0]                  out_valid;
  flit_t                       out_data [4];
  logic [3:0]                  out_credit;
  logic                        fab_in_valid;
  logic [FAB_W-1:0]            fab_in_data;
  logic                        fab_in_ready;
  logic                        fab_out_valid;
  logic [FAB_W-1:0]            fab_out_data;
  logic                        fab_out_ready;
  logic [CLUSTERS-1:0]         clu_fill_valid;
  logic [CLUSTERS*FLIT_W-1:0]  clu_fill_flit;
  logic [CLUSTERS-1:0]         clu_act_free;
  logic [CLUSTERS-1:0]         clu_wgt_ready;
  logic                        gbf_valid;
  logic                        gbf_ready;
  logic [1:0]                  gbf_cluster;
  logic [GB_ADDR_W-1:0]        gbf_addr;
  logic [7:0]                  gbf_len;
  logic [6:0]                  gbf_dst_addr;
  logic                        os_wr_valid;
  logic                        os_wr_bank;
  logic [6:0]                  os_wr_addr;
  logic [WORD_W-1:0]           os_wr_data;
  logic [1:0]                  os_bank_done;
  logic [1:0]                  os_bank_free;

  pec_router dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .mesh_n_in_valid(in_valid[0]),
    .mesh_n_in_data(in_data[0]),
    .mesh_n_in_credit(in_credit[0]),
    .mesh_n_out_valid(out_valid[0]),
    .mesh_n_out_data(out_data[0]),
    .mesh_n_out_credit(out_credit[0]),
    .mesh_e_in_valid(in_valid[1]),
    .mesh_e_in_data(in_data[1]),
    .mesh_e_in_credit(in_credit[1]),
    .mesh_e_out_valid(out_valid[1]),
    .mesh_e_out_data(out_data[1]),
    .mesh_e_out_credit(out_credit[1]),
    .mesh_s_in_valid(in_valid[2]),
    .mesh_s_in_data(in_data[2]),
    .mesh_s_in_credit(in_credit[2]),
    .mesh_s_out_valid(out_valid[2]),
    .mesh_s_out_data(out_data[2]),
    .mesh_s_out_credit(out_credit[2]),
    .mesh_w_in_valid(in_valid[3]),
    .mesh_w_in_data(in_data[3]),
    .mesh_w_in_credit(in_credit[3]),
    .mesh_w_out_valid(out_valid[3]),
    .mesh_w_out_data(out_data[3]),
    .mesh_w_out_credit(out_credit[3]),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_ready(fab_in_ready),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_ready(fab_out_ready),
    .clu_fill_valid(clu_fill_valid),
    .clu_fill_flit(clu_fill_flit),
    .clu_act_free(clu_act_free),
    .clu_wgt_ready(clu_wgt_ready),
    .gbf_valid(gbf_valid),
    .gbf_ready(gbf_ready),
    .gbf_cluster(gbf_cluster),
    .gbf_addr(gbf_addr),
    .gbf_len(gbf_len),
    .gbf_dst_addr(gbf_dst_addr),
    .os_wr_valid(os_wr_valid),
    .os_wr_bank(os_wr_bank),
    .os_wr_addr(os_wr_addr),
    .os_wr_data(os_wr_data),
    .os_bank_done(os_bank_done),
    .os_bank_free(os_bank_free)
  );

  always #(period_ns / 2.0) core_clk = ~core_clk;

  // bench state, changed by the test at rising edges and applied to the dut at falling edges
  int                cycle;
  int                errors;
  int                next_id;
  bit                reset_request;
  int                reset_low_cycle;
  int                reset_high_cycle;
  bit                in_reset_window;
  int                position_x;
  int                position_y;

  fifo #(flit_t)     send_queue [4];
  fifo #(int)        send_time [4];
  int                send_credit [4];
  int                send_idle_pct [4];
  int                sent_flits [4];

  int                credit_delay [4];
  bit                credit_hold [4];
  fifo #(int)        credit_due [4];
  int                held [4];
  flit_t             last_out [OUTPUTS];

  fifo #(packet)     expect_queue [SOURCES][OUTPUTS];
  packet             current [OUTPUTS];
  int                current_index [OUTPUTS];
  packet             done_packets [$];
  int                arrivals [OUTPUTS];

  bit                wgt_ready_set [4];
  fifo #(bit)        wgt_history [4];
  int                free_delay [4];
  bit                free_hold [4];
  fifo #(int)        free_due [4];
  fifo #(int)        free_cycles [4];
  int                act_headers [4];
  int                fill_tokens [4];

  logic [FAB_W-1:0]  fab_queue [$];
  bit                fab_holding;
  int                fab_idle_pct;
  int                fab_ready_pct;
  logic [FAB_W-1:0]  fab_expect [$];
  logic [FAB_W-1:0]  fab_mask [$];
  logic [FAB_W-1:0]  fab_previous;
  bit                fab_previous_valid;
  int                fab_words;

  logic [31:0]       fill_queue [$];
  bit                fill_holding;

  logic [WORD_W+8:0] os_queue [$];
  fifo #(int)        os_done_due [2];

  logic [WORD_W-1:0] gb_model [GB_WORDS];
  bit                gb_known [GB_WORDS];
  logic [WORD_W-1:0] os_model [2][OS_WORDS];

  // reporting
  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // x-first routing, with the turns each input can make
  function automatic int route(input int source, input flit_t flit);
    int dx;
    int dy;
    int port;
    int result;
    dx = int'(flit[FLIT_DST_X_LSB +: 2]);
    dy = int'(flit[FLIT_DST_Y_LSB +: 2]);
    port = int'(flit[FLIT_PORT_LSB +: 3]);
    if (dx > position_x) begin
      result = 1;
    end else if (dx < position_x) begin
      result = 3;
    end else if (dy > position_y) begin
      result = 2;
    end else if (dy < position_y) begin
      result = 0;
    end else if (port >= 4) begin
      result = 8;
    end else begin
      result = 4 + port;
    end
    if (source == 0 && (result == 0 || result == 1 || result == 3)) begin
      result = PORT_DROP;
    end
    if (source == 1 && result == 1) begin
      result = PORT_DROP;
    end
    if (source == 2 && (result == 1 || result == 2 || result == 3)) begin
      result = PORT_DROP;
    end
    if (source == 3 && result == 3) begin
      result = PORT_DROP;
    end
    return result;
  endfunction

  function automatic flit_t make_flit(input bit last, input int kind, input int port, input int dy, input int dx,
                                       input logic [WORD_W-1:0] data);
    return {last, 3'(kind), 3'(port), 2'(dy), 2'(dx), data};
  endfunction

  function automatic logic [WORD_W-1:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [FAB_W-1:0] random_wide();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // the scoreboard keeps one queue per source and output, so order is checked per source
  function automatic void expect_packet(input packet p);
    if (p.port >= 0 && p.port < 8) begin
      expect_queue[p.source][p.port].push(p);
    end
  endfunction

  function automatic void model_gb_packet(input packet p);
    int addr;
    addr = int'(p.flits[0][GB_ADDR_W-1:0]);
    for (int i = 1; i < p.flits.size(); i++) begin
      gb_model[addr] = p.flits[i][WORD_W-1:0];
      gb_known[addr] = 1'b1;
      addr = (addr + 1) % GB_WORDS;
    end
  endfunction

  // a mesh packet, whose header carries its id, or the buffer address for the global buffer
  // with scramble set, the data flits carry routing fields of their own, which the router must ignore
  task automatic send_mesh(input int source, input int dx, input int dy, input int port, input int kind,
                           input int length, input int addr = 0, input bit scramble = 1'b0);
    packet p;
    logic [WORD_W-1:0] header;
    p = new();
    p.id = next_id;
    next_id++;
    p.source = source;
    header = {16'(p.id), 16'h5a00, $urandom()};
    if (port >= 4) begin
      header = {16'(p.id), 38'd0, 10'(addr)};
    end
    p.flits.push_back(make_flit(length == 0, kind, port, dy, dx, header));
    for (int i = 0; i < length; i++) begin
      if (scramble) begin
        p.flits.push_back(make_flit(i == length - 1, int'($urandom_range(7)), int'($urandom_range(7)),
                                    int'($urandom_range(3)), int'($urandom_range(3)), {16'(p.id), 16'(i), $urandom()}));
      end else begin
        p.flits.push_back(make_flit(i == length - 1, kind, port, dy, dx, {16'(p.id), 16'(i), $urandom()}));
      end
    end
    p.port = route(source, p.flits[0]);
    expect_packet(p);
    if (p.port == 8) begin
      model_gb_packet(p);
    end
    for (int i = 0; i < p.flits.size(); i++) begin
      send_queue[source].push(p.flits[i]);
    end
  endtask

  // fabric commands
  function automatic logic [FAB_W-1:0] command(input int op, input int length, input int addr);
    logic [FAB_W-1:0] word;
    word = '0;
    word[2:0] = 3'(op);
    word[15:8] = 8'(length);
    word[25:16] = 10'(addr);
    return word;
  endfunction

  task automatic fab_write_all();
    for (int a = 0; a < GB_WORDS; a += 256) begin
      fab_write(a, 128);
    end
  endtask

  task automatic fab_write(input int addr, input int length);
    logic [FAB_W-1:0] word;
    fab_queue.push_back(command(0, length, addr));
    for (int i = 0; i < length; i++) begin
      word = random_wide();
      fab_queue.push_back(word);
      gb_model[(addr + 2 * i) % GB_WORDS] = word[WORD_W-1:0];
      gb_model[(addr + 2 * i + 1) % GB_WORDS] = word[FAB_W-1:WORD_W];
      gb_known[(addr + 2 * i) % GB_WORDS] = 1'b1;
      gb_known[(addr + 2 * i + 1) % GB_WORDS] = 1'b1;
    end
  endtask

  // words the bench never wrote are not compared
  task automatic fab_gb_read(input int addr, input int length);
    int low;
    int high;
    fab_queue.push_back(command(3, length, addr));
    for (int i = 0; i < length; i++) begin
      low = (addr + 2 * i) % GB_WORDS;
      high = (addr + 2 * i + 1) % GB_WORDS;
      fab_expect.push_back({gb_model[high], gb_model[low]});
      fab_mask.push_back({{WORD_W{gb_known[high]}}, {WORD_W{gb_known[low]}}});
    end
  endtask

  task automatic fab_os_read(input int bank, input int addr, input int length, input bit release_bank);
    logic [FAB_W-1:0] word;
    word = command(2, length, 0);
    word[23] = 1'(bank);
    word[22:16] = 7'(addr);
    word[26] = release_bank;
    fab_queue.push_back(word);
    for (int i = 0; i < length; i++) begin
      fab_expect.push_back({os_model[bank][(addr + 2 * i + 1) % OS_WORDS], os_model[bank][(addr + 2 * i) % OS_WORDS]});
      fab_mask.push_back('1);
    end
  endtask

  task automatic fab_send(input int dx, input int dy, input int port, input int kind, input int length,
                          input int addr = 0);
    packet            p;
    logic [FAB_W-1:0] word;
    logic [31:0]      header;
    p = new();
    p.id = next_id;
    next_id++;
    p.source = SOURCE_SEND;
    header = {16'(p.id), 6'd0, 10'(addr)};
    word = command(1, length, 0);
    word[63:32] = header;
    word[73:64] = {3'(kind), 3'(port), 2'(dy), 2'(dx)};
    word[74] = 1'b1;
    word[127:80] = 48'hdead_beef_0000;
    fab_queue.push_back(word);
    p.flits.push_back(make_flit(length == 0, kind, port, dy, dx, {32'd0, header}));
    for (int i = 0; i < length; i++) begin
      word = random_wide();
      fab_queue.push_back(word);
      p.flits.push_back(make_flit(1'b0, kind, port, dy, dx, word[WORD_W-1:0]));
      p.flits.push_back(make_flit(i == length - 1, kind, port, dy, dx, word[FAB_W-1:WORD_W]));
    end
    p.port = route(4, p.flits[0]);
    expect_packet(p);
    if (p.port == 8) begin
      model_gb_packet(p);
    end
  endtask

  task automatic fab_reserved(input int op);
    logic [FAB_W-1:0] word;
    word = random_wide();
    word[2:0] = 3'(op);
    fab_queue.push_back(word);
  endtask

  task automatic fill(input int cluster, input int addr, input int length, input int dst);
    fill_queue.push_back({5'd0, 2'(cluster), 10'(addr), 8'(length), 7'(dst)});
  endtask

  task automatic os_write(input int bank, input int addr, input logic [WORD_W-1:0] data);
    os_queue.push_back({1'b0, 1'(bank), 7'(addr), data});
    os_model[bank][addr] = data;
  endtask

  // quiet means every queue drained and nothing expected
  function automatic bit quiet();
    bit result;
    result = fab_queue.size() == 0 && fab_expect.size() == 0 && fill_queue.size() == 0 && !fill_holding;
    result = result && os_queue.size() == 0 && !fab_holding;
    for (int s = 0; s < 4; s++) begin
      result = result && send_queue[s].size() == 0 && send_credit[s] == MESH_BUFFER_DEPTH;
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        result = result && expect_queue[s][o].size() == 0;
      end
    end
    return result;
  endfunction

  task automatic wait_quiet(input int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet()) begin
      fail("traffic did not drain");
      report_pending();
    end
    repeat (40) @(posedge core_clk);
  endtask

  function automatic void report_pending();
    for (int s = 0; s < SOURCES; s++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (expect_queue[s][o].size() != 0) begin
          $display("  pending: %0d packets from source %0d to output %0d", expect_queue[s][o].size(), s, o);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (send_queue[s].size() != 0) begin
        $display("  pending: %0d flits at input %0d, %0d credits", send_queue[s].size(), s, send_credit[s]);
      end
    end
    if (fab_queue.size() != 0 || fab_expect.size() != 0) begin
      $display("  pending: %0d fabric words in, %0d out", fab_queue.size(), fab_expect.size());
    end
  endfunction

  // read back every word the model knows through the fabric
  task automatic check_gb();
    int start;
    int length;
    start = -1;
    length = 0;
    for (int a = 0; a <= GB_WORDS; a += 2) begin
      if (a < GB_WORDS && gb_known[a] && gb_known[a + 1] && length < 255) begin
        if (start < 0) begin
          start = a;
        end
        length++;
      end else begin
        if (length > 0) begin
          fab_gb_read(start, length);
        end
        start = -1;
        length = 0;
        if (a < GB_WORDS && gb_known[a] && gb_known[a + 1]) begin
          start = a;
          length = 1;
        end
      end
    end
    wait_quiet();
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // dut outputs are read at falling edges, where they are stable
  task automatic falling(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic clear_bench();
    for (int s = 0; s < 4; s++) begin
      send_queue[s].clear();
      send_time[s].clear();
      send_credit[s] = MESH_BUFFER_DEPTH;
      credit_due[s].clear();
      held[s] = 0;
      sent_flits[s] = 0;
      free_due[s].clear();
      free_cycles[s].clear();
      act_headers[s] = 0;
      fill_tokens[s] = 2;
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        expect_queue[s][o].clear();
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      current[o] = null;
    end
    fab_queue.delete();
    fab_expect.delete();
    fab_mask.delete();
    fab_holding = 1'b0;
    fab_previous_valid = 1'b0;
    fill_queue.delete();
    fill_holding = 1'b0;
    os_queue.delete();
    os_done_due[0].clear();
    os_done_due[1].clear();
  endtask

  // reset with the tile placed at (x, y), and the bench's neighbours with it
  task automatic do_reset(input int x, input int y, input int length = 10);
    @(posedge core_clk);
    position_x = x;
    position_y = y;
    reset_request = 1'b1;
    clear_bench();
    cycles(length);
    reset_request = 1'b0;
    cycles(4);
  endtask

  // bench environment, one step per falling edge
  always @(negedge core_clk) begin
    cycle++;
    if (reset_request && core_rst_n === 1'b1) begin
      reset_low_cycle = cycle;
    end
    if (!reset_request && core_rst_n === 1'b0) begin
      reset_high_cycle = cycle;
    end
    in_reset_window = core_rst_n !== 1'b1 || reset_request || cycle <= reset_high_cycle + 2;
    if (reset_request) begin
      clear_bench();
    end
    check_ports_quiet();
    monitor_outputs();
    drive_mesh();
    drive_clusters();
    drive_fabric();
    drive_fill();
    drive_staging();
    core_rst_n <= ~reset_request;
    tile_x <= 2'(position_x);
    tile_y <= 2'(position_y);
  end

  // the port registers reset two edges after core_rst_n is sampled low and leave reset two edges after it is high
  function automatic void check_ports_quiet();
    if (cycle >= reset_low_cycle + 3) begin
      if ($isunknown({in_credit, out_valid, clu_fill_valid, fab_in_ready, fab_out_valid, gbf_ready, os_bank_free,
                      scan_out})) begin
        fail("control output unknown after reset");
      end
    end
    if (cycle >= reset_low_cycle + 3 && (core_rst_n !== 1'b1 || cycle <= reset_high_cycle + 2)) begin
      if (fab_in_ready !== 1'b0 || fab_out_valid !== 1'b0 || gbf_ready !== 1'b0) begin
        fail("fabric or fill port active in reset");
      end
      if (in_credit !== 4'd0 || out_valid !== 4'd0 || clu_fill_valid !== 4'd0) begin
        fail("mesh or cluster port active in reset");
      end
      if (os_bank_free !== 2'd0) begin
        fail("staging free in reset");
      end
    end
  endfunction

  function automatic flit_t output_flit(input int o);
    if (o < 4) begin
      return out_data[o];
    end
    return clu_fill_flit[(o - 4)*FLIT_W +: FLIT_W];
  endfunction

  function automatic bit output_valid(input int o);
    if (o < 4) begin
      return out_valid[o];
    end
    return clu_fill_valid[o - 4];
  endfunction

  function automatic void monitor_outputs();
    flit_t flit;
    bit    found;
    int    c;
    int    allowed;
    for (int o = 0; o < 8; o++) begin
      flit = output_flit(o);
      if (!output_valid(o)) begin
        if (flit !== last_out[o] && !in_reset_window) begin
          fail($sformatf("output %0d data moved while idle", o));
        end
      end
      last_out[o] = flit;
      if (output_valid(o) && !in_reset_window) begin
        arrivals[o]++;
        if (o < 4) begin
          held[o]++;
          if (held[o] > MESH_BUFFER_DEPTH) begin
            fail($sformatf("output %0d sent without credit", o));
          end
          credit_due[o].push(cycle + credit_delay[o]);
        end
        if (current[o] == null) begin
          found = 1'b0;
          for (int s = 0; s < SOURCES; s++) begin
            if (!found && expect_queue[s][o].size() != 0) begin
              if (expect_queue[s][o].front().flits[0] === flit) begin
                current[o] = expect_queue[s][o].pop();
                current_index[o] = 0;
                current[o].first_cycle = cycle;
                found = 1'b1;
              end
            end
          end
          if (!found) begin
            fail($sformatf("output %0d: unexpected header %h", o, flit));
            for (int s = 0; s < SOURCES; s++) begin
              if (expect_queue[s][o].size() != 0 && errors < 5) begin
                $display("  source %0d expects %h", s, expect_queue[s][o].front().flits[0]);
              end
            end
          end else if (o >= 4) begin
            c = o - 4;
            if (current[o].source == SOURCE_FILL) begin
              act_headers[c]++;
              allowed = 2;
              for (int i = 0; i < free_cycles[c].size(); i++) begin
                if (free_cycles[c].at(i) <= cycle - FREE_LAG) begin
                  allowed++;
                end
              end
              if (act_headers[c] > allowed) begin
                fail($sformatf("cluster %0d: activation fill without a token", c));
              end
            end
            if (flit[FLIT_KIND_LSB +: 3] == KIND_WGT_FILL) begin
              if (wgt_history[c].size() < WGT_LAG || !wgt_history[c].at(wgt_history[c].size() - WGT_LAG)) begin
                fail($sformatf("cluster %0d: weight fill while not ready", c));
              end
            end
          end
        end
        if (current[o] != null) begin
          if (flit !== current[o].flits[current_index[o]]) begin
            fail($sformatf("output %0d: flit %0d of packet %0d is %h, expected %h", o, current_index[o],
                           current[o].id, flit, current[o].flits[current_index[o]]));
          end
          current_index[o]++;
          if (current_index[o] == current[o].flits.size()) begin
            current[o].last_cycle = cycle;
            done_packets.push_back(current[o]);
            if (o >= 4 && current[o].source == SOURCE_FILL && !free_hold[o - 4]) begin
              free_due[o - 4].push(cycle + free_delay[o - 4]);
            end
            current[o] = null;
          end
        end
      end
    end
  endfunction

  function automatic void drive_mesh();
    for (int s = 0; s < 4; s++) begin
      // credits back from the dut
      if (in_credit[s] && !in_reset_window) begin
        send_credit[s]++;
        if (send_credit[s] > MESH_BUFFER_DEPTH) begin
          fail($sformatf("input %0d returned a credit too many", s));
        end
      end
      in_valid[s] <= 1'b0;
      if (!reset_request && !in_reset_window && send_queue[s].size() != 0 && send_credit[s] > 0
          && $urandom_range(99) >= send_idle_pct[s]) begin
        in_valid[s] <= 1'b1;
        in_data[s] <= send_queue[s].pop();
        send_credit[s]--;
        sent_flits[s]++;
        send_time[s].push(cycle);
      end
      // credits to the dut
      out_credit[s] <= 1'b0;
      if (!credit_hold[s] && credit_due[s].size() != 0 && credit_due[s].front() <= cycle) begin
        void'(credit_due[s].pop());
        held[s]--;
        out_credit[s] <= 1'b1;
      end
    end
  endfunction

  function automatic void drive_clusters();
    for (int c = 0; c < 4; c++) begin
      clu_act_free[c] <= 1'b0;
      if (!reset_request && free_due[c].size() != 0 && free_due[c].front() <= cycle) begin
        void'(free_due[c].pop());
        clu_act_free[c] <= 1'b1;
        free_cycles[c].push(cycle);
        fill_tokens[c]++;
      end
      clu_wgt_ready[c] <= wgt_ready_set[c];
      wgt_history[c].push(wgt_ready_set[c]);
      if (wgt_history[c].size() > 8) begin
        void'(wgt_history[c].pop());
      end
    end
  endfunction

  function automatic void drive_fabric();
    logic [FAB_W-1:0] expected;
    logic [FAB_W-1:0] mask;
    // fab_in holds valid and its word until the word is taken
    if (!fab_holding && fab_queue.size() != 0 && !reset_request && $urandom_range(99) >= fab_idle_pct) begin
      fab_holding = 1'b1;
    end
    fab_in_valid <= fab_holding;
    fab_in_data <= fab_holding ? fab_queue[0] : random_wide();
    if (fab_holding && fab_in_ready) begin
      void'(fab_queue.pop_front());
      fab_holding = 1'b0;
    end
    // fab_out
    if (fab_previous_valid && (fab_out_valid !== 1'b1 || fab_out_data !== fab_previous)) begin
      fail("fab_out changed before it was taken");
    end
    fab_previous_valid = 1'b0;
    if (fab_out_valid && !in_reset_window) begin
      if ($urandom_range(99) < fab_ready_pct) begin
        fab_out_ready <= 1'b1;
        fab_words++;
        if (fab_expect.size() == 0) begin
          fail($sformatf("unexpected fabric word %h", fab_out_data));
        end else begin
          expected = fab_expect.pop_front();
          mask = fab_mask.pop_front();
          if ((fab_out_data & mask) !== (expected & mask)) begin
            fail($sformatf("fabric word %h, expected %h", fab_out_data, expected));
          end
        end
      end else begin
        fab_out_ready <= 1'b0;
        fab_previous_valid = 1'b1;
        fab_previous = fab_out_data;
      end
    end else begin
      fab_out_ready <= 1'($urandom_range(1));
    end
  endfunction

  // a fill request is taken when gbf_ready is high, and its packet is built from the model then
  // the router may hold one request whose cluster has no token, and takes no other behind it
  function automatic void drive_fill();
    packet       p;
    logic [31:0] request;
    int          addr;
    int          length;
    int          c;
    if (!fill_holding && fill_queue.size() != 0 && !reset_request) begin
      fill_holding = 1'b1;
    end
    gbf_valid <= fill_holding;
    request = fill_queue.size() != 0 ? fill_queue[0] : '0;
    gbf_cluster <= request[26:25];
    gbf_addr <= request[24:15];
    gbf_len <= request[14:7];
    gbf_dst_addr <= request[6:0];
    if (fill_holding && gbf_ready) begin
      void'(fill_queue.pop_front());
      fill_holding = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (fill_tokens[k] < 0) begin
          fail($sformatf("fill request taken while one for cluster %0d waits for a token", k));
        end
      end
      c = int'(request[26:25]);
      fill_tokens[c]--;
      p = new();
      p.id = next_id;
      next_id++;
      p.source = SOURCE_FILL;
      addr = int'(request[24:15]);
      length = int'(request[14:7]);
      p.flits.push_back(make_flit(length == 0, KIND_ACT_FILL, int'(request[26:25]), position_y, position_x,
                                  {57'd0, request[6:0]}));
      for (int i = 0; i < length; i++) begin
        if (!gb_known[(addr + i) % GB_WORDS]) begin
          fail("fill reads a word the bench never wrote");
        end
        p.flits.push_back(make_flit(i == length - 1, KIND_ACT_FILL, int'(request[26:25]), position_y, position_x,
                                    gb_model[(addr + i) % GB_WORDS]));
      end
      p.port = 4 + int'(request[26:25]);
      expect_packet(p);
    end
  endfunction

  function automatic void drive_staging();
    logic [WORD_W+8:0] write;
    os_wr_valid <= 1'b0;
    os_wr_data <= random_word();
    os_wr_addr <= 7'($urandom());
    os_wr_bank <= 1'($urandom());
    if (os_queue.size() != 0 && !reset_request && !in_reset_window) begin
      write = os_queue.pop_front();
      os_wr_valid <= 1'b1;
      os_wr_bank <= write[WORD_W+7];
      os_wr_addr <= write[WORD_W+6:WORD_W];
      os_wr_data <= write[WORD_W-1:0];
    end
    for (int b = 0; b < 2; b++) begin
      os_bank_done[b] <= 1'b0;
      if (os_done_due[b].size() != 0 && os_done_due[b].front() <= cycle) begin
        void'(os_done_due[b].pop());
        os_bank_done[b] <= 1'b1;
      end
    end
  endfunction

  // destinations by output, seen from the tile at (position_x, position_y), false where no neighbour exists
  function automatic bit destination(input int o, output int dx, output int dy, output int port);
    dx = position_x;
    dy = position_y;
    port = 0;
    case (o)
      0: dy = position_y - 1 - int'($urandom_range(position_y > 1 ? 1 : 0));
      1: dx = position_x + 1 + int'($urandom_range(position_x < 2 ? 1 : 0));
      2: dy = position_y + 1 + int'($urandom_range(position_y < 2 ? 1 : 0));
      3: dx = position_x - 1 - int'($urandom_range(position_x > 1 ? 1 : 0));
      8: port = 4 + int'($urandom_range(3));
      default: port = o - 4;
    endcase
    if (o == 0 || o == 2) begin
      dx = position_x;
    end
    return dx >= 0 && dx < 4 && dy >= 0 && dy < 4;
  endfunction

  int gb_next;

  function automatic int gb_region(input int words);
    int addr;
    addr = gb_next;
    gb_next = (gb_next + words) % GB_WORDS;
    return addr;
  endfunction

  function automatic bit legal(input int source, input int o);
    if (source == 0) begin
      return !(o == 0 || o == 1 || o == 3);
    end
    if (source == 1) begin
      return o != 1;
    end
    if (source == 2) begin
      return !(o == 1 || o == 2 || o == 3);
    end
    if (source == 3) begin
      return o != 3;
    end
    return 1'b1;
  endfunction

  task automatic send_to(input int source, input int o, input int kind, input int length);
    int dx;
    int dy;
    int port;
    if (destination(o, dx, dy, port)) begin
      if (source < 4) begin
        send_mesh(source, dx, dy, port, kind, length, gb_region(length));
      end else begin
        fab_send(dx, dy, port, kind, length, gb_region(2 * length));
      end
    end
  endtask

  task automatic check_credits_home();
    for (int s = 0; s < 4; s++) begin
      if (send_credit[s] != MESH_BUFFER_DEPTH) begin
        fail($sformatf("input %0d holds %0d credits at rest", s, send_credit[s]));
      end
      if (held[s] != 0 && !credit_hold[s]) begin
        fail($sformatf("output %0d: %0d credits not returned", s, held[s]));
      end
    end
  endtask

  // every input to every output it can reach, at several tile positions
  task automatic test_routing();
    int positions [5][2] = '{'{0, 0}, '{1, 2}, '{3, 3}, '{2, 1}, '{3, 0}};
    int reached [5][OUTPUTS];
    int dx;
    int dy;
    int port;
    for (int p = 0; p < 5; p++) begin
      do_reset(positions[p][0], positions[p][1]);
      for (int source = 0; source < 5; source++) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          if (legal(source, o) && destination(o, dx, dy, port)) begin
            reached[source][o]++;
            send_to(source, o, int'($urandom_range(1, 3)), int'($urandom_range(0, 4)));
            send_to(source, o, int'($urandom_range(2, 3)), 1);
          end
        end
      end
      // turns that x-first routing never makes are dropped whole
      if (position_x < 3) begin
        send_mesh(0, position_x + 1, position_y, 0, 2, 3);
        send_mesh(2, position_x + 1, position_y, 1, 2, 0);
      end
      if (position_x > 0) begin
        send_mesh(0, position_x - 1, position_y, 0, 2, 2);
        send_mesh(3, position_x - 1, position_y, 0, 2, 2);
      end
      if (position_y > 0) begin
        send_mesh(0, position_x, position_y - 1, 0, 2, 1);
      end
      if (position_x < 3) begin
        send_mesh(1, position_x + 1, position_y, 0, 2, 4);
      end
      // data flits follow their header whatever their own fields say
      for (int source = 0; source < 4; source++) begin
        send_mesh(source, position_x, position_y, 1 + source, 2, 6, 0, 1'b1);
      end
      if (position_x > 0) begin
        send_mesh(1, position_x - 1, position_y, 3, 2, 5, 0, 1'b1);
        send_mesh(1, position_x - 1, position_y, 0, 3, 0, 0, 1'b1);
        send_mesh(3, position_x, position_y, 0, 2, 2, 0, 1'b1);
      end
      wait_quiet();
      check_credits_home();
      check_gb();
    end
    for (int source = 0; source < 5; source++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (legal(source, o) && reached[source][o] == 0) begin
          fail($sformatf("input %0d never reached output %0d", source, o));
        end
      end
    end
  endtask

  // two, four and five sources meeting at one output
  task automatic test_converge();
    int window [4];
    do_reset(1, 1);

    // four inputs with a backlog for one output are served in turn
    done_packets.delete();
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 4; s++) begin
        send_to(s, 5, 2, 1);
      end
    end
    wait_quiet();
    for (int i = 0; i + 4 <= 28; i += 4) begin
      window = '{0, 0, 0, 0};
      for (int k = i; k < i + 4; k++) begin
        window[done_packets[k].source]++;
      end
      if (window[0] != 1 || window[1] != 1 || window[2] != 1 || window[3] != 1) begin
        fail($sformatf("output 5 did not serve its inputs in turn from packet %0d", i));
      end
    end

    for (int s = 0; s < 4; s++) begin
      send_idle_pct[s] = 30;
    end
    for (int i = 0; i < 12; i++) begin
      send_to(1, 4, 2, int'($urandom_range(0, 6)));
      send_to(3, 4, 2, int'($urandom_range(0, 6)));
    end
    wait_quiet();
    for (int i = 0; i < 10; i++) begin
      for (int s = 0; s < 4; s++) begin
        send_to(s, 6, int'($urandom_range(0, 3)), int'($urandom_range(0, 5)));
      end
      send_to(SOURCE_SEND, 6, 3, int'($urandom_range(0, 3)));
    end
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 5; s++) begin
        send_to(s, 8, 2, int'($urandom_range(0, 6)));
      end
      send_to(1, 0, 2, int'($urandom_range(0, 6)));
      send_to(2, 0, 2, int'($urandom_range(0, 6)));
      send_to(3, 0, 2, int'($urandom_range(0, 6)));
      send_to(SOURCE_SEND, 0, 2, int'($urandom_range(0, 3)));
    end
    wait_quiet();
    check_credits_home();
    check_gb();
  endtask

  // back-to-back flits through every mesh port at once
  task automatic test_stream();
    int first [4];
    int last [4];
    int count [4];
    int straight [4] = '{2, 3, 0, 1};
    do_reset(1, 1);
    for (int s = 0; s < 4; s++) begin
      first[s] = -1;
    end
    done_packets.delete();
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) begin
        send_to(s, straight[s], 2, 40);
      end
    end
    wait_quiet();
    foreach (done_packets[i]) begin
      if (done_packets[i].last_cycle - done_packets[i].first_cycle != done_packets[i].flits.size() - 1) begin
        fail($sformatf("packet %0d took %0d cycles for %0d flits", done_packets[i].id,
                       done_packets[i].last_cycle - done_packets[i].first_cycle + 1, done_packets[i].flits.size()));
      end
      if (first[done_packets[i].port] < 0) begin
        first[done_packets[i].port] = done_packets[i].first_cycle;
      end
      last[done_packets[i].port] = done_packets[i].last_cycle;
      count[done_packets[i].port] += done_packets[i].flits.size();
    end
    for (int o = 0; o < 4; o++) begin
      $display("output %0d: %0d flits in %0d cycles", o, count[o], last[o] - first[o] + 1);
      if (last[o] - first[o] + 1 != count[o]) begin
        fail($sformatf("output %0d did not stream at one flit a cycle", o));
      end
    end
    check_credits_home();
  endtask

  // a single flit crosses the router in four cycles
  task automatic test_latency();
    int sent;
    int hop;
    int targets [4][3] = '{'{2, 4, 8}, '{3, 0, 5}, '{0, 6, 8}, '{1, 2, 7}};
    do_reset(1, 1);
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 3; t++) begin
        done_packets.delete();
        send_to(s, targets[s][t], 2, 0);
        wait_quiet();
        if (targets[s][t] != 8) begin
          sent = send_time[s].at(send_time[s].size() - 1);
          hop = done_packets[0].first_cycle - sent;
          $display("input %0d to output %0d: %0d cycles", s, targets[s][t], hop);
          if (hop != 4) begin
            fail($sformatf("hop from input %0d to output %0d took %0d cycles", s, targets[s][t], hop));
          end
        end
      end
    end
    check_gb();
  endtask

  // an output with no credits stops after eight flits and holds its input
  task automatic test_credits();
    do_reset(1, 1);
    credit_hold[1] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send_to(3, 1, 2, 6);
    end
    send_to(0, 2, 2, 5);
    cycles(120);
    if (arrivals[1] != MESH_BUFFER_DEPTH) begin
      fail($sformatf("east output sent %0d flits with 8 credits", arrivals[1]));
    end
    if (sent_flits[3] != 2 * MESH_BUFFER_DEPTH || send_credit[3] != 0) begin
      fail($sformatf("west input took %0d flits, sender holds %0d credits", sent_flits[3], send_credit[3]));
    end
    if (expect_queue[0][2].size() != 0) begin
      fail("south traffic waited for the east output");
    end
    credit_hold[1] = 1'b0;
    wait_quiet();
    for (int o = 0; o < 4; o++) begin
      credit_delay[o] = 9;
    end
    for (int s = 0; s < 4; s++) begin
      send_to(s, s == 1 ? 3 : (s == 3 ? 1 : (s == 0 ? 2 : 0)), 2, 30);
    end
    wait_quiet();
    check_credits_home();
  endtask

  // fill tokens and the weight gate
  task automatic test_tokens();
    do_reset(2, 2);
    fab_write(0, 40);
    wait_quiet();

    // two fills spend cluster 0's tokens, the third is held by the router and the fourth waits at the port
    free_hold[0] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      fill(0, 8 * i, 3, i);
    end
    fill(1, 40, 2, 0);
    cycles(100);
    if (act_headers[0] != 2) begin
      fail($sformatf("cluster 0 got %0d activation fills with 2 tokens", act_headers[0]));
    end
    if (fill_queue.size() != 2 || !fill_holding) begin
      fail($sformatf("the router took %0d fill requests, 3 expected", 5 - fill_queue.size()));
    end

    // fabric packets, buffer and staging reads and mesh packets pass the held request
    for (int a = 0; a < 4; a++) begin
      os_write(0, a, random_word());
    end
    os_done_due[0].push(cycle + 8);
    gb_next = 200;
    for (int i = 0; i < 3; i++) begin
      send_to(SOURCE_SEND, 1, KIND_OUTPUT, 3);
      send_to(SOURCE_SEND, 8, KIND_OUTPUT, 2);
    end
    fab_gb_read(0, 8);
    fab_os_read(0, 0, 2, 1'b1);
    send_to(1, 4, KIND_OUTPUT, 2);
    send_to(3, 4, KIND_ACT_FILL, 2);
    cycles(300);
    if (expect_queue[SOURCE_SEND][1].size() != 0 || expect_queue[SOURCE_SEND][8].size() != 0 || fab_expect.size() != 0) begin
      fail("fabric traffic waited behind a fill request without a token");
    end
    if (os_bank_free !== 2'b11) begin
      fail("the staging read behind a held fill request did not free its bank");
    end
    if (expect_queue[1][4].size() != 0 || expect_queue[3][4].size() != 0) begin
      fail("mesh packets for cluster 0 waited for its fill token");
    end
    if (act_headers[0] != 2) begin
      fail("a fill went ahead without a token");
    end
    if (fill_queue.size() != 2) begin
      fail("a fill request was taken while another waited for a token");
    end

    // each free lets one held fill go
    for (int i = 0; i < 2; i++) begin
      free_due[0].push(cycle);
      cycles(30);
      if (act_headers[0] != 3 + i) begin
        fail($sformatf("cluster 0 got %0d fills after %0d frees", act_headers[0], i + 1));
      end
    end
    free_hold[0] = 1'b0;
    free_due[0].push(cycle + 1);
    free_due[0].push(cycle + 2);
    wait_quiet();

    // header-only fills back to back spend the two tokens and stop
    free_hold[2] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      fill(2, 0, 0, i);
    end
    cycles(60);
    if (act_headers[2] != 2) begin
      fail($sformatf("cluster 2 got %0d activation fills with 2 tokens", act_headers[2]));
    end
    free_hold[2] = 1'b0;
    free_due[2].push(cycle + 1);
    free_due[2].push(cycle + 3);
    wait_quiet();

    // tokens counted to and from zero at full rate
    for (int c = 0; c < 4; c++) begin
      free_delay[c] = 1 + 4 * c;
    end
    for (int i = 0; i < 36; i++) begin
      fill((i / 3) % 4, 2 * i, i % 2, 0);
    end
    wait_quiet();

    wgt_ready_set[1] = 1'b0;
    send_to(0, 5, KIND_WGT_FILL, 4);
    send_to(2, 5, KIND_DESC, 1);
    cycles(60);
    if (expect_queue[0][5].size() != 1 || expect_queue[2][5].size() != 0) begin
      fail("weight gate did not hold only the weight fill");
    end
    wgt_ready_set[1] = 1'b1;
    wait_quiet();

    // the gate follows a toggling ready exactly
    for (int i = 0; i < 30; i++) begin
      send_to(i % 4, 4 + (i % 4), KIND_WGT_FILL, int'($urandom_range(0, 2)));
    end
    for (int i = 0; i < 400; i++) begin
      @(posedge core_clk);
      for (int c = 0; c < 4; c++) begin
        wgt_ready_set[c] = 1'($urandom_range(1));
      end
    end
    for (int c = 0; c < 4; c++) begin
      wgt_ready_set[c] = 1'b1;
    end
    wait_quiet();
    check_credits_home();
  endtask

  // activation fills from the global buffer
  task automatic test_fill();
    do_reset(0, 3);
    fab_write_all();
    wait_quiet();
    fill(0, 0, 8, 0);
    fill(1, 100, 0, 5);
    fill(2, 1000, 40, 127);
    fill(3, 3, 128, 64);
    fill(0, 513, 255, 1);
    for (int i = 0; i < 16; i++) begin
      fill(int'($urandom_range(3)), int'($urandom_range(1023)), int'($urandom_range(0, 20)), int'($urandom_range(127)));
    end
    wait_quiet(60000);
    for (int c = 0; c < 4; c++) begin
      free_delay[c] = 200;
    end
    for (int i = 0; i < 6; i++) begin
      fill(i % 2, int'($urandom_range(1023)), 10, 0);
    end
    wait_quiet(60000);
  endtask

  // fabric writes, mesh writes, fill reads and fabric reads on the same banks
  task automatic test_gb_conflict();
    int start;
    do_reset(1, 1);
    fab_write(700, 100);
    wait_quiet();

    // packets into the buffer back to back, so that a header meets the write of the word before it
    gb_next = 900;
    for (int i = 0; i < 12; i++) begin
      send_to(3, 8, 2, 1);
    end
    for (int i = 0; i < 6; i++) begin
      send_to(SOURCE_SEND, 8, 2, 1);
    end
    wait_quiet();
    check_gb();
    start = cycle;
    send_to(3, 8, 2, 40);
    while ((send_queue[3].size() != 0 || send_credit[3] != MESH_BUFFER_DEPTH) && cycle - start < 1000) begin
      @(posedge core_clk);
    end
    $display("41 flits into the buffer in %0d cycles", cycle - start);
    if (cycle - start > 60) begin
      fail("the buffer port lost credits to back-to-back packets");
    end
    wait_quiet();
    check_gb();

    fab_ready_pct = 70;
    gb_next = 400;
    fab_write(0, 150);
    for (int i = 0; i < 10; i++) begin
      send_to(3, 8, 2, 15);
      send_to(1, 8, 2, 5);
      fill(i % 4, 700 + 7 * i, 30, i);
      fab_gb_read(700 + 8 * i, 12);
      fab_write(300 + 8 * i, 4);
    end
    wait_quiet(60000);
    check_gb();
  endtask

  // every fabric command, with back-pressure on both sides
  task automatic test_fabric();
    do_reset(2, 1);
    fab_idle_pct = 30;
    fab_ready_pct = 40;
    fab_write(1020, 4);
    fab_write(0, 0);
    fab_write(100, 1);
    fab_reserved(4);
    fab_gb_read(1020, 3);
    fab_gb_read(100, 0);
    fab_reserved(7);
    fab_write(200, 255);
    fab_gb_read(200, 255);
    fab_reserved(5);
    fab_reserved(6);
    wait_quiet(60000);
    for (int i = 0; i < 10; i++) begin
      send_to(SOURCE_SEND, int'($urandom_range(0, 8)), int'($urandom_range(1, 3)), int'($urandom_range(0, 4)));
      fab_gb_read(2 * int'($urandom_range(511)), int'($urandom_range(1, 6)));
    end
    fab_ready_pct = 100;
    fab_idle_pct = 0;
    fab_gb_read(0, 64);
    send_to(SOURCE_SEND, 5, 2, 8);
    wait_quiet(60000);
    check_gb();
  endtask

  // staging banks fill, close and are released by a read
  task automatic test_staging();
    int done_cycle;
    do_reset(1, 1);
    falling();
    for (int b = 0; b < 2; b++) begin
      if (os_bank_free[b] !== 1'b1) begin
        fail("staging bank not free after reset");
      end
    end
    for (int a = 0; a < OS_WORDS; a++) begin
      os_write(0, a, random_word());
    end
    wait_quiet();
    @(posedge core_clk);
    os_done_due[0].push(cycle + 1);
    done_cycle = cycle + 1;
    falling(2);
    if (os_bank_free !== 2'b11) begin
      fail("staging bank closed early");
    end
    falling();
    if (os_bank_free !== 2'b10) begin
      fail($sformatf("staging free %b two cycles after done", os_bank_free));
    end
    fab_ready_pct = 50;
    fab_os_read(0, 0, 64, 1'b0);
    fab_os_read(0, 120, 8, 1'b0);
    wait_quiet();
    falling();
    if (os_bank_free !== 2'b10) begin
      fail("staging bank freed by a read without release");
    end
    for (int a = 0; a < OS_WORDS; a++) begin
      os_write(1, a, random_word());
    end
    fab_os_read(0, 10, 3, 1'b1);
    for (int i = 0; i < 100; i++) begin
      falling();
      if (fab_expect.size() > 1 && os_bank_free[0] !== 1'b0) begin
        fail("staging bank freed before its last word was taken");
      end
    end
    wait_quiet();
    falling();
    if (os_bank_free !== 2'b11) begin
      fail("release read did not free the bank");
    end

    // reads of a bank that the encoder writes
    for (int a = 0; a < 40; a++) begin
      os_write(1, (a * 3) % 64, random_word());
    end
    fab_os_read(1, 64, 32, 1'b0);
    for (int a = 0; a < 40; a++) begin
      os_write(1, a % 60, random_word());
    end
    wait_quiet();
    fab_os_read(1, 0, 64, 1'b0);
    wait_quiet();
    os_done_due[1].push(cycle + 2);
    falling(5);
    if (os_bank_free !== 2'b01) begin
      fail("staging bank 1 not closed");
    end
    fab_os_read(1, 0, 0, 1'b1);
    wait_quiet();
    falling();
    if (os_bank_free !== 2'b11) begin
      fail("empty release read did not free the bank");
    end
    if (done_cycle < 0) begin
      fail("bad staging timing");
    end
  endtask

  // reset in the middle of traffic, then an access in the first cycle after it
  task automatic test_reset();
    do_reset(1, 2);
    fab_write(0, 100);
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      gb_next = 300;
      for (int i = 0; i < 6; i++) begin
        for (int s = 0; s < 4; s++) begin
          send_to(s, int'($urandom_range(0, 8)), 2, int'($urandom_range(0, 12)));
        end
        fill(i % 4, i * 10, 20, 0);
        fab_gb_read(0, 20);
        os_write(0, i, random_word());
      end
      fab_write(400, 50);
      cycles(int'($urandom_range(20, 150)));
      @(posedge core_clk);
      reset_request = 1'b1;
      clear_bench();
      cycles(8 + round);
      reset_request = 1'b0;
      for (int a = 300; a < GB_WORDS; a++) begin
        gb_known[a] = 1'b0;
      end
      // queued now, driven from the first falling edge after the ports leave reset
      fab_write(600, 2);
      fab_gb_read(600, 2);
      send_to(3, 1, 2, 2);
      send_to(0, 6, 2, 0);
      fill(1, 0, 3, 0);
      fab_write(800, 4);
      falling(3);
      if (fab_in_ready !== 1'b0 || gbf_ready !== 1'b0 || os_bank_free !== 2'b00) begin
        fail("ports ready before the reset ended");
      end
      falling();
      if (fab_in_ready !== 1'b1 || gbf_ready !== 1'b1 || os_bank_free !== 2'b11) begin
        fail("ports not ready in the first cycle after reset");
      end
      @(posedge core_clk);
      if (fab_queue.size() != 8 || sent_flits[3] != 1 || sent_flits[0] != 1 || fill_queue.size() != 0 || fill_holding) begin
        fail("first transfers after reset were not taken at once");
      end
      wait_quiet();
      for (int s = 0; s < 4; s++) begin
        send_to(s, s == 1 ? 3 : (s == 3 ? 1 : (s == 0 ? 2 : 0)), 2, 24);
      end
      wait_quiet();
      check_credits_home();
    end
    check_gb();
  endtask

  // random traffic of every kind
  task automatic test_mixed();
    int source;
    do_reset(int'($urandom_range(3)), int'($urandom_range(3)));
    fab_write_all();
    wait_quiet();
    fab_ready_pct = 60;
    fab_idle_pct = 20;
    for (int round = 0; round < 16; round++) begin
      for (int s = 0; s < 4; s++) begin
        send_idle_pct[s] = int'($urandom_range(0, 60));
        credit_delay[s] = int'($urandom_range(0, 12));
        free_delay[s] = int'($urandom_range(1, 40));
      end
      gb_next = 600 + 50 * (round % 2);
      for (int i = 0; i < 20; i++) begin
        source = int'($urandom_range(0, 4));
        send_to(source, int'($urandom_range(0, 8)), int'($urandom_range(0, 3)), int'($urandom_range(0, 8)));
        if (i % 4 == 0) begin
          fill(int'($urandom_range(3)), int'($urandom_range(0, 500)), int'($urandom_range(0, 30)), 0);
          fab_gb_read(2 * int'($urandom_range(0, 250)), int'($urandom_range(0, 9)));
        end
      end
      for (int i = 0; i < 200; i++) begin
        @(posedge core_clk);
        credit_hold[i % 4] = $urandom_range(99) < 10;
      end
      for (int s = 0; s < 4; s++) begin
        credit_hold[s] = 1'b0;
      end
      wait_quiet(60000);
    end
    check_credits_home();
    check_gb();
  endtask

  task automatic run_test(input string name);
    gb_next = 0;
    case (name)
      "routing": test_routing();
      "converge": test_converge();
      "stream": test_stream();
      "latency": test_latency();
      "credits": test_credits();
      "tokens": test_tokens();
      "fill": test_fill();
      "gb_conflict": test_gb_conflict();
      "fabric": test_fabric();
      "staging": test_staging();
      "reset": test_reset();
      "mixed": test_mixed();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    string name;
    int    seed;
    int    limit;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", name)) begin
      name = "routing";
    end
    for (int s = 0; s < 4; s++) begin
      send_queue[s] = new();
      send_time[s] = new();
      credit_due[s] = new();
      wgt_history[s] = new();
      free_due[s] = new();
      free_cycles[s] = new();
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        expect_queue[s][o] = new();
      end
    end
    os_done_due[0] = new();
    os_done_due[1] = new();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    reset_request = 1'b1;
    reset_low_cycle = 0;
    reset_high_cycle = 1000000;
    for (int s = 0; s < 4; s++) begin
      in_valid[s] = 1'b0;
      out_credit[s] = 1'b0;
      credit_delay[s] = 3;
      credit_hold[s] = 1'b0;
      send_idle_pct[s] = 0;
      wgt_ready_set[s] = 1'b1;
      free_delay[s] = 20;
      free_hold[s] = 1'b0;
    end
    for (int a = 0; a < GB_WORDS; a++) begin
      gb_known[a] = 1'b0;
    end
    fab_idle_pct = 0;
    fab_ready_pct = 100;
    fab_in_valid = 1'b0;
    fab_out_ready = 1'b0;
    clu_act_free = '0;
    clu_wgt_ready = '0;
    gbf_valid = 1'b0;
    os_wr_valid = 1'b0;
    os_bank_done = '0;
    limit = 400000;
    fork
      begin
        run_test(name);
        $display("%0d cycles, %0d packets through the outputs, %0d fabric words out", cycle, done_packets.size(), fab_words);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
      end
      begin
        cycles(limit);
        report_pending();
        $display("BENCH FAIL: watchdog after %0d cycles", limit);
        $finish;
      end
    join_none
  end

endmodule
