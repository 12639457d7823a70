--- a/tb/cpe_ref_model.sv
+++ b/tb/cpe_ref_model.sv
@@ -1,3 +1,6 @@
+// late change
+`define CPE_REEXEC
+
 package cpe_ref_pkg;
 
   timeunit 1ns;
--- a/tb/fatsia_cpe_tb.sv
+++ b/tb/fatsia_cpe_tb.sv
@@ -548,6 +548,13 @@
     return completion_data(failed, failed ? chance(backend_dnr_pct) : chance(10));
   endfunction
 
+  // a status that the late change still replays: success, or error with Do Not Retry set
+  function automatic bit [127:0] replayed_completion_data();
+    bit failed;
+    failed = chance(50);
+    return completion_data(failed, failed | chance(50));
+  endfunction
+
   function automatic completion_job pick_completion();
     int index;
     completion_job job;
@@ -1002,7 +1009,7 @@
     if (kind == OUT_NEW) begin
       command_record record;
       if (commands.exists(key))
-        cancel_done_write(commands[key]);
+        cancel_done_write(job, commands[key]);
       record = new();
       record.qid = job.qid;
       record.cid = job.cid;
@@ -1014,8 +1021,10 @@
   // an allocation over the entry of an earlier command whose done write is
   // still queued cancels that write, so it is no longer awaited
   longint done_writes_cancelled;
+  // late change: re-executions decided while their command's done write was queued
+  longint reexecs_on_queued;
 
-  function void cancel_done_write(command_record record);
+  function void cancel_done_write(capsule_job job, command_record record);
     int key;
     int macro;
     if (record.cpl_edge < 0 || record.done_edge >= 0 || record.tag < 0)
@@ -1031,6 +1040,9 @@
     if (record.response_edge >= 0)
       done_late[macro]--;
     done_writes_cancelled++;
+    if (model.entries[record.tag].completed && model.entries[record.tag].retry &&
+        model.entries[record.tag].sig == job.decision.sig)
+      reexecs_on_queued++;
   endfunction
 
   // once the model has decided such a capsule, it follows the block, so that
@@ -2107,7 +2119,7 @@
     send_expect(job, OUT_CONFLICT, -1);
     job = copy_job(read_b);
     send_expect(job, OUT_DROP, -1);
-    complete_and_wait(8'd1, 16'd5, completion_data(1, 0));
+    complete_and_wait(8'd1, 16'd5, completion_data(1, 1));
     job = copy_job(read_b);
     send_expect(job, OUT_REPLAY, -1);
     job = copy_job(write_a);
@@ -2132,7 +2144,7 @@
         completion_at = cycle + 3;
         if (stalled == 1)
           rsp_ready_low_until = cycle + 50;
-        complete_command(8'd2, 16'd9, completion_data(chance(50), chance(50)), completion_at, cpl);
+        complete_command(8'd2, 16'd9, replayed_completion_data(), completion_at, cpl);
         duplicate = copy_job(original);
         duplicate.not_before = completion_at + longint'(gap) - 2;
         send(duplicate);
@@ -2163,6 +2175,9 @@
     test_done_before_response();
     test_done_write_queue();
     test_short_window();
+
+    // the re-execution tests run here too, as the bench has room for no thirteenth run
+    test_reexec();
   endtask
 
   // a new command of queue qid on the given bank with one certain outcome
@@ -2223,6 +2238,8 @@
   int dbr_first_at_edge[2];
   int dbr_last_after[2][8];
   int dbr_next_cid;
+  int dbr_status = -1;
+  int dbr_reexecs;
 
   // a command for each cid, sent in order; next_cid moves past the highest
   task automatic send_commands(bit [7:0] qid, bit [15:0] cids[$], ref capsule_job jobs[$], ref int next_cid);
@@ -2315,6 +2332,8 @@
     int waited;
     string what;
     bit [7:0] qid;
+    bit [127:0] a_data;
+    bit reexec;
     qid = 8'd40;
     dbr_trials++;
 
@@ -2337,7 +2356,10 @@
     rsp_ready_pct = toggle ? 50 : 100;
     filler_on = 1;
     start = cycle + 24 + longint'(phase);
-    complete_command(qid, original.cid, completion_data(chance(30), chance(50)), start, cpl_a);
+    // status of A: random, or an error with Do Not Retry set (0) or clear (1)
+    a_data = (dbr_status < 0) ? completion_data(chance(30), chance(50)) : completion_data(1, dbr_status == 0);
+    reexec = !reuse && status_retry(a_data);
+    complete_command(qid, original.cid, a_data, start, cpl_a);
     foreach (others[i])
       complete_command(qid, others[i].cid, completion_data(chance(30), chance(50)), start + 1 + longint'(b_offset), cpl);
 
@@ -2359,7 +2381,7 @@
       dbr_first_at_edge[reuse]++;
     if (last_edge > trigger.response_edge && last_edge - trigger.response_edge < 8)
       dbr_last_after[reuse][last_edge - trigger.response_edge]++;
-    what = (reuse == 1) ? "CID reuse" : "resend";
+    what = (reuse == 1) ? "CID reuse" : reexec ? "resend for re-execution" : "resend";
     what = {what, $sformatf(" of qid %0d cid 0x%04h (tag 0x%03h, tag macro %0d, A's completion accepted at edge %0d, its response at edge %0d, first beat in cycle %0d, last beat at edge %0d)",
                             qid, original.cid, tag_a, macro, cpl_a_edge, trigger.response_edge, trigger.first_cycle,
                             last_edge)};
@@ -2367,7 +2389,7 @@
       what = {what, " with rsp_out_ready toggling"};
 
     // the model must see A done, whatever the block does
-    if (!trigger.decision.all_kind(reuse ? OUT_NEW : OUT_REPLAY))
+    if (!trigger.decision.all_kind((reuse || reexec) ? OUT_NEW : OUT_REPLAY) || (reexec && !trigger.decision.all_reexec()))
       model.error({"done_before_response: the model did not take A as done: ", trigger.decision.describe()});
 
     // the reuse leaves cmd_out; the resend is replayed at rsp_out
@@ -2378,11 +2400,12 @@
     end
     if (!trigger.decision.observed) begin
       dbr_failures++;
-      model.error({"done_before_response: ", what, reuse ? " never left cmd_out" : " never replayed at rsp_out"});
+      model.error({"done_before_response: ", what, (reuse || reexec) ? " never left cmd_out" : " never replayed at rsp_out"});
       follow_dropped(trigger, reuse, tag_a);
     end
-    else if (reuse) begin
+    else if (reuse || reexec) begin
       new_expected++;
+      dbr_reexecs += reexec;
       if (trigger.decision.observed_way != int'(tag_a[10:9]))
         model.error({"done_before_response: ", what, $sformatf(" took way %0d, not A's way",
                                                                trigger.decision.observed_way)});
@@ -2397,6 +2420,7 @@
     longint fillers_before;
     int resends;
     int trial;
+    int reexecs_before;
     add_queue(8'd40, 16'd255, 16'h2828, 16'd255);
     add_queue(8'd41, 16'd1023, 16'h2929, 16'd1023);
 
@@ -2407,6 +2431,7 @@
     dbr_next_cid = 0;
     read_counters(counts_start);
     fillers_before = fillers_made;
+    reexecs_before = dbr_reexecs;
     new_expected = 0;
     resends = 0;
     trial = 0;
@@ -2465,7 +2490,10 @@
       model.error($sformatf("done_before_response: CNT_DUP_DROP went from %0d to %0d", counts_start[CNT_DUP_DROP],
                             counts_end[CNT_DUP_DROP]));
     expect_counter_rise("done_before_response", CNT_CMD_SENT, "new commands", counts_start, counts_end, new_expected);
+    resends -= dbr_reexecs - reexecs_before;
     expect_counter_rise("done_before_response", CNT_REPLAY, "replays", counts_start, counts_end, resends);
+    expect_counter_rise("done_before_response", CNT_RETRY_HIT, "re-executions", counts_start, counts_end,
+                        dbr_reexecs - reexecs_before);
     drain_traffic();
     check_after_traffic();
   endtask
@@ -2493,6 +2521,9 @@
   int dwq_before_timed;
   int dwq_next_cid;
   int dwq_short_bursts;
+  int dwq_reexecs;
+  int dwq_status = -1;
+  int dwq_rounds = 2;
 
   // pattern 0: every capsule starts after its response; 1: every other
   // capsule holds its last beat for the response; 2: every capsule does;
@@ -2506,6 +2537,8 @@
     int ways[$];
     bit [10:0] tags[$];
     bit [10:0] trigger_tags[$];
+    bit [127:0] statuses[$];
+    bit reexecs[$];
     int order[$];
     completion_job cpl;
     longint start;
@@ -2529,8 +2562,10 @@
     // completions back to back, fillers on the macro, and the resends and reuses
     set_fillers(8'd43, macro % 2, macro, qid, cids);
     start = cycle + 24;
-    foreach (originals[i])
-      complete_command(qid, originals[i].cid, completion_data(chance(30), chance(50)), start, cpl);
+    foreach (originals[i]) begin
+      statuses.push_back((dwq_status < 0) ? completion_data(chance(30), chance(50)) : completion_data(1, dwq_status == 0));
+      complete_command(qid, originals[i].cid, statuses[i], start, cpl);
+    end
 
     // after a hold the responses leave back to back, faster than capsules
     // can follow; every third command then goes first, the others once the
@@ -2563,6 +2598,7 @@
       send(trigger);
       triggers.push_back(trigger);
       reuses.push_back(reuse);
+      reexecs.push_back(!reuse && status_retry(statuses[i]));
       trigger_tags.push_back(tags[i]);
     end
     rsp_ready_pct = toggle ? 50 : 100;
@@ -2600,7 +2636,7 @@
       end
       dwq_last_after[reuses[i]][(after > 7) ? 8 : after]++;
       if (!triggers[i].dropped_done && triggers[i].decision.world_kind.size() > 0 &&
-          !triggers[i].decision.all_kind(reuses[i] ? OUT_NEW : OUT_REPLAY))
+          !triggers[i].decision.all_kind((reuses[i] || reexecs[i]) ? OUT_NEW : OUT_REPLAY))
         model.error({"done_write_queue: the model did not take the command as done: ", triggers[i].decision.describe()});
     end
     waited = 0;
@@ -2622,8 +2658,9 @@
       if (pattern == 3) begin
         dwq_before[reuses[i]][triggers[i].decision.observed]++;
         if (triggers[i].decision.observed) begin
-          resends += !reuses[i];
-          new_expected += reuses[i];
+          resends += !reuses[i] && !reexecs[i];
+          new_expected += reuses[i] || reexecs[i];
+          dwq_reexecs += reexecs[i];
         end
         else begin
           drops += !reuses[i];
@@ -2632,10 +2669,10 @@
         continue;
       end
 
-      resends += !reuses[i];
+      resends += !reuses[i] && !reexecs[i];
       if (!triggers[i].decision.observed || triggers[i].dropped_done) begin
         string what;
-        what = reuses[i] ? "CID reuse" : "resend";
+        what = reuses[i] ? "CID reuse" : reexecs[i] ? "resend for re-execution" : "resend";
         what = {what, $sformatf(" of qid %0d cid 0x%04h (tag 0x%03h on tag macro %0d, response accepted at edge %0d, last beat at edge %0d)",
                                 qid, triggers[i].cid, trigger_tags[i], macro, triggers[i].response_edge,
                                 triggers[i].decision.last_cycle)};
@@ -2643,17 +2680,19 @@
           what = {what, " after rsp_out_ready was held low"};
         if (toggle)
           what = {what, " with rsp_out_ready toggling"};
-        what = {what, reuses[i] ? " never left cmd_out" : " never replayed at rsp_out"};
+        what = {what, (reuses[i] || reexecs[i]) ? " never left cmd_out" : " never replayed at rsp_out"};
         dwq_failures++;
         model.error({"done_write_queue: ", what});
         if (!triggers[i].decision.observed)
           follow_dropped(triggers[i], reuses[i], trigger_tags[i]);
       end
-      else if (reuses[i]) begin
+      else if (reuses[i] || reexecs[i]) begin
         new_expected++;
+        dwq_reexecs += reexecs[i];
         if (triggers[i].decision.observed_way != int'(trigger_tags[i][10:9]))
-          model.error($sformatf("done_write_queue: CID reuse of qid %0d cid 0x%04h took way %0d, not the way of tag 0x%03h",
-                                qid, triggers[i].cid, triggers[i].decision.observed_way, trigger_tags[i]));
+          model.error($sformatf("done_write_queue: %s of qid %0d cid 0x%04h took way %0d, not the way of tag 0x%03h",
+                                reuses[i] ? "CID reuse" : "re-execution", qid, triggers[i].cid,
+                                triggers[i].decision.observed_way, trigger_tags[i]));
       end
     end
     settle_backend();
@@ -2669,6 +2708,7 @@
     int drops;
     int conflicts;
     int burst;
+    int reexecs_before;
     add_queue(8'd42, 16'd511, 16'h2A2A, 16'd511);
     add_queue(8'd43, 16'd1023, 16'h2B2B, 16'd1023);
 
@@ -2681,6 +2721,7 @@
     read_counters(counts_start);
     fillers_before = fillers_made;
     stalls_before = cpl_stall_cycles;
+    reexecs_before = dwq_reexecs;
     clear_queueing_figures();
     new_expected = 0;
     resends = 0;
@@ -2689,7 +2730,7 @@
 
     // every macro four times, each pattern with each rsp_out_ready setting
     burst = 0;
-    for (int round = 0; round < 2; round++)
+    for (int round = 0; round < dwq_rounds; round++)
       for (int hold = 0; hold < 2; hold++)
         for (int toggle = 0; toggle < 2; toggle++)
           for (int pattern = 0; pattern < 4; pattern++) begin
@@ -2740,6 +2781,9 @@
                             counts_start[CNT_DUP_DROP], counts_end[CNT_DUP_DROP], drops));
     expect_counter_rise("done_write_queue", CNT_CMD_SENT, "new commands", counts_start, counts_end, new_expected);
     expect_counter_rise("done_write_queue", CNT_REPLAY, "replays", counts_start, counts_end, resends);
+    $display("done_write_queue: %0d resends re-executed", dwq_reexecs - reexecs_before);
+    expect_counter_rise("done_write_queue", CNT_RETRY_HIT, "re-executions", counts_start, counts_end,
+                        dwq_reexecs - reexecs_before);
     filler_fallback = 0;
     drain_traffic();
     check_after_traffic();
@@ -3169,7 +3213,7 @@
     job = command_job(8'd3, 16'd20);
     send_and_wait(job);
     wait_backend(8'd3, 16'd20, tag);
-    complete_and_wait(8'd3, 16'd20, completion_data(1, 0));
+    complete_and_wait(8'd3, 16'd20, completion_data(1, 1));
     send_completion(tag, completion_data(0, 1), CPL_STRAY, 0, second);
     wait_completion_accepted(second);
     wait_cycles(40);
@@ -3181,7 +3225,7 @@
     job = command_job(8'd3, 16'd21);
     send_and_wait(job);
     wait_backend(8'd3, 16'd21, tag);
-    complete_command(8'd3, 16'd21, completion_data(1, 0), 0, cpl);
+    complete_command(8'd3, 16'd21, completion_data(1, 1), 0, cpl);
     send_completion(tag, completion_data(0, 0), CPL_STRAY, 0, second);
     wait_completion_accepted(second);
     wait_done(8'd3, 16'd21);
@@ -3232,7 +3276,7 @@
         expect_sent_way(replayed[i], ways[i]);
         wait_backend(8'd99, replayed[i].cid, tag);
         replayed_tags.push_back(tag);
-        complete_command(8'd99, replayed[i].cid, completion_data(chance(50), chance(50)), 0, cpl);
+        complete_command(8'd99, replayed[i].cid, replayed_completion_data(), 0, cpl);
       end
       foreach (completed[i])
         expect_sent_way(completed[i], ways[8 + i]);
@@ -3244,7 +3288,7 @@
           send(copy_job(replayed[i]));
       start = cycle + 8;
       foreach (completed[i]) begin
-        complete_command(8'd99, completed[i].cid, completion_data(chance(50), chance(50)), start, cpl);
+        complete_command(8'd99, completed[i].cid, replayed_completion_data(), start, cpl);
         if (i % 2 == 1)
           for (int s = 0; s < 2; s++)
             send_completion(replayed_tags[(i + s) % 8], completion_data(1, 0), CPL_STRAY, start, second);
@@ -3607,7 +3651,7 @@
     backend_auto = 0;
     fill_set(8'd9, cids, ways);
     for (int w = 0; w < 4; w++)
-      complete_and_wait(8'd9, cids[w], completion_data(w == 0, 0));
+      complete_and_wait(8'd9, cids[w], completion_data(w == 0, w == 0));
     rsp_ready_low_until = cycle + 200;
     duplicate = copy_job(ways[0]);
     send_expect(duplicate, OUT_REPLAY, -1);
@@ -4014,6 +4058,378 @@
       model.error($sformatf("EPOCH read %0d after more than three epochs of 4096 cycles", data));
   endtask
 
+  // late change: a done command whose stored status is an error with Do Not
+  // Retry clear is executed again in its own entry, at cmd_out with its tag;
+  // any other status is replayed. Resends while it runs are dropped, and a
+  // resend at the first edge after the response finds the entry done.
+  bit [31:0] step_counts[NUM_COUNTERS];
+  int reexec_latency_max = -1;
+  int reexec_latency_samples;
+
+  // the counters moved by exactly these steps since the last snapshot
+  task automatic expect_counter_steps(string step, int sent, int replays, int drops, int conflicts, int strays,
+                                      int retry_hits);
+    bit [31:0] previous_counts[NUM_COUNTERS];
+    int indices[6];
+    int steps[6];
+    previous_counts = step_counts;
+    read_counters(step_counts);
+    indices = '{CNT_CMD_SENT, CNT_REPLAY, CNT_DUP_DROP, CNT_CID_CONFLICT, CNT_CPL_STRAY, CNT_RETRY_HIT};
+    steps = '{sent, replays, drops, conflicts, strays, retry_hits};
+    foreach (indices[i])
+      if (step_counts[indices[i]] - previous_counts[indices[i]] != 32'(steps[i]))
+        model.error($sformatf("reexec, %s: %s went up by %0d, expected %0d", step, counter_name(indices[i]),
+                              step_counts[indices[i]] - previous_counts[indices[i]], steps[i]));
+  endtask
+
+  task automatic wait_observed(capsule_job job);
+    int waited;
+    wait_decided(job);
+    waited = 0;
+    while (decision_present(job.decision) && !job.decision.observed && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!decision_present(job.decision) || !job.decision.observed)
+      model.error($sformatf("capsule qid %0d cid 0x%04h: its command or replay never showed", job.qid, job.cid));
+  endtask
+
+  // a resend that must be re-executed in the way of tag, with cmd_out ready throughout
+  task automatic expect_reexec(capsule_job job, bit [10:0] tag);
+    bit [10:0] sent_tag;
+    int latency;
+    expect_outcome(job, OUT_NEW, int'(tag[10:9]));
+    if (decision_present(job.decision) && !job.decision.all_reexec())
+      model.error({"reexec: the model did not take the resend as a re-execution: ", job.decision.describe()});
+    expect_sent_way(job, int'(tag[10:9]));
+    wait_backend(job.qid, job.cid, sent_tag);
+    if (sent_tag != tag)
+      model.error($sformatf("reexec: qid %0d cid 0x%04h re-executed with tag 0x%03h, its entry has tag 0x%03h", job.qid,
+                            job.cid, sent_tag, tag));
+    if (decision_present(job.decision) && job.decision.observed) begin
+      latency = int'(job.decision.observed_cycle - job.decision.last_cycle);
+      reexec_latency_samples++;
+      if (latency > reexec_latency_max)
+        reexec_latency_max = latency;
+      if (latency > 9)
+        model.error($sformatf("reexec: qid %0d cid 0x%04h at cmd_out %0d cycles after its last beat, above 9", job.qid,
+                              job.cid, latency));
+    end
+  endtask
+
+  // a command sent, completed with the given status and done
+  task automatic done_command(bit [7:0] qid, bit [15:0] cid, bit [127:0] data, output capsule_job job,
+                              output bit [10:0] tag);
+    job = command_job(qid, cid);
+    send_expect(job, OUT_NEW, -1);
+    wait_backend(qid, cid, tag);
+    complete_and_wait(qid, cid, data);
+  endtask
+
+  function automatic bit [127:0] status_data(bit [2:0] code_type, bit [7:0] code, bit [2:0] delay_more, bit do_not_retry);
+    bit [127:0] data;
+    data = completion_data(0, 0);
+    data[120:113] = code;
+    data[123:121] = code_type;
+    data[126:124] = delay_more;
+    data[127] = do_not_retry;
+    return data;
+  endfunction
+
+  task automatic test_reexec();
+    capsule_job original;
+    capsule_job job;
+    capsule_job resends[$];
+    completion_job cpl;
+    completion_job second;
+    bit [10:0] tag;
+    bit [127:0] first_data;
+    bit [2:0] code_types[$];
+    bit [7:0] codes[$];
+    bit [2:0] delay_mores[$];
+    bit do_not_retries[$];
+    longint new_expected;
+    longint fillers_before;
+    int reexecs_before;
+    int trials_before;
+    int failures_before;
+    int first_at_edge_before;
+    int replays;
+    int reexecs;
+    active_queues.delete();
+    add_queue(8'd50, 16'd63, 16'h3232, 16'd63);
+    enable_engine();
+    backend_auto = 0;
+    read_counters(step_counts);
+
+    // status fields: code type 123:121, code 120:113, retry delay and more
+    // 126:124 ignored, Do Not Retry 127; an error with it clear re-executes
+    code_types = '{3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd3, 3'd0, 3'd7, 3'd7, 3'd2};
+    codes = '{8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h80, 8'h01, 8'hFF, 8'hFF, 8'h02};
+    delay_mores = '{3'd0, 3'd7, 3'd0, 3'd0, 3'd0, 3'd5, 3'd0, 3'd7, 3'd7, 3'd0};
+    do_not_retries = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
+    replays = 0;
+    reexecs = 0;
+    foreach (codes[i]) begin
+      bit [127:0] data;
+      data = status_data(code_types[i], codes[i], delay_mores[i], do_not_retries[i]);
+      done_command(8'd50, 16'h0100 + 16'(i), data, original, tag);
+      job = copy_job(original);
+      send(job);
+      if (status_retry(data)) begin
+        reexecs++;
+        expect_reexec(job, tag);
+        // the new completion is posted and makes the entry done with its status
+        complete_and_wait(8'd50, job.cid, completion_data(0, 0));
+        job = copy_job(original);
+        send(job);
+      end
+      expect_outcome(job, OUT_REPLAY, -1);
+      wait_observed(job);
+      replays++;
+    end
+    if (reexecs != 5)
+      model.error($sformatf("reexec: %0d of the status cases re-execute, expected 5", reexecs));
+    expect_counter_steps("status cases", codes.size() + reexecs, replays, 0, 0, 0, reexecs);
+
+    // three resends back to back: the first is executed again, the other two
+    // find it in flight; later a resend and a CID reuse while it runs
+    done_command(8'd50, 16'h0200, completion_data(1, 0), original, tag);
+    read_counters(step_counts);
+    for (int i = 0; i < 3; i++) begin
+      job = copy_job(original);
+      send(job);
+      resends.push_back(job);
+    end
+    expect_reexec(resends[0], tag);
+    expect_outcome(resends[1], OUT_DROP, -1);
+    expect_outcome(resends[2], OUT_DROP, -1);
+    if (resends[2].decision.last_cycle - resends[0].decision.last_cycle != 6)
+      model.error($sformatf("reexec: three resends not back to back, last beats at cycles %0d and %0d",
+                            resends[0].decision.last_cycle, resends[2].decision.last_cycle));
+    expect_counter_steps("back-to-back resends", 1, 0, 2, 0, 0, 1);
+    job = copy_job(original);
+    send_expect(job, OUT_DROP, -1);
+    job = command_job(8'd50, 16'h0200);
+    send_expect(job, OUT_CONFLICT, -1);
+    expect_counter_steps("resend and CID reuse in flight", 0, 0, 1, 1, 0, 0);
+
+    // a second error with Do Not Retry clear executes it again; a success is replayed
+    complete_and_wait(8'd50, 16'h0200, completion_data(1, 0));
+    job = copy_job(original);
+    send(job);
+    expect_reexec(job, tag);
+    complete_and_wait(8'd50, 16'h0200, completion_data(0, 0));
+    job = copy_job(original);
+    send(job);
+    expect_outcome(job, OUT_REPLAY, -1);
+    wait_observed(job);
+    expect_counter_steps("second re-execution, then replay", 1, 1, 0, 0, 0, 1);
+
+    // a CID reuse while the entry is done with retry set replaces it as in the base
+    done_command(8'd50, 16'h0280, completion_data(1, 0), original, tag);
+    read_counters(step_counts);
+    job = command_job(8'd50, 16'h0280);
+    send(job);
+    expect_outcome(job, OUT_NEW, int'(tag[10:9]));
+    if (job.decision.any_reexec())
+      model.error({"reexec: a CID reuse taken as a re-execution: ", job.decision.describe()});
+    expect_sent_way(job, int'(tag[10:9]));
+    complete_and_wait(8'd50, 16'h0280, completion_data(0, 0));
+    job = copy_job(original);
+    send_expect(job, OUT_NEW, int'(tag[10:9]));
+    expect_sent_way(job, int'(tag[10:9]));
+    complete_and_wait(8'd50, 16'h0280, completion_data(0, 0));
+    expect_counter_steps("CID reuse of a retry entry", 2, 0, 0, 0, 0, 0);
+
+    // a stray while done leaves the status; a repeat of the first completion
+    // after the re-execution left is taken as its completion (review M1)
+    first_data = completion_data(1, 0);
+    done_command(8'd50, 16'h0300, first_data, original, tag);
+    read_counters(step_counts);
+    send_completion(tag, completion_data(0, 0), CPL_STRAY, 0, second);
+    wait_completion_accepted(second);
+    wait_cycles(40);
+    job = copy_job(original);
+    send(job);
+    expect_reexec(job, tag);
+    if (backend_find(8'd50, 16'h0300) >= 0)
+      backend_pool.delete(backend_find(8'd50, 16'h0300));
+    send_completion(tag, first_data, CPL_GOOD, 0, cpl);
+    wait_completion_accepted(cpl);
+    wait_done(8'd50, 16'h0300);
+    send_completion(tag, completion_data(0, 0), CPL_STRAY, 0, second);
+    wait_completion_accepted(second);
+    wait_cycles(40);
+    expect_counter_steps("stray and repeated completions", 1, 0, 0, 0, 2, 1);
+    job = copy_job(original);
+    send(job);
+    expect_reexec(job, tag);
+    complete_and_wait(8'd50, 16'h0300, completion_data(0, 0));
+    drain_traffic();
+    check_after_traffic();
+
+    // the resend in the cycle after the response left, with the done write
+    // held back by four completions and capsules on its tag macro
+    add_queue(8'd40, 16'd255, 16'h2828, 16'd255);
+    add_queue(8'd41, 16'd1023, 16'h2929, 16'd1023);
+    set_shortest_epoch();
+    backend_auto = 0;
+    filler_next = 0;
+    dbr_next_cid = 0;
+    read_counters(step_counts);
+    fillers_before = fillers_made;
+    reexecs_before = dbr_reexecs;
+    trials_before = dbr_trials;
+    failures_before = dbr_failures;
+    first_at_edge_before = dbr_first_at_edge[0];
+    new_expected = 0;
+    replays = 0;
+    for (int status = 1; status >= 0; status--) begin
+      dbr_status = status;
+      for (int toggle = 0; toggle < 2; toggle++)
+        for (int phase = 0; phase < 3; phase++)
+          for (int b_offset = 0; b_offset < 8; b_offset += (status == 1) ? 2 : 4) begin
+            done_before_response_trial(0, toggle, 0, 0, phase, b_offset, (phase + b_offset) % 2, new_expected);
+            replays += status == 0;
+          end
+      for (int held = 0; held < 3; held++)
+        for (int b_offset = 0; b_offset < 8; b_offset += 3) begin
+          done_before_response_trial(0, held % 2, (held == 2) ? 1 : 2, (held == 1) ? 1 : 0, held, b_offset,
+                                     b_offset % 2, new_expected);
+          replays += status == 0;
+        end
+    end
+    dbr_status = -1;
+    new_expected += fillers_made - fillers_before;
+    $display("reexec: %0d trials of a resend in the cycle after the response, %0d failed, %0d re-executed, first beat in that cycle: %0d",
+             dbr_trials - trials_before, dbr_failures - failures_before, dbr_reexecs - reexecs_before,
+             dbr_first_at_edge[0] - first_at_edge_before);
+    if (dbr_first_at_edge[0] == first_at_edge_before)
+      model.error("reexec: no resend had its first beat in the cycle after the response left");
+    if (dbr_reexecs - reexecs_before < 30)
+      model.error($sformatf("reexec: only %0d resends re-executed after the response", dbr_reexecs - reexecs_before));
+    expect_counter_steps("resends after the response", int'(new_expected), replays, 0, 0, 0,
+                         dbr_reexecs - reexecs_before);
+    drain_traffic();
+    check_after_traffic();
+
+    // a resend with a digest error right behind a re-executed resend is only
+    // a digest error, though the lookup's entries still hold the done entry
+    backend_auto = 0;
+    read_counters(step_counts);
+    for (int i = 0; i < 16; i++) begin
+      capsule_job faulty;
+      done_command(8'd50, 16'h0500 + 16'(i), completion_data(1, 0), original, tag);
+      job = copy_job(original);
+      faulty = copy_job(original);
+      faulty.beats[2][64] = !faulty.beats[2][64];
+      send(job);
+      send(faulty);
+      expect_reexec(job, tag);
+      wait_accepted(faulty);
+      if (decision_present(faulty.decision))
+        model.error("reexec: a resend with a wrong digest taken as a valid command");
+      complete_and_wait(8'd50, job.cid, completion_data(0, 0));
+    end
+    expect_counter_steps("digest errors behind re-executions", 32, 0, 0, 0, 0, 16);
+
+    // a window of 0 makes every done entry expired: resends are new and not
+    // counted, whether or not the sweeper has freed their entries
+    resends.delete();
+    for (int i = 0; i < 4; i++) begin
+      done_command(8'd50, 16'h0380 + 16'(i), completion_data(1, 0), original, tag);
+      resends.push_back(copy_job(original));
+    end
+    read_counters(step_counts);
+    reg_write(ADDR_WINDOW, 32'd0);
+    foreach (resends[i])
+      send(resends[i]);
+    foreach (resends[i]) begin
+      expect_outcome(resends[i], OUT_NEW, -1);
+      if (resends[i].decision.any_reexec())
+        model.error({"reexec: an expired entry taken for a re-execution: ", resends[i].decision.describe()});
+      wait_observed(resends[i]);
+    end
+    expect_counter_steps("resends with a window of 0", 4, 0, 0, 0, 0, 0);
+    reg_write(ADDR_WINDOW, 32'd8);
+    drain_traffic();
+
+    // at or past the window the resend is new and not counted; around the
+    // epoch edge either outcome is allowed
+    reg_write(ADDR_WINDOW, 32'd1);
+    backend_auto = 0;
+    done_command(8'd50, 16'h0400, completion_data(1, 0), original, tag);
+    wait_next_epoch(16);
+    wait_next_epoch(16);
+    read_counters(step_counts);
+    job = copy_job(original);
+    send_expect(job, OUT_NEW, -1);
+    if (job.decision.any_reexec())
+      model.error({"reexec: an expired entry taken for a re-execution: ", job.decision.describe()});
+    wait_observed(job);
+    expect_counter_steps("resend past the window", 1, 0, 0, 0, 0, 0);
+    for (int offset = -6; offset < 6; offset++) begin
+      longint epoch_edge;
+      wait_next_epoch(16);
+      done_command(8'd50, 16'h0410 + 16'(offset + 6), completion_data(1, 0), original, tag);
+      epoch_edge = model.epoch_origin + (model.epoch_high(cycle) + 1) * model.epoch_length;
+      job = copy_job(original);
+      job.not_before = epoch_edge + longint'(offset) - 3;
+      send(job);
+      wait_decided(job);
+      wait_cycles(40);
+    end
+    drain_traffic();
+    reg_write(ADDR_WINDOW, 32'd8);
+    check_after_traffic();
+
+    // random resends of commands that fail often, with rsp_out stalls
+    active_queues.delete();
+    active_queues.push_back(8'd60);
+    active_queues.push_back(8'd61);
+    active_queues.push_back(8'd62);
+    foreach (active_queues[i])
+      setup_queue(active_queues[i], 16'd31, 16'(active_queues[i]), 16'd31);
+    reexecs_before = int'(model.count_low[CNT_RETRY_HIT]);
+    cid_space = 24;
+    dup_pct = 45;
+    back_to_back_dup_pct = 30;
+    conflict_pct = 5;
+    avoid_ambiguity = 0;
+    backend_auto = 1;
+    backend_delay_min = 2;
+    backend_delay_max = 80;
+    backend_error_pct = 60;
+    backend_dnr_pct = 25;
+    rsp_ready_pct = 70;
+    random_traffic(5000);
+    drain_traffic();
+    check_after_traffic();
+    $display("reexec: %0d re-executions in the random mix", model.count_low[CNT_RETRY_HIT] - longint'(reexecs_before));
+    if (model.count_low[CNT_RETRY_HIT] - longint'(reexecs_before) < 40)
+      model.error("reexec: fewer than 40 re-executions in the random mix");
+
+    // resends as early as the responses allow while the done writes queue on
+    // one tag macro: each re-execution cancels its command's queued done write
+    reexecs_before = dwq_reexecs;
+    dwq_status = 1;
+    dwq_rounds = 1;
+    test_done_write_queue();
+    dwq_status = -1;
+    dwq_rounds = 2;
+    $display("reexec: %0d re-executions in the bursts; %0d done writes cancelled by an allocation, %0d of them by a re-execution",
+             dwq_reexecs - reexecs_before, done_writes_cancelled, reexecs_on_queued);
+    if (dwq_reexecs - reexecs_before < 100)
+      model.error($sformatf("reexec: only %0d resends re-executed in the bursts", dwq_reexecs - reexecs_before));
+    if (macro_views.size() == TAG_MACROS && reexecs_on_queued == 0)
+      model.error("reexec: no re-execution was decided while its command's done write was queued");
+
+    $display("FIGURE reexec_latency_cycles %0d", reexec_latency_max);
+    if (reexec_latency_samples == 0)
+      model.error("reexec: no re-execution latency measured");
+  endtask
+
   // start, pick the run, finish
   task automatic finish_bench();
     probe_summary();
@@ -4114,8 +4530,10 @@
     watchdog_ns = (test_name == "sweeper") ? 400000.0 : 150000.0;
     if (test_name == "done_before_response" || test_name == "done_write_queue" || test_name == "short_window")
       watchdog_ns = 250000.0;
-    if (test_name == "duplicates")
+    if (test_name == "reexec")
       watchdog_ns = 400000.0;
+    if (test_name == "duplicates")
+      watchdog_ns = 600000.0;
     fork
       begin
         #(watchdog_ns);
@@ -4154,6 +4572,7 @@
       "core_reset": ;
       "reg_reset": ;
       "registers": ;
+      "reexec": ;
       default: begin
         model.error($sformatf("unknown test %s", test_name));
         finish_bench();
@@ -4187,6 +4606,7 @@
   `BENCH_TEST("core_reset", test_core_reset)
   `BENCH_TEST("reg_reset", test_reg_reset)
   `BENCH_TEST("registers", test_registers)
+  `BENCH_TEST("reexec", test_reexec)
 `undef BENCH_TEST
 
 endmodule
