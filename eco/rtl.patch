--- a/rtl/cpe_lookup.sv
+++ b/rtl/cpe_lookup.sv
@@ -297,7 +297,7 @@
   assign oldest_way = oldest[0] ? 2'd0 : oldest[1] ? 2'd1 : oldest[2] ? 2'd2 : 2'd3;
 
   // decision
-  assign hit_replay = hit_done & hit_same_sig & !hit_expired;
+  assign hit_replay = hit_done & hit_same_sig & !hit_expired & !hit_retry;
   assign decide_replay = !current_error & hit & hit_replay;
   assign decide_send = !current_error & (hit ? (hit_done & !hit_replay) : (free_any | evictable_any));
   assign decide_full = !current_error & !hit & !free_any & !evictable_any;
@@ -335,7 +335,7 @@
         alloc_pending <= 1'b0;
       end
       cnt_replay <= stage2_valid & decide_replay;
-      cnt_retry_hit <= stage2_valid & decide_replay & hit_retry;
+      cnt_retry_hit <= stage2_valid & !current_error & hit & hit_done & hit_same_sig & !hit_expired & hit_retry;
       cnt_dup_drop <= stage2_valid & !current_error & hit & !hit_done & hit_same_sig;
       cnt_cid_conflict <= stage2_valid & !current_error & hit & !hit_done & !hit_same_sig;
       cnt_set_full <= stage2_valid & decide_full & !current_waited;
