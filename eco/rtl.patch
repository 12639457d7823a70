--- a/rtl/cpe_lookup.sv
+++ b/rtl/cpe_lookup.sv
@@ -368,15 +368,15 @@
       cnt_set_full <= 1'b0;
     end else begin
       decision_valid <= stage2_valid;
-      decision_send <= stage2_valid & decide_send;
-      decision_replay <= stage2_valid & decide_replay;
+      decision_send <= (stage2_valid & decide_send) | retry_hit_q;
+      decision_replay <= stage2_valid & decide_replay & !retry_hit_q;
       decision_full <= stage2_valid & decide_full;
-      if (stage2_valid & decide_send) begin
+      if ((stage2_valid & decide_send) | retry_hit_q) begin
         alloc_pending <= 1'b1;
       end else if (alloc_grant) begin
         alloc_pending <= 1'b0;
       end
-      cnt_replay <= stage2_valid & decide_replay;
+      cnt_replay <= stage2_valid & decide_replay & !retry_hit_q;
       cnt_retry_hit <= retry_hit_q;
       cnt_dup_drop <= stage2_valid & !current_error & hit & !hit_done & hit_same_sig;
       cnt_cid_conflict <= stage2_valid & !current_error & hit & !hit_done & !hit_same_sig;
