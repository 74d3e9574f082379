// stand-in for the cluster in the top's unit bench, with made-up sums
module pec_cluster
  import pec_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SCAN_CHAINS_PART-1:0]           scan_in,
  output logic [SCAN_CHAINS_PART-1:0]           scan_out,

  input  logic                                  fill_valid,
  input  logic [FLIT_W-1:0]                     fill_flit,
  output logic                                  fill_act_free,
  output logic                                  fill_wgt_ready,

  input  logic                                  pass_valid,
  input  logic [PASS_DESC_W-1:0]                pass_desc,
  output logic                                  pass_ready,

  output logic [PES_PER_CLUSTER-1:0]            drain_valid,
  output logic [PES_PER_CLUSTER*PSUM_W-1:0]     drain_data,
  output logic [PES_PER_CLUSTER-1:0]            drain_last,
  input  logic [PES_PER_CLUSTER-1:0]            drain_ready,

  output logic [3:0]                            mac_count
);

  import top_ref_pkg::*;

  localparam int P = PES_PER_CLUSTER;

  assign scan_out = '0;
  assign fill_wgt_ready = 1'b1;

  int cluster;
  int fills;
  int passes_started;
  int pass_timer;
  logic [PASS_DESC_W-1:0] queue[$];
  logic [PASS_DESC_W-1:0] running;
  int group_pass;
  longint psum [P][32];
  longint drain_queue[$];
  int drain_slots[$];
  int drain_sizes[$];
  int errors = 0;

  // the instance name gives the cluster number
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
    cluster = instance_name.getc(instance_name.len() - 1) - "0";
  end

  always @(posedge core_clk) begin
    fill_act_free <= 1'b0;
    mac_count <= '0;

    if (!core_rst_n) begin
      fills = 0;
      passes_started = 0;
      pass_timer = 0;
      queue.delete();
      drain_queue.delete();
      drain_slots.delete();
      drain_sizes.delete();
      group_pass = 0;
      pass_ready <= 1'b0;
      drain_valid <= '0;
    end else begin
      if (fill_valid && fill_flit[FLIT_LAST_BIT]) begin
        fills++;
      end

      if (pass_valid && pass_ready) begin
        queue.push_back(pass_desc);
      end

      // drain one slot on the joint handshake
      if (drain_valid != '0) begin
        if (drain_ready != '0 && drain_ready != '1) begin
          $display("ERROR cluster %0d drain_ready split %b", cluster, drain_ready);
          errors++;
        end
        if (drain_ready == '1) begin
          for (int p = 0; p < P; p++) begin
            void'(drain_queue.pop_front());
          end
          void'(drain_slots.pop_front());
          void'(drain_sizes.pop_front());
        end
      end else if (drain_ready != '0) begin
        $display("ERROR cluster %0d drain_ready without valid", cluster);
        errors++;
      end

      // run a pass once its bank is filled
      if (pass_timer > 0) begin
        pass_timer--;
        mac_count <= 4'(2 * P);
        if (pass_timer == 0) begin
          finish_pass();
        end
      end else if (queue.size() != 0 && fills > passes_started) begin
        running = queue.pop_front();
        if (running[PASS_DESC_W-1-6] !== 1'(passes_started % 2)) begin
          $display("ERROR cluster %0d pass %0d reads bank %0d", cluster, passes_started, running[PASS_DESC_W-1-6]);
          errors++;
        end
        passes_started++;
        pass_timer = 6 + (passes_started * 5 + cluster) % 9;
      end

      pass_ready <= (queue.size() + ((pass_valid && pass_ready) ? 1 : 0)) < 2;

      drain_valid <= (drain_slots.size() != 0) ? '1 : '0;
      for (int p = 0; p < P; p++) begin
        drain_data[PSUM_W*p +: PSUM_W] <= (drain_queue.size() > p) ? PSUM_W'(drain_queue[p]) : '0;
        drain_last[p] <= (drain_slots.size() != 0) && (drain_slots[0] == drain_sizes[0] - 1);
      end
    end
  end

  // add the pass into the slots, and queue the drain after the group's last
  task automatic finish_pass();
    int slots;
    int first;
    int last;
    slots = 1 << running[PASS_DESC_W-4 -: 3];
    first = running[PASS_DESC_W-3];
    last = running[PASS_DESC_W-2];
    if (first) begin
      for (int p = 0; p < P; p++) begin
        for (int o = 0; o < 32; o++) begin
          psum[p][o] = 0;
        end
      end
    end
    for (int p = 0; p < P; p++) begin
      for (int o = 0; o < slots; o++) begin
        psum[p][o] += contribution(cluster, p, o, passes_started - 1);
      end
    end
    if (last) begin
      for (int o = 0; o < slots; o++) begin
        for (int p = 0; p < P; p++) begin
          drain_queue.push_back(psum[p][o]);
        end
        drain_slots.push_back(o);
        drain_sizes.push_back(slots);
      end
    end
    fill_act_free <= running[PASS_DESC_W-1];
  endtask

endmodule
