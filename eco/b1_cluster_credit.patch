--- a/rtl/pec_pe_queue.sv
+++ b/rtl/pec_pe_queue.sv
@@ -70,9 +70,9 @@
     logic [2:0]           count_q;
     logic [2:0]           credits_q;
 
-    // the B1 stepping rewires this compare to one credit with spare cells
+    // from B1 on, one credit is enough to take a word
     (* keep *) wire credit_ok;
-    assign credit_ok = credits_q >= 3'd2;
+    assign credit_ok = credits_q >= 3'd1;
     assign has_credit[r] = credit_ok;
 
     always_ff @(posedge core_clk) begin
