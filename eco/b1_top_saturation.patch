--- a/rtl/pec_regs.sv
+++ b/rtl/pec_regs.sv
@@ -30,6 +30,8 @@
   input  logic [1:0]                        os_count_load,
   input  logic [15:0]                       os_count,
   input  logic [15:0]                       perf_peak,
+  input  logic                              sat_flag,
+  output logic                              sat_clear,
 
   // layer settings to core_clk
   output logic                              start_req,
@@ -211,6 +213,7 @@
 
   (* keep *) logic status_w1c_strobe;
   assign status_w1c_strobe = write_pending_q & (write_word_q == ADDR_STATUS) & write_strobe_q[0];
+  assign sat_clear = status_w1c_strobe & write_data_q[2];
 
   always_ff @(posedge cfg_clk) begin
     if (!rst_n) begin
@@ -274,7 +277,7 @@
   // keeps the gate and a tie cell on status_reserved_tie, and the change only
   // moves that pin from the tie to the new flop.
   pec_top_status_hook u_status_hook (
-    .status_reserved_tie(1'b0),
+    .status_reserved_tie(sat_flag),
     .status_read_select(status_read_select),
     .other_bits(read_value[2]),
     .status_reserved_read(status_reserved_read)
--- a/rtl/pec_tile.sv
+++ b/rtl/pec_tile.sv
@@ -318,6 +318,8 @@
   logic [1:0]           os_count_load;
   logic [15:0]          os_count;
   logic [15:0]          perf_peak;
+  logic                 sat_flag_q;
+  logic                 sat_clear;
   logic                 start_req;
   logic [2:0]           layer_log2s;
   logic [7:0]           layer_passes;
@@ -363,6 +365,8 @@
     .os_count_load(os_count_load),
     .os_count(os_count),
     .perf_peak(perf_peak),
+    .sat_flag(sat_flag_q),
+    .sat_clear(sat_clear),
     .start_req(start_req),
     .layer_log2s(layer_log2s),
     .layer_passes(layer_passes),
@@ -455,8 +459,7 @@
   logic [P-1:0]   lane_valid;
   logic [P-1:0]   lane_last;
   logic [P*8-1:0] lane_value;
-  // the clip flags are for the saturation flag of a later stepping
-  logic [P-1:0]   lane_clip_unused;
+  logic [P-1:0]   lane_clip;
 
   for (genvar p = 0; p < P; p++) begin : gen_lane
     pec_requant u_requant (
@@ -473,10 +476,19 @@
       .out_valid(lane_valid[p]),
       .out_last(lane_last[p]),
       .out_value(lane_value[8*p +: 8]),
-      .out_clip(lane_clip_unused[p])
+      .out_clip(lane_clip[p])
     );
   end
 
+  // STATUS bit 2, sticky saturation flag; a clip wins over a clear at the same edge
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_local_n || !cfg_rst_local_n) begin
+      sat_flag_q <= 1'b0;
+    end else begin
+      sat_flag_q <= (|lane_clip) | (sat_flag_q & ~sat_clear);
+    end
+  end
+
   // encoder
   pec_encoder #(
     .SLOTS(OUTPUT_SLOTS)
