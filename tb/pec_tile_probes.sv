`timescale 1ns/1ps

// The tile testbench with probes inside the tile, for what no port can time: the core_clk edge of a clip and the
// credits of a PE queue. Sign-off's testbench may not look inside the tile, so sign-off compiles the testbench alone
// and the runs that need a probe fail there.
module pec_tile_probes;
  import pec_pkg::*;

  localparam int PES = PES_PER_CLUSTER;

  pec_tile_tb bench ();

  initial bench.probe_attached = 1'b1;

  // requantize lanes
  logic [PES-1:0] clipped;

  for (genvar p = 0; p < PES; p++) begin : gen_lane
    assign clipped[p] = bench.dut.gen_lane[p].u_requant.out_valid & bench.dut.gen_lane[p].u_requant.out_clip;
  end

  // PE queues, at their ports
  logic [CLUSTERS-1:0][PES-1:0] weight_grant;
  logic [CLUSTERS-1:0][PES-1:0] weight_pop;
  logic [CLUSTERS-1:0] act_grant;
  logic [CLUSTERS-1:0][PES-1:0] act_pop;

  for (genvar p = 0; p < PES; p++) begin : gen_queue
    assign weight_grant[0][p] = bench.dut.u_cluster0.gen_weight_queue[p].u_queue.grant;
    assign weight_grant[1][p] = bench.dut.u_cluster1.gen_weight_queue[p].u_queue.grant;
    assign weight_grant[2][p] = bench.dut.u_cluster2.gen_weight_queue[p].u_queue.grant;
    assign weight_grant[3][p] = bench.dut.u_cluster3.gen_weight_queue[p].u_queue.grant;
    assign weight_pop[0][p] = bench.dut.u_cluster0.gen_weight_queue[p].u_queue.pop[0];
    assign weight_pop[1][p] = bench.dut.u_cluster1.gen_weight_queue[p].u_queue.pop[0];
    assign weight_pop[2][p] = bench.dut.u_cluster2.gen_weight_queue[p].u_queue.pop[0];
    assign weight_pop[3][p] = bench.dut.u_cluster3.gen_weight_queue[p].u_queue.pop[0];
  end

  assign act_grant[0] = bench.dut.u_cluster0.u_act_queue.grant;
  assign act_grant[1] = bench.dut.u_cluster1.u_act_queue.grant;
  assign act_grant[2] = bench.dut.u_cluster2.u_act_queue.grant;
  assign act_grant[3] = bench.dut.u_cluster3.u_act_queue.grant;
  assign act_pop[0] = bench.dut.u_cluster0.u_act_queue.pop;
  assign act_pop[1] = bench.dut.u_cluster1.u_act_queue.pop;
  assign act_pop[2] = bench.dut.u_cluster2.u_act_queue.pop;
  assign act_pop[3] = bench.dut.u_cluster3.u_act_queue.pop;

  // Probes are sampled at the falling edge, away from the processes of the rising edge, and counted at the rising
  // edge that ends their cycle. The readers are the weight queues, then each PE's reader of its cluster's activation
  // queue.
  localparam int QUEUES = CLUSTERS * PES;

  logic clipped_seen;
  logic [2*QUEUES-1:0] grant_seen;
  logic [2*QUEUES-1:0] pop_seen;

  always @(negedge bench.core_clk) begin
    clipped_seen = |clipped;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int pe = 0; pe < PES; pe++) begin
        grant_seen[cluster * PES + pe] = weight_grant[cluster][pe];
        pop_seen[cluster * PES + pe] = weight_pop[cluster][pe];
        grant_seen[QUEUES + cluster * PES + pe] = act_grant[cluster];
        pop_seen[QUEUES + cluster * PES + pe] = act_pop[cluster][pe];
      end
    end
  end

  always @(posedge bench.core_clk) begin
    if (clipped_seen === 1'b1) begin
      bench.probe_clip_edge = bench.core_edge;
      bench.probe_clips = bench.probe_clips + 1;
    end
  end

  // A queue returns a credit only after a word has left it, so a grant made while four words granted to the queue
  // have not been popped found at most one credit. A pop in the grant's own cycle is taken first, in case its credit
  // counts at once.
  int outstanding [2*QUEUES];
  int tight [2] = '{0, 0};
  int overfull = 0;
  int outstanding_max = 0;

  always @(posedge bench.core_clk) begin
    for (int reader = 0; reader < 2 * QUEUES; reader++) begin
      int held;
      held = outstanding[reader] - int'(pop_seen[reader] === 1'b1);
      if (bench.core_idle || bench.core_window) begin
        held = 0;
      end else if (grant_seen[reader] === 1'b1) begin
        if (held >= QUEUE_WORDS - 1) begin
          tight[reader / QUEUES]++;
          if (bench.probe_tight_edge < 0) begin
            bench.probe_tight_edge = bench.core_edge;
            bench.probe_tight_queue = reader;
          end
        end
        if (held >= QUEUE_WORDS) overfull++;
        held++;
      end
      outstanding[reader] = held;
      if (held > outstanding_max) outstanding_max = held;
    end
    bench.probe_tight_weight = tight[0];
    bench.probe_tight_act = tight[1];
    bench.probe_overfull = overfull;
    bench.probe_outstanding_max = outstanding_max;
  end

endmodule
