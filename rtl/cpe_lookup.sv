module cpe_lookup
  import cpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             lk_req_valid,
  input  logic [7:0]       lk_req_qid,
  input  logic [15:0]      lk_req_cid,
  input  logic [31:0]      lk_req_sig,
  input  logic [1:0]       lk_req_err,
  output logic             lk_room,

  input  logic [4:0]       window_next,
  input  logic [4:0]       epoch_next,

  output logic             lookup_read,
  output logic             lookup_bank,
  output logic [7:0]       lookup_address,
  output logic [7:0]       compare_qid,
  output logic [15:0]      compare_cid,
  output logic [31:0]      compare_sig,
  input  logic [7:0]       entry_match,
  input  logic [7:0]       entry_same_sig,
  input  logic [7:0][7:0]  entry_state,

  input  logic [7:0]       queued_valid,
  input  logic [7:0][10:0] queued_tag,
  input  logic [7:0]       queued_retry,
  input  logic [7:0][4:0]  queued_stamp,

  output logic             alloc_valid,
  output logic [2:0]       alloc_macro,
  output logic [7:0]       alloc_address,
  output logic [63:0]      alloc_data,
  output logic [10:0]      alloc_tag,
  input  logic             alloc_grant,

  output logic             dec_valid,
  output logic             dec_send,
  output logic [10:0]      dec_tag,
  output logic [7:0]       dec_qid,

  output logic             replay_valid,
  output logic [10:0]      replay_tag,
  output logic [7:0]       replay_qid,
  output logic [15:0]      replay_cid,

  output logic             cnt_replay,
  output logic             cnt_dup_drop,
  output logic             cnt_cid_conflict,
  output logic             cnt_retry_hit,
  output logic             cnt_set_full
);

  logic [3:0][7:0]  queue_qid;
  logic [3:0][15:0] queue_cid;
  logic [3:0][31:0] queue_sig;
  logic [3:0][1:0]  queue_err;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic [2:0]       queue_count_next;
  logic             queue_push;

  logic             stage1_valid;
  logic             stage2_valid;
  logic             reread;
  logic             take_queue;
  logic             take_request;
  logic             take_new;
  logic [7:0]       source_qid;
  logic [15:0]      source_cid;
  logic [31:0]      source_sig;
  logic [1:0]       source_err;
  logic [8:0]       source_set;

  logic [7:0]       current_qid;
  logic [15:0]      current_cid;
  logic [31:0]      current_sig;
  logic             current_error;
  logic [8:0]       current_set;
  logic             current_waited;

  logic [3:0]       queued_done;
  logic [3:0]       queued_slot_retry;
  logic [3:0][4:0]  queued_slot_stamp;

  logic [3:0]       slot_valid;
  logic [3:0]       slot_done;
  logic [3:0]       slot_retry;
  logic [3:0][4:0]  slot_stamp;
  logic [3:0]       slot_match;
  logic [3:0]       slot_same_sig;
  logic [3:0][4:0]  slot_age;
  logic [3:0]       read_valid;
  logic [3:0]       read_done;
  logic [3:0]       read_retry;
  logic [3:0]       read_match;
  logic [3:0]       read_same_sig;
  logic [3:0][4:0]  read_age;
  logic [3:0]       read_expired;
  logic [3:0][3:0]  read_older;
  logic [3:0]       read_onehot;
  logic             read_hit;
  logic             retry_hit;

  logic [3:0]       way_valid;
  logic [3:0]       way_done;
  logic [3:0]       way_match;
  logic [3:0]       way_same_sig;
  logic [3:0]       way_expired;
  logic [3:0][3:0]  way_older;
  logic             retry_hit_q;
  logic [3:0]       way_evictable;
  logic [3:0]       hit_onehot;
  logic [2:0]       oldest;
  logic             hit;
  logic             hit_done;
  logic             hit_same_sig;
  logic             hit_expired;
  logic             hit_replay;
  logic             free_any;
  logic             evictable_any;
  logic [1:0]       hit_way;
  logic [1:0]       free_way;
  logic [1:0]       oldest_way;
  logic             decide_send;
  logic             decide_replay;
  logic             decide_full;
  logic [1:0]       decide_way;

  logic             decision_valid;
  logic             decision_send;
  logic             decision_replay;
  logic             decision_full;
  logic [1:0]       decision_way;
  logic [8:0]       decision_set;
  logic [7:0]       decision_qid;
  logic [15:0]      decision_cid;
  logic [31:0]      decision_sig;
  logic             alloc_pending;

  // issue: a waiting command rereads first, then the queue, then a new request
  assign reread = decision_valid & decision_full;
  assign take_queue = !stage1_valid & !stage2_valid & !reread & (queue_count != 3'd0);
  assign take_request = !stage1_valid & !stage2_valid & !reread & (queue_count == 3'd0) & lk_req_valid;
  assign take_new = take_queue | take_request;
  assign queue_push = lk_req_valid & !take_request;

  always_comb begin
    if (queue_count != 3'd0) begin
      source_qid = queue_qid[queue_head];
      source_cid = queue_cid[queue_head];
      source_sig = queue_sig[queue_head];
      source_err = queue_err[queue_head];
    end else begin
      source_qid = lk_req_qid;
      source_cid = lk_req_cid;
      source_sig = lk_req_sig;
      source_err = lk_req_err;
    end
  end

  assign source_set = set_hash(source_qid, source_cid);

  assign lookup_read = reread | (take_new & (source_err == 2'd0));
  assign lookup_bank = reread ? current_set[0] : source_set[0];
  assign lookup_address = reread ? current_set[8:1] : source_set[8:1];

  // request queue
  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, take_queue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      lk_room <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (take_queue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
      lk_room <= queue_count_next <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_qid[queue_tail] <= lk_req_qid;
      queue_cid[queue_tail] <= lk_req_cid;
      queue_sig[queue_tail] <= lk_req_sig;
      queue_err[queue_tail] <= lk_req_err;
    end
  end

  // command in the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      current_waited <= 1'b0;
    end else begin
      stage1_valid <= take_new | reread;
      stage2_valid <= stage1_valid;
      if (take_new) begin
        current_waited <= 1'b0;
      end else if (stage2_valid & decide_full) begin
        current_waited <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_new) begin
      current_qid <= source_qid;
      current_cid <= source_cid;
      current_sig <= source_sig;
      current_error <= source_err != 2'd0;
      current_set <= source_set;
    end
  end

  // Compare, in the cycle of the read data (stage 1). The macros' compare results come from the
  // tag table, with a write of this cycle merged in; queued done writes to the set are merged
  // here, as if they had landed. One posted later has its response leave after this command's
  // last beat, so the command may find it in flight. Age and expiry use the epoch and the window
  // of the next cycle, in which the decision is taken.
  assign compare_qid = current_qid;
  assign compare_cid = current_cid;
  assign compare_sig = current_sig;

  for (genvar k = 0; k < 4; k++) begin : g_queued
    logic [7:0] queued_hit;

    for (genvar j = 0; j < 8; j++) begin : g_entry
      assign queued_hit[j] = queued_valid[j] & (queued_tag[j][8:0] == current_set)
                           & ((queued_tag[j][10:9] ^ queued_tag[j][2:1]) == 2'(k));
    end

    assign queued_done[k] = |queued_hit;
    assign queued_slot_retry[k] = |(queued_hit & queued_retry);

    always_comb begin
      queued_slot_stamp[k] = 5'd0;
      for (int j = 0; j < 8; j++) begin
        queued_slot_stamp[k] = queued_slot_stamp[k] | ({5{queued_hit[j]}} & queued_stamp[j]);
      end
    end
  end

  // the four slots, macro 2k + bank holds way k ^ set[2:1]
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [2:0] macro;
    logic [7:0] state;

    assign macro = {2'(k), current_set[0]};
    assign state = entry_state[macro];
    assign slot_valid[k] = state[7];
    assign slot_done[k] = state[6] | queued_done[k];
    assign slot_retry[k] = queued_done[k] ? queued_slot_retry[k] : state[5];
    assign slot_match[k] = entry_match[macro];
    assign slot_same_sig[k] = entry_same_sig[macro];
    assign slot_stamp[k] = queued_done[k] ? queued_slot_stamp[k] : state[4:0];
    assign slot_age[k] = epoch_next - slot_stamp[k];
  end

  for (genvar w = 0; w < 4; w++) begin : g_read_way
    logic [1:0] slot;

    assign slot = 2'(w) ^ current_set[2:1];
    assign read_valid[w] = slot_valid[slot];
    assign read_done[w] = slot_done[slot];
    assign read_retry[w] = slot_retry[slot];
    assign read_match[w] = slot_match[slot];
    assign read_same_sig[w] = slot_same_sig[slot];
    assign read_age[w] = slot_age[slot];
    assign read_expired[w] = read_age[w] >= window_next;

    for (genvar v = 0; v < 4; v++) begin : g_older
      assign read_older[v][w] = read_age[v] > read_age[w];
    end
  end

  // the late change's event: a done hit of the same signature inside the window, with retry set
  assign read_onehot = read_match & (~read_match + 4'd1);
  assign read_hit = |read_match;
  assign retry_hit = !current_error & read_hit & |(read_onehot & read_done & read_same_sig & ~read_expired & read_retry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_hit_q <= 1'b0;
    end else begin
      retry_hit_q <= stage1_valid & retry_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      way_valid <= read_valid;
      way_done <= read_done;
      way_match <= read_match;
      way_same_sig <= read_same_sig;
      way_expired <= read_expired;
      way_older <= read_older;
    end
  end

  // way pick, stage 2
  assign way_evictable = way_valid & way_done;

  // oldest done way, the encoder below takes the lowest on a tie
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      oldest[w] = way_evictable[w];
      for (int v = 0; v < 4; v++) begin
        if (way_evictable[v] & way_older[v][w]) begin
          oldest[w] = 1'b0;
        end
      end
    end
  end

  assign hit_onehot = way_match & (~way_match + 4'd1);

  assign hit = |way_match;
  assign hit_done = |(hit_onehot & way_done);
  assign hit_same_sig = |(hit_onehot & way_same_sig);
  assign hit_expired = |(hit_onehot & way_expired);
  assign free_any = !(&way_valid);
  assign evictable_any = |way_evictable;

  assign hit_way = way_match[0] ? 2'd0 : way_match[1] ? 2'd1 : way_match[2] ? 2'd2 : 2'd3;
  assign free_way = !way_valid[0] ? 2'd0 : !way_valid[1] ? 2'd1 : !way_valid[2] ? 2'd2 : 2'd3;
  assign oldest_way = oldest[0] ? 2'd0 : oldest[1] ? 2'd1 : oldest[2] ? 2'd2 : 2'd3;

  // decision
  assign hit_replay = hit_done & hit_same_sig & !hit_expired;
  assign decide_replay = !current_error & hit & hit_replay;
  assign decide_send = !current_error & (hit ? (hit_done & !hit_replay) : (free_any | evictable_any));
  assign decide_full = !current_error & !hit & !free_any & !evictable_any;

  always_comb begin
    if (hit) begin
      decide_way = hit_way;
    end else if (free_any) begin
      decide_way = free_way;
    end else begin
      decide_way = oldest_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_send <= 1'b0;
      decision_replay <= 1'b0;
      decision_full <= 1'b0;
      alloc_pending <= 1'b0;
      cnt_replay <= 1'b0;
      cnt_retry_hit <= 1'b0;
      cnt_dup_drop <= 1'b0;
      cnt_cid_conflict <= 1'b0;
      cnt_set_full <= 1'b0;
    end else begin
      decision_valid <= stage2_valid;
      decision_send <= stage2_valid & decide_send;
      decision_replay <= stage2_valid & decide_replay;
      decision_full <= stage2_valid & decide_full;
      if (stage2_valid & decide_send) begin
        alloc_pending <= 1'b1;
      end else if (alloc_grant) begin
        alloc_pending <= 1'b0;
      end
      cnt_replay <= stage2_valid & decide_replay;
      cnt_retry_hit <= retry_hit_q;
      cnt_dup_drop <= stage2_valid & !current_error & hit & !hit_done & hit_same_sig;
      cnt_cid_conflict <= stage2_valid & !current_error & hit & !hit_done & !hit_same_sig;
      cnt_set_full <= stage2_valid & decide_full & !current_waited;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      decision_way <= decide_way;
      decision_set <= current_set;
      decision_qid <= current_qid;
      decision_cid <= current_cid;
      decision_sig <= current_sig;
    end
  end

  assign dec_valid = decision_valid & !decision_full;
  assign dec_send = decision_send;
  assign dec_tag = {decision_way, decision_set};
  assign dec_qid = decision_qid;

  assign replay_valid = decision_replay;
  assign replay_tag = {decision_way, decision_set};
  assign replay_qid = decision_qid;
  assign replay_cid = decision_cid;

  // allocation write, one cycle later when the next lookup holds the bank
  assign alloc_valid = alloc_pending;
  assign alloc_macro = tag_macro({decision_way, decision_set});
  assign alloc_address = tag_addr({decision_way, decision_set});
  assign alloc_data = {1'b1, 1'b0, 1'b0, decision_qid, decision_cid, decision_sig, 5'd0};
  assign alloc_tag = {decision_way, decision_set};

endmodule
