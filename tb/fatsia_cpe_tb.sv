`timescale 1ns/1ps

module fatsia_cpe_tb;
  import cpe_ref_pkg::*;

  localparam real REG_CLK_PERIOD_NS = 10.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int HISTORY_DEPTH = 128;
  localparam int POWER_ON_EDGES = 8;

  // tag macro port accesses
  localparam int TAG_MACROS = 8;
  localparam int PORT_LOOKUP = 0;
  localparam int PORT_READ = 1;
  localparam int PORT_ALLOC = 2;
  localparam int PORT_DONE = 3;
  localparam int PORT_FREE = 4;
  localparam int PORT_KINDS = 5;

  class capsule_job;
    bit [255:0] beats[$];
    bit lasts[$];
    bit [7:0] qid;
    bit [15:0] cid;
    longint not_before;
    bit from_new;
    bit accepted;
    cpe_decision decision;
    longint first_cycle = -1;
    // held from beat early_beats on until wait_offset cycles after the edge
    // that accepts the completion response of wait_tag at rsp_out
    bit after_response;
    int wait_tag;
    int wait_offset;
    int early_beats;
    // or, from early_beats on, sent while the response is held at rsp_out,
    // and the response accepted response_gap edges after the last beat
    int response_gap = -1;
    longint response_edge = -1;
    entry_t entry_at_response;
    // the lookup dropped it although its command was done
    bit dropped_done;
    bit dropped_reuse;
    int dropped_tag;
  endclass

  class backend_command;
    bit [10:0] tag;
    bit [7:0] qid;
    bit [15:0] cid;
    longint release_at;
  endclass

  class completion_job;
    bit [10:0] tag;
    bit [127:0] data;
    longint not_before;
    int expect_result;
    bit accepted;
    longint accept_edge;
  endclass

  // a command followed through the lookup's decision, cmd_out, cpl_in,
  // rsp_out and its done write at the tag macro
  class command_record;
    bit [7:0] qid;
    bit [15:0] cid;
    int tag = -1;
    longint sent_edge = -1;
    longint cpl_edge = -1;
    longint response_edge = -1;
    longint done_edge = -1;
    longint port_at_response[TAG_MACROS][PORT_KINDS];
  endclass

  // a null test inside && or || is folded wrongly by Verilator 5.046, so
  // handles are tested through these functions in compound conditions
  function automatic bit job_present(capsule_job job);
    return job != null;
  endfunction

  function automatic bit completion_present(completion_job job);
    return job != null;
  endfunction

  function automatic bit record_present(command_record record);
    return record != null;
  endfunction

  real clk_period_ns;
  string test_name;
  int seed;
  longint unsigned random_state;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic cap_in_valid;
  logic cap_in_ready;
  logic [255:0] cap_in_data;
  logic cap_in_last;
  logic [7:0] cap_in_qid;
  logic rsp_out_valid;
  logic rsp_out_ready;
  logic [255:0] rsp_out_data;
  logic rsp_out_last;
  logic [7:0] rsp_out_qid;
  logic cmd_out_valid;
  logic cmd_out_ready;
  logic [511:0] cmd_out_data;
  logic [10:0] cmd_out_tag;
  logic [7:0] cmd_out_qid;
  logic cpl_in_valid;
  logic cpl_in_ready;
  logic [127:0] cpl_in_data;
  logic [10:0] cpl_in_tag;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  fatsia_cpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cap_in_valid(cap_in_valid),
    .cap_in_ready(cap_in_ready),
    .cap_in_data(cap_in_data),
    .cap_in_last(cap_in_last),
    .cap_in_qid(cap_in_qid),
    .rsp_out_valid(rsp_out_valid),
    .rsp_out_ready(rsp_out_ready),
    .rsp_out_data(rsp_out_data),
    .rsp_out_last(rsp_out_last),
    .rsp_out_qid(rsp_out_qid),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_ready(cmd_out_ready),
    .cmd_out_data(cmd_out_data),
    .cmd_out_tag(cmd_out_tag),
    .cmd_out_qid(cmd_out_qid),
    .cpl_in_valid(cpl_in_valid),
    .cpl_in_ready(cpl_in_ready),
    .cpl_in_data(cpl_in_data),
    .cpl_in_tag(cpl_in_tag),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  cpe_ref_model model;

  longint cycle;

  // host knobs
  bit gen_on;
  int gen_gap_pct;
  int beat_gap_pct;
  int dup_pct;
  int back_to_back_dup_pct;
  int conflict_pct;
  int digest_pct;
  int malformed_pct;
  bit avoid_ambiguity;
  bit allow_full;
  bit junk_idle;
  bit [7:0] active_queues[$];
  int cid_space;
  bit cid_random;
  bit [15:0] next_cid[256];

  // filler capsules: certain new commands on one bank, back to back, whose
  // allocation writes go to one tag macro when filler_macro is not -1
  bit filler_on;
  bit [7:0] filler_qid;
  int filler_bank;
  int filler_macro;
  int filler_next;
  int filler_avoid[$];
  // a filler of the bank when none lands on the macro
  bit filler_fallback;
  longint fillers_made;
  longint fillers_on_macro;

  // host state
  capsule_job directed_jobs[$];
  capsule_job history[$];
  capsule_job host_job;
  int host_beat;
  bit host_presenting;
  int host_gap;
  longint capsules_accepted;
  longint host_idle_in_window;
  longint skipped_busy;
  longint skipped_in_flight;
  longint skipped_full;
  longint skipped_ambiguous;

  // backend knobs
  bit backend_auto;
  bit backend_in_order;
  int backend_delay_min;
  int backend_delay_max;
  int backend_error_pct;
  int backend_dnr_pct;
  int backend_stray_pct;
  int backend_double_pct;
  int backend_gap_pct;

  // backend state
  backend_command backend_pool[$];
  completion_job backend_directed[$];
  completion_job backend_current;
  longint completions_accepted;

  // output ports
  int cmd_ready_pct;
  int rsp_ready_pct;
  // rsp_out_ready only for a response already seen at rsp_out, so that the
  // host can time a capsule against it
  bit rsp_inspect;
  longint cmd_ready_low_until;
  longint rsp_ready_low_until;
  // once rsp_hold_after more responses have been accepted, the next one
  // waits at rsp_out until the edge rsp_hold_until
  int rsp_hold_after = -1;
  longint rsp_hold_until;
  longint cmd_ready_low_last;
  longint rsp_ready_low_last;
  bit cmd_previous_valid;
  bit cmd_previous_transfer;
  bit [511:0] cmd_previous_data;
  bit [10:0] cmd_previous_tag;
  bit [7:0] cmd_previous_qid;
  bit rsp_previous_valid;
  bit rsp_previous_transfer;
  bit [255:0] rsp_previous_data;
  bit [7:0] rsp_previous_qid;
  longint commands_sent;
  longint responses_sent;

  // rate window
  bit window_on;
  longint window_capsules[$];
  longint window_completions[$];

  // lookup decisions and tag macro ports
  capsule_job lookups_due[$];
  command_record commands[int];
  command_record sends_due[$];
  command_record tag_command[NUM_TAGS];
  command_record responses_due[NUM_TAGS][$];
  command_record done_writes_due[int][$];
  int view_macro[TAG_MACROS];
  longint port_count[TAG_MACROS][PORT_KINDS];
  int done_outstanding[TAG_MACROS];
  int done_late[TAG_MACROS];
  // over the run, and since the last clear for a directed phase
  int run_outstanding_max;
  int run_late_max;
  longint run_lag_max;
  int done_outstanding_max;
  int done_late_max;
  longint done_lag_max;
  command_record done_lag_worst;
  int done_lag_worst_macro;
  longint done_lag_worst_port[PORT_KINDS];
  longint done_writes_seen;
  longint done_writes_late;
  longint done_writes_unmatched;
  longint lookup_decisions;
  longint lookup_judged;
  longint lookup_judged_near;
  longint lookup_misses;
  capsule_job response_holder;
  // directed capsules dropped by the lookup, for the model to follow
  capsule_job drops_to_follow[$];
  // capsules accepted before the response they are timed against
  capsule_job response_watch[$];
  longint cpl_stall_cycles;

  // resets
  longint reset_edges;
  longint reset_high_edges;
  string reset_high_text;
  real reset_fall_ns;
  longint since_release;
  bit reset_fault_reported;
  bit powered;
  bit ctrl_busy;
  bit reg_abort;
  longint reg_reset_edges;
  longint reg_reset_high_edges;
  string reg_reset_high_text;
  real reg_reset_fall_ns;
  longint reg_edges_since_core_reset;
  bit reg_ack_previous;

  // random numbers, xorshift
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic bit [255:0] random_beat();
    bit [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = random_word();
    return beat;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
    clk = 0;
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  initial begin
    reg_clk = 0;
    #3.3;
    forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  // capsules
  function automatic bit [767:0] command_bytes(bit [15:0] cid);
    bit [767:0] bytes;
    for (int i = 0; i < 24; i++)
      bytes[32*i +: 32] = random_word();
    bytes[7:0] = 8'h04;
    bytes[15:8] = chance(25) ? (8'(random_word()) | 8'h01) : 8'h01;
    bytes[23:16] = 8'd72;
    bytes[31:24] = 8'd0;
    bytes[63:32] = 32'd76;
    bytes[95:80] = cid;
    bytes[607:576] = crc32c_bytes(bytes, 72);
    return bytes;
  endfunction

  function automatic capsule_job make_job(bit [7:0] qid, bit [767:0] bytes, int beats);
    capsule_job job;
    job = new();
    job.qid = qid;
    job.cid = bytes[95:80];
    for (int i = 0; i < beats; i++) begin
      job.beats.push_back((i < 3) ? bytes[256*i +: 256] : random_beat());
      job.lasts.push_back(i == beats - 1);
    end
    return job;
  endfunction

  function automatic capsule_job command_job(bit [7:0] qid, bit [15:0] cid);
    return make_job(qid, command_bytes(cid), 3);
  endfunction

  function automatic capsule_job copy_job(capsule_job original);
    capsule_job job;
    job = new();
    job.qid = original.qid;
    job.cid = original.cid;
    job.beats = original.beats;
    job.lasts = original.lasts;
    return job;
  endfunction

  // kinds: 0 one beat, 1 two beats, 2 long, 3 type, 4 hdgstf, 5 hlen, 6 pdo, 7 plen, 8 digest
  function automatic capsule_job faulty_job(bit [7:0] qid, int kind);
    bit [767:0] bytes;
    bytes = command_bytes(16'(random_word()));
    case (kind)
      0: return make_job(qid, bytes, 1);
      1: return make_job(qid, bytes, 2);
      2: return make_job(qid, bytes, random_range(4, 7));
      3: bytes[7:0] = chance(50) ? 8'h05 : 8'(random_range(6, 255));
      4: bytes[8] = 1'b0;
      5: bytes[23:16] = chance(50) ? 8'd24 : 8'd136;
      6: bytes[31:24] = 8'(random_range(1, 255));
      7: bytes[63:32] = chance(50) ? 32'd140 : 32'd72;
      default: begin
        int bit_index;
        bit_index = random_range(64, 607);
        bytes[bit_index] = !bytes[bit_index];
        return make_job(qid, bytes, 3);
      end
    endcase
    if (chance(80))
      bytes[607:576] = crc32c_bytes(bytes, 72);
    return make_job(qid, bytes, 3);
  endfunction

  function automatic bit [7:0] random_queue();
    return active_queues[random_range(0, active_queues.size() - 1)];
  endfunction

  function automatic capsule_job new_command_capsule();
    for (int attempt = 0; attempt < 24; attempt++) begin
      bit [7:0] qid;
      bit [15:0] cid;
      int set_index;
      int outcomes;
      bit may_wait;
      bit may_replay;
      bit may_send;
      bit [767:0] bytes;
      capsule_job job;
      qid = random_queue();
      if (cid_random || attempt >= 16)
        cid = 16'(random_word());
      else begin
        cid = next_cid[qid];
        next_cid[qid] = 16'((int'(next_cid[qid]) + 1) % cid_space);
      end
      set_index = int'(set_hash(qid, cid));
      if (model.set_busy(set_index, cycle)) begin
        skipped_busy++;
        continue;
      end
      if (model.find_way(qid, cid) >= 0 && !model.entry_done(qid, cid, cycle)) begin
        skipped_in_flight++;
        continue;
      end
      bytes = command_bytes(cid);
      model.preview(qid, cid, crc32c_bytes(bytes, 72), cycle, outcomes, may_wait, may_replay, may_send);
      if (may_wait && !allow_full) begin
        skipped_full++;
        continue;
      end
      if (avoid_ambiguity && outcomes > 1) begin
        skipped_ambiguous++;
        continue;
      end
      job = make_job(qid, bytes, 3);
      job.from_new = 1;
      return job;
    end
    return null;
  endfunction

  function automatic capsule_job duplicate_capsule();
    capsule_job original;
    bit latest;
    int set_index;
    if (history.size() == 0)
      return null;
    latest = chance(back_to_back_dup_pct);
    original = latest ? history[history.size() - 1] : history[random_range(0, history.size() - 1)];
    set_index = original.decision.set_index;
    if (latest && original.from_new && !original.decision.decided) begin
      if (decision_present(model.set_lock[set_index]) || model.set_stray_until[set_index] > cycle)
        return null;
    end
    else begin
      int outcomes;
      bit may_wait;
      bit may_replay;
      bit may_send;
      if (model.set_busy(set_index, cycle))
        return null;
      model.preview(original.qid, original.cid, original.decision.sig, cycle, outcomes, may_wait, may_replay,
                    may_send);
      if (may_wait && !allow_full)
        return null;
      if (avoid_ambiguity && outcomes > 1)
        return null;
    end
    return copy_job(original);
  endfunction

  function automatic capsule_job conflict_capsule();
    backend_command pending_command;
    int set_index;
    if (backend_pool.size() == 0)
      return null;
    pending_command = backend_pool[random_range(0, backend_pool.size() - 1)];
    set_index = int'(set_hash(pending_command.qid, pending_command.cid));
    if (model.set_busy(set_index, cycle))
      return null;
    return command_job(pending_command.qid, pending_command.cid);
  endfunction

  function automatic capsule_job generate_capsule();
    int roll;
    capsule_job job;
    roll = random_range(0, 99);
    if (roll < malformed_pct)
      return faulty_job(random_queue(), random_range(0, 7));
    roll -= malformed_pct;
    if (roll < digest_pct)
      return faulty_job(random_queue(), 8);
    roll -= digest_pct;
    job = null;
    if (roll < dup_pct)
      job = duplicate_capsule();
    else if (roll < dup_pct + conflict_pct)
      job = conflict_capsule();
    if (job == null)
      job = new_command_capsule();
    return job;
  endfunction

  // completions
  function automatic bit [127:0] completion_data(bit failed, bit do_not_retry);
    bit [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32*i +: 32] = random_word();
    if (failed) begin
      data[123:121] = 3'(random_range(0, 2));
      data[120:113] = 8'(random_range(1, 255));
      if (chance(20)) begin
        data[120:113] = 8'd0;
        data[123:121] = 3'(random_range(1, 7));
      end
    end
    else
      data[123:113] = 11'd0;
    data[127] = do_not_retry;
    return data;
  endfunction

  function automatic bit [127:0] random_completion_data();
    bit failed;
    failed = chance(backend_error_pct);
    return completion_data(failed, failed ? chance(backend_dnr_pct) : chance(10));
  endfunction

  function automatic completion_job pick_completion();
    int index;
    completion_job job;
    index = -1;
    if (backend_pool.size() == 0)
      return null;
    if (backend_in_order) begin
      if (backend_pool[0].release_at <= cycle)
        index = 0;
    end
    else
      for (int probe = 0; probe < 6 && index < 0; probe++) begin
        int candidate;
        candidate = random_range(0, backend_pool.size() - 1);
        if (backend_pool[candidate].release_at <= cycle)
          index = candidate;
      end
    if (index < 0)
      return null;
    job = new();
    job.tag = backend_pool[index].tag;
    job.data = random_completion_data();
    job.expect_result = CPL_GOOD;
    backend_pool.delete(index);
    return job;
  endfunction

  // a completion for a tag whose entry is free
  function automatic completion_job stray_completion();
    for (int attempt = 0; attempt < 4; attempt++) begin
      int set_index;
      int way;
      int tag;
      set_index = random_range(0, NUM_SETS - 1);
      way = random_range(0, NUM_WAYS - 1);
      tag = int'(make_tag(way, set_index));
      if (!model.set_busy(set_index, cycle) && !model.entries[tag].valid && !model.entries[tag].completed) begin
        completion_job job;
        job = new();
        job.tag = 11'(tag);
        job.data = random_completion_data();
        job.expect_result = CPL_STRAY;
        model.hold_set(set_index, NEVER);
        return job;
      end
    end
    return null;
  endfunction

  // a capsule held for a response is started once its early beats may go
  function automatic bit job_startable(capsule_job job);
    if (!job.after_response || job.early_beats > 0)
      return 1;
    return job.response_edge >= 0 && cycle >= job.response_edge + longint'(job.wait_offset);
  endfunction

  function automatic bit beat_released(capsule_job job);
    if (!job.after_response || host_beat < job.early_beats)
      return 1;
    return job.response_edge >= 0 && cycle >= job.response_edge + longint'(job.wait_offset);
  endfunction

  function automatic bit beat_with_response(capsule_job job);
    return job.response_gap >= 0 && job.response_edge < 0 && host_beat >= job.early_beats && rsp_previous_valid &&
           !rsp_previous_transfer && model.rsp_shown_tag == job.wait_tag;
  endfunction

  // the response of the completion now at rsp_out is accepted at this edge
  function void note_response_accepted(capsule_job job);
    if (job_present(job) && job.after_response && job.response_edge < 0 && job.wait_tag == model.rsp_shown_tag) begin
      job.response_edge = cycle;
      job.entry_at_response = model.entries[job.wait_tag];
    end
  endfunction

  // a filler whose allocation lands on the given tag macro, or anywhere in
  // the bank for -1; a fallback filler may leave its way open
  function automatic capsule_job filler_search(int macro, bit fallback);
    for (int attempt = 0; attempt < 64; attempt++) begin
      bit [15:0] cid;
      int set_index;
      bit taken;
      int outcomes;
      bit may_wait;
      bit may_replay;
      bit may_send;
      bit [767:0] bytes;
      cid = 16'(filler_next);
      filler_next = (filler_next + 1) % 65536;
      set_index = int'(set_hash(filler_qid, cid));
      if (set_index % 2 != filler_bank)
        continue;
      taken = 0;
      foreach (filler_avoid[i])
        if (filler_avoid[i] == set_index)
          taken = 1;
      if (taken || model.set_busy(set_index, cycle) || model.find_way(filler_qid, cid) >= 0)
        continue;
      if (macro >= 0) begin
        int way;
        way = certain_way(filler_qid, cid);
        if (way < 0 || 2 * (way ^ ((set_index >> 1) % 4)) + set_index % 2 != macro)
          continue;
      end
      bytes = command_bytes(cid);
      model.preview(filler_qid, cid, crc32c_bytes(bytes, 72), cycle, outcomes, may_wait, may_replay, may_send);
      if ((outcomes == 1 || fallback) && may_send && !may_wait && !may_replay) begin
        filler_avoid.push_back(set_index);
        fillers_made++;
        return make_job(filler_qid, bytes, 3);
      end
    end
    return null;
  endfunction

  function automatic capsule_job filler_capsule();
    capsule_job job;
    job = filler_search(filler_macro, 0);
    if (job_present(job) && filler_macro >= 0)
      fillers_on_macro++;
    if (!job_present(job) && filler_fallback && filler_macro >= 0)
      job = filler_search(-1, 1);
    return job;
  endfunction

  // per-edge work of the core clock
  function void host_edge(bit transfer);
    if (transfer) begin
      host_beat++;
      host_presenting = 0;
      if (host_beat == host_job.beats.size()) begin
        bit [767:0] bytes;
        cpe_decision decision;
        bytes = '0;
        for (int i = 0; i < 3 && i < host_job.beats.size(); i++)
          bytes[256*i +: 256] = host_job.beats[i];
        void'(model.capsule(bytes, host_job.beats.size(), host_job.qid, cycle, decision));
        host_job.decision = decision;
        host_job.accepted = 1;
        if (decision != null && lookup_views.size() > 0)
          lookups_due.push_back(host_job);
        if (host_job.after_response && host_job.response_edge < 0)
          response_watch.push_back(host_job);
        capsules_accepted++;
        if (window_on)
          window_capsules.push_back(cycle);
        if (decision != null) begin
          history.push_back(host_job);
          if (history.size() > HISTORY_DEPTH)
            void'(history.pop_front());
        end
        host_job = null;
        if (gen_gap_pct > 0 && chance(gen_gap_pct))
          host_gap = random_range(1, 6);
      end
    end

    if (host_job == null) begin
      if (host_gap > 0)
        host_gap--;
      else if (directed_jobs.size() > 0) begin
        if (directed_jobs[0].not_before <= cycle && job_startable(directed_jobs[0])) begin
          host_job = directed_jobs.pop_front();
          host_beat = 0;
        end
        else if (filler_on) begin
          host_job = filler_capsule();
          host_beat = 0;
        end
      end
      else if (filler_on) begin
        host_job = filler_capsule();
        host_beat = 0;
      end
      else if (gen_on) begin
        capsule_job generated;
        generated = generate_capsule();
        host_job = generated;
        host_beat = 0;
        if (!job_present(generated) && window_on)
          host_idle_in_window++;
      end
    end

    // the response stays at rsp_out until response_gap edges after this beat
    if (job_present(host_job) && !host_presenting && beat_with_response(host_job)) begin
      host_presenting = 1;
      response_holder = host_job;
    end

    if (job_present(host_job) && !host_presenting && beat_released(host_job))
      if (host_beat == 0 || beat_gap_pct == 0 || !chance(beat_gap_pct)) begin
        host_presenting = 1;
        if (host_beat == 0)
          host_job.first_cycle = cycle;
      end

    if (host_presenting) begin
      cap_in_valid <= 1'b1;
      cap_in_data <= host_job.beats[host_beat];
      cap_in_last <= host_job.lasts[host_beat];
      cap_in_qid <= host_job.qid;
    end
    else begin
      cap_in_valid <= 1'b0;
      if (junk_idle) begin
        cap_in_data <= random_beat();
        cap_in_last <= 1'(random_word());
      end
    end
  endfunction

  function void backend_edge(bit transfer);
    if (transfer) begin
      int result;
      int set_index;
      result = model.cpl_accepted(cpl_in_tag, cpl_in_data, cycle);
      completions_accepted++;
      set_index = int'(cpl_in_tag[8:0]);
      if (window_on)
        window_completions.push_back(cycle);
      backend_current.accepted = 1;
      backend_current.accept_edge = cycle;
      if (result == CPL_GOOD)
        note_completion(cpl_in_tag);
      if (backend_current.expect_result >= 0 && result != backend_current.expect_result)
        model.error($sformatf("completion of tag 0x%03h taken as %0d by the model, the test expected %0d",
                              cpl_in_tag, result, backend_current.expect_result));
      if (result == CPL_STRAY)
        model.set_stray_until[set_index] = cycle + 40;
      if (result == CPL_GOOD && backend_double_pct > 0 && chance(backend_double_pct) &&
          !model.set_busy(set_index, cycle)) begin
        completion_job again;
        again = new();
        again.tag = cpl_in_tag;
        again.data = random_completion_data();
        again.expect_result = CPL_STRAY;
        again.not_before = cycle + longint'(random_range(0, 30));
        model.hold_set(set_index, NEVER);
        backend_directed.push_back(again);
      end
      backend_current = null;
    end

    if (backend_current == null) begin
      if (backend_directed.size() > 0) begin
        if (backend_directed[0].not_before <= cycle)
          backend_current = backend_directed.pop_front();
      end
      else if (backend_auto && (backend_gap_pct == 0 || !chance(backend_gap_pct))) begin
        if (backend_stray_pct > 0 && chance(backend_stray_pct))
          backend_current = stray_completion();
        if (backend_current == null)
          backend_current = pick_completion();
      end
    end

    if (backend_current != null) begin
      cpl_in_valid <= 1'b1;
      cpl_in_tag <= backend_current.tag;
      cpl_in_data <= backend_current.data;
    end
    else begin
      cpl_in_valid <= 1'b0;
      if (junk_idle) begin
        cpl_in_tag <= 11'(random_word());
        cpl_in_data <= {random_word(), random_word(), random_word(), random_word()};
      end
    end
  endfunction

  function void command_edge(bit valid, bit ready);
    if (valid) begin
      if (cmd_previous_valid && !cmd_previous_transfer) begin
        if (cmd_out_data != cmd_previous_data || cmd_out_tag != cmd_previous_tag || cmd_out_qid != cmd_previous_qid)
          model.error($sformatf("cmd_out payload changed while valid and not accepted (tag 0x%03h to 0x%03h)",
                                cmd_previous_tag, cmd_out_tag));
      end
      else
        void'(model.cmd_observed(cmd_out_tag, cmd_out_qid, cmd_out_data, cycle - 1, cycle, cmd_ready_low_last));
    end
    else if (cmd_previous_valid && !cmd_previous_transfer)
      model.error($sformatf("cmd_out_valid fell without a transfer (tag 0x%03h)", cmd_previous_tag));

    if (valid && ready) begin
      backend_command received;
      received = new();
      received.tag = cmd_out_tag;
      received.qid = cmd_out_qid;
      received.cid = cmd_out_data[31:16];
      received.release_at = cycle + longint'(random_range(backend_delay_min, backend_delay_max));
      backend_pool.push_back(received);
      commands_sent++;
      note_command_sent(cmd_out_tag, cmd_out_qid, cmd_out_data[31:16]);
    end

    cmd_previous_valid = valid;
    cmd_previous_transfer = valid && ready;
    cmd_previous_data = cmd_out_data;
    cmd_previous_tag = cmd_out_tag;
    cmd_previous_qid = cmd_out_qid;
    if (!ready)
      cmd_ready_low_last = cycle - 1;
  endfunction

  function void response_edge(bit valid, bit ready);
    if (valid) begin
      if (rsp_previous_valid && !rsp_previous_transfer) begin
        if (rsp_out_data != rsp_previous_data || rsp_out_qid != rsp_previous_qid || rsp_out_last !== 1'b1)
          model.error($sformatf("rsp_out payload changed while valid and not accepted (qid %0d to %0d)",
                                rsp_previous_qid, rsp_out_qid));
      end
      else
        model.rsp_observed(rsp_out_qid, rsp_out_data, rsp_out_last, cycle - 1, cycle, rsp_ready_low_last);
    end
    else if (rsp_previous_valid && !rsp_previous_transfer)
      model.error($sformatf("rsp_out_valid fell without a transfer (qid %0d)", rsp_previous_qid));

    if (valid && ready) begin
      responses_sent++;
      if (rsp_hold_after > 0)
        rsp_hold_after--;
      note_response_accepted(host_job);
      foreach (directed_jobs[i])
        note_response_accepted(directed_jobs[i]);
      foreach (response_watch[i])
        note_response_accepted(response_watch[i]);
      for (int i = response_watch.size() - 1; i >= 0; i--)
        if (response_watch[i].response_edge >= 0)
          response_watch.delete(i);
      note_completion_response();
      model.rsp_accepted(cycle);
    end

    rsp_previous_valid = valid;
    rsp_previous_transfer = valid && ready;
    rsp_previous_data = rsp_out_data;
    rsp_previous_qid = rsp_out_qid;
    if (!ready)
      rsp_ready_low_last = cycle - 1;
  endfunction

  // the lookup's decisions, tied in order to the valid capsules, and the tag
  // macro ports, seen through the probes bound into the design
  function automatic int tag_macro_of(int tag);
    return 2 * ((tag >> 9) ^ ((tag >> 1) % 4)) + tag % 2;
  endfunction

  function automatic int key_of(bit [7:0] qid, bit [15:0] cid);
    return int'({qid, cid});
  endfunction

  function void clear_records();
    lookups_due.delete();
    drops_to_follow.delete();
    commands.delete();
    sends_due.delete();
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_command[t] = null;
      responses_due[t].delete();
    end
    done_writes_due.delete();
    for (int m = 0; m < TAG_MACROS; m++) begin
      done_outstanding[m] = 0;
      done_late[m] = 0;
    end
  endfunction

  function void clear_queueing_figures();
    done_outstanding_max = 0;
    done_late_max = 0;
    done_lag_max = 0;
    done_lag_worst = null;
    done_lag_worst_macro = -1;
  endfunction

  // every miss is printed, beyond the model's limit of printed errors
  function void lookup_error(string text);
    model.errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // a lookup decided at or after the edge that accepted its command's
  // response must find the command done: it replays or sends, never drops
  function void lookup_edge();
    lookup_view view;
    int kind;
    int key;
    longint decided;
    capsule_job job;
    if (lookup_views.size() == 0)
      return;
    view = lookup_views[0];
    if (view.dec_valid !== 1'b1)
      return;
    if (view.dec_send === 1'b1)
      kind = OUT_NEW;
    else if (view.replay_valid === 1'b1)
      kind = OUT_REPLAY;
    else if (view.cnt_dup_drop === 1'b1)
      kind = OUT_DROP;
    else if (view.cnt_cid_conflict === 1'b1)
      kind = OUT_CONFLICT;
    else
      return;

    // registered at the previous edge
    decided = cycle - 1;
    lookup_decisions++;
    if (lookups_due.size() == 0) begin
      lookup_error($sformatf("lookup decision %s for qid %0d at edge %0d with no valid capsule waiting for it",
                             outcome_name(kind), view.dec_qid, decided));
      return;
    end
    job = lookups_due.pop_front();
    if (view.dec_qid !== job.qid || (kind == OUT_REPLAY && (view.replay_qid !== job.qid || view.replay_cid !== job.cid)))
      lookup_error($sformatf("lookup decision %s at edge %0d for qid %0d%s out of step with the capsules: the next valid capsule is qid %0d cid 0x%04h, last beat at edge %0d",
                             outcome_name(kind), decided, view.dec_qid,
                             (kind == OUT_REPLAY) ? $sformatf(" cid 0x%04h", view.replay_cid) : "", job.qid, job.cid,
                             job.decision.last_cycle));
    key = key_of(job.qid, job.cid);

    if (commands.exists(key)) begin
      command_record record;
      record = commands[key];
      if (record.response_edge >= 0 && decided >= record.response_edge) begin
        lookup_judged++;
        if (decided - record.response_edge <= 3)
          lookup_judged_near++;
        if (kind == OUT_DROP || kind == OUT_CONFLICT) begin
          string taken;
          string done_write;
          taken = (kind == OUT_DROP) ? "a duplicate in flight (CNT_DUP_DROP)" : "a CID conflict (CNT_CID_CONFLICT)";
          done_write = "not yet at the tag macro";
          if (record.done_edge >= 0)
            done_write = $sformatf("at the tag macro at edge %0d", record.done_edge);
          lookup_misses++;
          if (job.after_response) begin
            job.dropped_done = 1;
            job.dropped_reuse = kind == OUT_CONFLICT;
            job.dropped_tag = record.tag;
            drops_to_follow.push_back(job);
          end
          lookup_error($sformatf("lookup found a done command in flight: capsule qid %0d cid 0x%04h, last beat at edge %0d, decided at edge %0d as %s; its command, tag 0x%03h on tag macro %0d, left cmd_out at edge %0d, completion accepted at edge %0d, response accepted at rsp_out at edge %0d, %0d edges before the decision; done write %s",
                                 job.qid, job.cid, job.decision.last_cycle, decided, taken, record.tag,
                                 tag_macro_of(record.tag), record.sent_edge, record.cpl_edge, record.response_edge,
                                 decided - record.response_edge, done_write));
        end
      end
    end

    if (kind == OUT_NEW) begin
      command_record record;
      if (commands.exists(key))
        cancel_done_write(commands[key]);
      record = new();
      record.qid = job.qid;
      record.cid = job.cid;
      commands[key] = record;
      sends_due.push_back(record);
    end
  endfunction

  // an allocation over the entry of an earlier command whose done write is
  // still queued cancels that write, so it is no longer awaited
  longint done_writes_cancelled;

  function void cancel_done_write(command_record record);
    int key;
    int macro;
    if (record.cpl_edge < 0 || record.done_edge >= 0 || record.tag < 0)
      return;
    key = key_of(record.qid, record.cid);
    for (int i = 0; i < done_writes_due[key].size(); i++)
      if (done_writes_due[key][i] == record) begin
        done_writes_due[key].delete(i);
        break;
      end
    macro = tag_macro_of(record.tag);
    done_outstanding[macro]--;
    if (record.response_edge >= 0)
      done_late[macro]--;
    done_writes_cancelled++;
  endfunction

  // once the model has decided such a capsule, it follows the block, so that
  // the replays and commands behind it are still checked
  function void follow_lookup_drops();
    for (int i = drops_to_follow.size() - 1; i >= 0; i--) begin
      capsule_job job;
      job = drops_to_follow[i];
      if (job.decision.decided) begin
        if (!job.decision.observed && (job.decision.all_kind(OUT_NEW) || job.decision.all_kind(OUT_REPLAY)))
          follow_dropped(job, job.dropped_reuse, 11'(job.dropped_tag));
        drops_to_follow.delete(i);
      end
    end
  endfunction

  function void note_command_sent(bit [10:0] tag, bit [7:0] qid, bit [15:0] cid);
    command_record record;
    record = null;
    if (lookup_views.size() > 0) begin
      if (sends_due.size() == 0)
        lookup_error($sformatf("cmd_out tag 0x%03h qid %0d cid 0x%04h left with no command decided new by the lookup",
                               tag, qid, cid));
      else begin
        record = sends_due.pop_front();
        if (record.qid != qid || record.cid != cid) begin
          lookup_error($sformatf("cmd_out tag 0x%03h qid %0d cid 0x%04h left, the lookup decided qid %0d cid 0x%04h new before it",
                                 tag, qid, cid, record.qid, record.cid));
          record = null;
        end
      end
    end
    if (!record_present(record)) begin
      record = new();
      record.qid = qid;
      record.cid = cid;
      commands[key_of(qid, cid)] = record;
    end
    record.tag = int'(tag);
    record.sent_edge = cycle;
    tag_command[int'(tag)] = record;
  endfunction

  function void note_completion(bit [10:0] tag);
    command_record record;
    int macro;
    record = tag_command[int'(tag)];
    if (!record_present(record) || record.cpl_edge >= 0)
      return;
    record.cpl_edge = cycle;
    responses_due[int'(tag)].push_back(record);
    done_writes_due[key_of(record.qid, record.cid)].push_back(record);
    macro = tag_macro_of(int'(tag));
    done_outstanding[macro]++;
    if (done_outstanding[macro] > done_outstanding_max)
      done_outstanding_max = done_outstanding[macro];
    if (done_outstanding[macro] > run_outstanding_max)
      run_outstanding_max = done_outstanding[macro];
  endfunction

  // before the model forgets which completion the response was
  function void note_completion_response();
    command_record record;
    int tag;
    tag = model.rsp_shown_tag;
    if (tag < 0 || responses_due[tag].size() == 0)
      return;
    record = responses_due[tag].pop_front();
    record.response_edge = cycle;
    record.port_at_response = port_count;
    if (record.done_edge < 0) begin
      int macro;
      macro = tag_macro_of(tag);
      done_late[macro]++;
      if (done_late[macro] > done_late_max)
        done_late_max = done_late[macro];
      if (done_late[macro] > run_late_max)
        run_late_max = done_late[macro];
    end
  endfunction

  function void note_done_write(int view_index, bit [63:0] data, bit [7:0] address);
    command_record record;
    int key;
    int macro;
    key = int'(data[60:37]);
    if (!done_writes_due.exists(key) || done_writes_due[key].size() == 0) begin
      done_writes_unmatched++;
      return;
    end
    record = done_writes_due[key].pop_front();
    record.done_edge = cycle;
    done_writes_seen++;
    macro = tag_macro_of(record.tag);
    if (view_macro[view_index] < 0)
      view_macro[view_index] = macro;
    else if (view_macro[view_index] != macro)
      model.error($sformatf("done write of tag 0x%03h (qid %0d cid 0x%04h) at the port of tag macro %0d, expected tag macro %0d",
                            record.tag, record.qid, record.cid, view_macro[view_index], macro));
    if (address != 8'(record.tag >> 1))
      model.error($sformatf("done write of tag 0x%03h (qid %0d cid 0x%04h) at address %0d, expected %0d", record.tag,
                            record.qid, record.cid, address, record.tag >> 1));
    done_outstanding[macro]--;
    if (record.response_edge >= 0) begin
      done_late[macro]--;
      done_writes_late++;
      if (cycle - record.response_edge > run_lag_max)
        run_lag_max = cycle - record.response_edge;
      if (cycle - record.response_edge > done_lag_max) begin
        done_lag_max = cycle - record.response_edge;
        done_lag_worst = record;
        done_lag_worst_macro = macro;
        for (int k = 0; k < PORT_KINDS; k++)
          done_lag_worst_port[k] = port_count[view_index][k] - record.port_at_response[view_index][k];
        done_lag_worst_port[PORT_DONE]--;
      end
    end
  endfunction

  // accesses at the tag macro ports; a lookup reads the four macros of its
  // bank at one address in one cycle
  function void macro_edge();
    bit reading[TAG_MACROS];
    if (macro_views.size() != TAG_MACROS)
      return;
    for (int i = 0; i < TAG_MACROS; i++)
      reading[i] = macro_views[i].enable === 1'b1 && macro_views[i].write !== 1'b1;
    for (int i = 0; i < TAG_MACROS; i++) begin
      macro_view view;
      view = macro_views[i];
      if (view.enable !== 1'b1)
        continue;
      if (view.write === 1'b1) begin
        if (view.write_data[63] && view.write_data[62]) begin
          port_count[i][PORT_DONE]++;
          note_done_write(i, view.write_data, view.address);
        end
        else if (view.write_data[63])
          port_count[i][PORT_ALLOC]++;
        else
          port_count[i][PORT_FREE]++;
      end
      else begin
        int same;
        same = 0;
        if (view_macro[i] >= 0)
          for (int j = 0; j < TAG_MACROS; j++)
            if (j != i && view_macro[j] >= 0 && view_macro[j] % 2 == view_macro[i] % 2 && reading[j] &&
                macro_views[j].address == view.address)
              same++;
        port_count[i][(same == 3) ? PORT_LOOKUP : PORT_READ]++;
      end
    end
  endfunction

  // make sim asks for the probes with +probes; sign-off's runs have none
  function void probe_summary();
    bit required;
    required = $test$plusargs("probes");
    if (lookup_views.size() == 0) begin
      if (required)
        model.error("the lookup decision check can't run: no probe bound into cpe_lookup");
      else
        $display("lookup decision check: not run, no probe bound into the lookup; the check at the ports stands");
    end
    else
      $display("lookup decision check: %0d decisions, %0d taken at or after the edge that accepted their command's response (%0d within 3 edges of it), %0d found the command in flight",
               lookup_decisions, lookup_judged, lookup_judged_near, lookup_misses);
    if (macro_views.size() != TAG_MACROS && (required || macro_views.size() > 0))
      model.error($sformatf("tag macro probes: %0d bound, %0d expected", macro_views.size(), TAG_MACROS));
    else if (macro_views.size() == 0)
      $display("tag macro ports: not measured, no probes bound");
    else
      $display("tag macro ports: %0d done writes, %0d after their response was accepted (longest %0d cycles after); on one macro at most %0d outstanding, %0d waiting after their response; %0d done writes of no completion followed; %0d cancelled by an allocation",
               done_writes_seen, done_writes_late, run_lag_max, run_outstanding_max, run_late_max,
               done_writes_unmatched, done_writes_cancelled);
  endfunction

  always @(posedge clk) begin
    bit cap_transfer;
    bit cpl_transfer;
    bit cmd_valid;
    bit rsp_valid;
    cycle++;
    cap_transfer = (cap_in_valid === 1'b1) && (cap_in_ready === 1'b1);
    cpl_transfer = (cpl_in_valid === 1'b1) && (cpl_in_ready === 1'b1);
    cmd_valid = cmd_out_valid === 1'b1;
    rsp_valid = rsp_out_valid === 1'b1;

    model.current_cycle = cycle;
    if (rst_n !== 1'b1) begin
      // the core takes rst_n through two flops and is in reset from the
      // third edge with the pin low, so the outputs are judged from the
      // fourth; at power-on nothing is judged before the reset has acted
      reset_edges++;
      since_release = 0;
      if (reset_edges >= (powered ? longint'(4) : longint'(POWER_ON_EDGES)) &&
          (cap_in_ready !== 1'b0 || cpl_in_ready !== 1'b0 || cmd_out_valid !== 1'b0 || rsp_out_valid !== 1'b0)) begin
        reset_high_text = {reset_high_text, $sformatf(" edge %0d: cap_in_ready %b cpl_in_ready %b cmd_out_valid %b rsp_out_valid %b;",
                                                      reset_edges, cap_in_ready, cpl_in_ready, cmd_out_valid, rsp_out_valid)};
        reset_high_edges++;
      end
      cmd_previous_valid = 0;
      rsp_previous_valid = 0;
      cap_in_valid <= 1'b0;
      cpl_in_valid <= 1'b0;
      cmd_out_ready <= 1'b1;
      rsp_out_ready <= 1'b1;
    end
    else begin
      if (reset_edges > 0 && reset_high_edges > 0)
        model.error($sformatf("rst_n fell at %0.3f ns, low for %0d clk edges: outputs high after the first edge at%s all must be low",
                              reset_fall_ns, reset_edges, reset_high_text));
      reset_edges = 0;
      reset_high_edges = 0;
      reset_high_text = "";
      since_release++;
      if (since_release <= longint'(CLEAR_CYCLES) && !reset_fault_reported && (cap_in_ready !== 1'b0 || cpl_in_ready !== 1'b0)) begin
        model.error($sformatf("cycle %0d after rst_n rose, during the clear: cap_in_ready %b cpl_in_ready %b, both must be low",
                              since_release, cap_in_ready, cpl_in_ready));
        reset_fault_reported = 1;
      end
      if (since_release > 2 && $isunknown({cap_in_ready, cpl_in_ready, cmd_out_valid, rsp_out_valid}))
        model.error($sformatf("unknown control output: cap_in_ready %b cpl_in_ready %b cmd_out_valid %b rsp_out_valid %b",
                              cap_in_ready, cpl_in_ready, cmd_out_valid, rsp_out_valid));
      if (!model.enable && !ctrl_busy && since_release > longint'(CLEAR_CYCLES) && cap_in_ready === 1'b1)
        model.error("cap_in_ready high while CTRL.ENABLE is low");

      model.tick(cycle);
      lookup_edge();
      follow_lookup_drops();
      macro_edge();
      backend_edge(cpl_transfer);
      command_edge(cmd_valid, cmd_out_ready === 1'b1);
      response_edge(rsp_valid, rsp_out_ready === 1'b1);
      host_edge(cap_transfer);
      if (cpl_in_valid === 1'b1 && cpl_in_ready !== 1'b1)
        cpl_stall_cycles++;

      cmd_out_ready <= (cycle < cmd_ready_low_until) ? 1'b0 : (cmd_ready_pct >= 100 || chance(cmd_ready_pct));
      if (job_present(response_holder)) begin
        bit accept_now;
        accept_now = response_holder.response_gap == 0;
        if (response_holder.accepted && decision_present(response_holder.decision))
          if (cycle + 1 >= response_holder.decision.last_cycle + longint'(response_holder.response_gap))
            accept_now = 1;
        rsp_out_ready <= accept_now;
        if (accept_now)
          response_holder = null;
      end
      else if (cycle < rsp_ready_low_until)
        rsp_out_ready <= 1'b0;
      else if (rsp_hold_after == 0 && cycle + 1 < rsp_hold_until)
        rsp_out_ready <= 1'b0;
      else if (rsp_inspect)
        rsp_out_ready <= rsp_previous_valid && !rsp_previous_transfer;
      else
        rsp_out_ready <= rsp_ready_pct >= 100 || chance(rsp_ready_pct);
    end
  end

  // register port checks
  always @(posedge reg_clk) begin
    if (rst_n !== 1'b1)
      reg_edges_since_core_reset++;
    else
      reg_edges_since_core_reset = 0;
    // reg_rst_n is taken by two flops as well, so reg_ack is judged from the fourth edge
    if (reg_rst_n !== 1'b1) begin
      reg_reset_edges++;
      if (reg_reset_edges >= (powered ? longint'(4) : longint'(POWER_ON_EDGES)) && reg_ack !== 1'b0) begin
        reg_reset_high_text = {reg_reset_high_text, $sformatf(" %0d", reg_reset_edges)};
        reg_reset_high_edges++;
      end
    end
    else begin
      if (reg_reset_high_edges > 0)
        model.error($sformatf("reg_rst_n fell at %0.3f ns, low for %0d reg_clk edges: reg_ack high at edge%s after the fall, must be low",
                              reg_reset_fall_ns, reg_reset_edges, reg_reset_high_text));
      reg_reset_high_edges = 0;
      reg_reset_high_text = "";
      reg_reset_edges = 0;
      if ($isunknown(reg_ack))
        model.error("reg_ack unknown");
      // a request waits unacknowledged while the core is in reset or clearing
      if (reg_ack === 1'b1 && !reg_ack_previous && (reg_edges_since_core_reset > 3 || (rst_n === 1'b1 && since_release < longint'(CLEAR_CYCLES))))
        model.error($sformatf("register access acknowledged while the core is in reset or clearing (%0d cycles after rst_n rose)",
                              since_release));
    end
    reg_ack_previous = reg_ack === 1'b1;
  end

  // register access, four-phase
  // a write reaches the model when it is acknowledged, since the block acts on it before
  // raise_ns delays the request after the register clock edge, within the port's input delay
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output longint t_request, output longint t_ack,
                            output bit done, input real raise_ns = 0.0);
    int waited;
    done = 0;
    read_data = 0;
    @(posedge reg_clk);
    if (raise_ns > 0.0)
      #(raise_ns);
    if (reg_abort)
      return;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write_data;
    reg_req <= 1'b1;
    t_request = cycle;
    if (write)
      model.reg_write_begin(address, write_data, t_request);
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort)
        return;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        t_ack = cycle;
        done = 1;
        if (write)
          model.reg_write(address, write_data, t_request, t_ack, 1);
        break;
      end
      waited++;
      if (waited > 3000) begin
        model.error($sformatf("register access to 0x%04h not acknowledged", address));
        reg_req <= 1'b0;
        return;
      end
    end
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort || reg_ack !== 1'b1)
        break;
      waited++;
      if (waited > 3000) begin
        model.error($sformatf("reg_ack of the access to 0x%04h did not fall", address));
        break;
      end
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    longint t_request;
    longint t_ack;
    bit done;
    if ((address & 16'hFFFC) == ADDR_CTRL)
      ctrl_busy = 1;
    reg_access(1, address, data, unused, t_request, t_ack, done);
    ctrl_busy = 0;
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data, output longint t_request, output longint t_ack);
    bit done;
    reg_access(0, address, 0, data, t_request, t_ack, done);
  endtask

  task automatic reg_check(bit [15:0] address);
    bit [31:0] data;
    longint t_request;
    longint t_ack;
    bit done;
    reg_access(0, address, 0, data, t_request, t_ack, done);
    if (done)
      model.reg_read_check(address, data, t_request, t_ack);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected);
    bit [31:0] data;
    longint t_request;
    longint t_ack;
    bit done;
    reg_access(0, address, 0, data, t_request, t_ack, done);
    if (done && data != expected)
      model.error($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // test steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(capsule_job job);
    directed_jobs.push_back(job);
  endtask

  task automatic wait_accepted(capsule_job job);
    int waited;
    waited = 0;
    while (!job.accepted) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        model.error($sformatf("capsule qid %0d cid 0x%04h never accepted at cap_in", job.qid, job.cid));
        return;
      end
    end
  endtask

  task automatic wait_decided(capsule_job job);
    int waited;
    wait_accepted(job);
    waited = 0;
    while (decision_present(job.decision) && !job.decision.decided) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        model.error($sformatf("capsule qid %0d cid 0x%04h never decided", job.qid, job.cid));
        return;
      end
    end
  endtask

  task automatic send_and_wait(capsule_job job);
    send(job);
    wait_decided(job);
  endtask

  // a directed step must have exactly one outcome
  task automatic expect_outcome(capsule_job job, int kind, int way);
    wait_decided(job);
    if (job.decision == null) begin
      model.error($sformatf("capsule qid %0d cid 0x%04h was not a valid command", job.qid, job.cid));
      return;
    end
    if (!job.decision.all_kind(kind) || (way >= 0 && job.decision.world_way[0] != way))
      model.error($sformatf("expected %s%s for %s", outcome_name(kind),
                            (way >= 0) ? $sformatf(" in way %0d", way) : "", job.decision.describe()));
  endtask

  task automatic send_expect(capsule_job job, int kind, int way);
    send_and_wait(job);
    expect_outcome(job, kind, way);
  endtask

  // four new commands of one set, in ways 0 to 3
  task automatic fill_set(bit [7:0] qid, bit [15:0] cids[$], ref capsule_job ways[$]);
    for (int w = 0; w < 4; w++) begin
      capsule_job job;
      job = command_job(qid, cids[w]);
      send_expect(job, OUT_NEW, w);
      ways.push_back(job);
    end
  endtask

  task automatic expect_sent_way(capsule_job job, int way);
    int waited;
    wait_decided(job);
    waited = 0;
    while (decision_present(job.decision) && !job.decision.observed && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!decision_present(job.decision) || !job.decision.observed)
      model.error($sformatf("command qid %0d cid 0x%04h never left cmd_out", job.qid, job.cid));
    else if (job.decision.observed_way != way)
      model.error($sformatf("command qid %0d cid 0x%04h took way %0d, expected way %0d", job.qid, job.cid,
                            job.decision.observed_way, way));
  endtask

  function automatic int backend_find(bit [7:0] qid, bit [15:0] cid);
    foreach (backend_pool[i])
      if (backend_pool[i].qid == qid && backend_pool[i].cid == cid)
        return i;
    return -1;
  endfunction

  task automatic wait_backend(bit [7:0] qid, bit [15:0] cid, output bit [10:0] tag);
    int waited;
    waited = 0;
    tag = 0;
    while (backend_find(qid, cid) < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        model.error($sformatf("command qid %0d cid 0x%04h never reached the backend", qid, cid));
        return;
      end
    end
    tag = backend_pool[backend_find(qid, cid)].tag;
  endtask

  // complete a held command with the given completion entry
  task automatic complete_command(bit [7:0] qid, bit [15:0] cid, bit [127:0] data, longint not_before,
                                  output completion_job job);
    bit [10:0] tag;
    wait_backend(qid, cid, tag);
    job = new();
    job.tag = tag;
    job.data = data;
    job.not_before = not_before;
    job.expect_result = CPL_GOOD;
    if (backend_find(qid, cid) >= 0)
      backend_pool.delete(backend_find(qid, cid));
    backend_directed.push_back(job);
  endtask

  task automatic complete_and_wait(bit [7:0] qid, bit [15:0] cid, bit [127:0] data);
    completion_job job;
    complete_command(qid, cid, data, 0, job);
    wait_done(qid, cid);
  endtask

  task automatic send_completion(bit [10:0] tag, bit [127:0] data, int expect_result, longint not_before,
                                 output completion_job job);
    job = new();
    job.tag = tag;
    job.data = data;
    job.expect_result = expect_result;
    job.not_before = not_before;
    backend_directed.push_back(job);
  endtask

  task automatic wait_completion_accepted(completion_job job);
    int waited;
    waited = 0;
    while (!job.accepted) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        model.error($sformatf("completion of tag 0x%03h never accepted at cpl_in", job.tag));
        return;
      end
    end
  endtask

  task automatic wait_done(bit [7:0] qid, bit [15:0] cid);
    int waited;
    waited = 0;
    // an entry replaced by a later command was done
    while (!model.entry_done(qid, cid, cycle) && model.find_way(qid, cid) >= 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        model.error($sformatf("the entry of qid %0d cid 0x%04h never became done (its response did not show)", qid, cid));
        return;
      end
    end
  endtask

  task automatic wait_host_idle();
    int waited;
    waited = 0;
    while (directed_jobs.size() > 0 || job_present(host_job)) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        model.error("capsules never accepted at cap_in");
        directed_jobs.delete();
        return;
      end
    end
  endtask

  function void release_backend_pool();
    foreach (backend_pool[i])
      backend_pool[i].release_at = cycle;
  endfunction

  // stop the host, let the backend complete everything, settle the model
  task automatic drain_traffic();
    int quiet;
    int waited;
    gen_on = 0;
    wait_host_idle();
    backend_auto = 1;
    backend_stray_pct = 0;
    backend_double_pct = 0;
    backend_gap_pct = 0;
    backend_delay_min = 0;
    backend_delay_max = 4;
    release_backend_pool();
    cmd_ready_pct = 100;
    rsp_ready_pct = 100;
    quiet = 0;
    waited = 0;
    while (quiet < 150) begin
      @(posedge clk);
      waited++;
      if (model.outputs_due() || backend_pool.size() > 0 || completion_present(backend_current) ||
          backend_directed.size() > 0 || cmd_out_valid === 1'b1 || rsp_out_valid === 1'b1 || job_present(host_job))
        quiet = 0;
      else
        quiet++;
      if (waited > 12000) begin
        model.error($sformatf("traffic did not drain: %0d commands at the backend, %0d completions waiting for a response",
                              backend_pool.size(), model.pending_total));
        break;
      end
    end
    model.drain(cycle);
  endtask

  task automatic check_counters();
    for (int i = 0; i < NUM_COUNTERS; i++)
      reg_check(ADDR_COUNTERS + 16'(4 * i));
  endtask

  task automatic read_counters(output bit [31:0] counts[NUM_COUNTERS]);
    longint t_request;
    longint t_ack;
    for (int i = 0; i < NUM_COUNTERS; i++)
      reg_read(ADDR_COUNTERS + 16'(4 * i), counts[i], t_request, t_ack);
  endtask

  // a counter rose by exactly the expected count between two reads
  function void expect_counter_rise(string phase, int index, string counted, bit [31:0] counts_start[NUM_COUNTERS],
                                    bit [31:0] counts_end[NUM_COUNTERS], longint expected);
    if (longint'(counts_end[index] - counts_start[index]) != expected)
      model.error($sformatf("%s: %s counted %0d %s, expected %0d", phase, counter_name(index),
                            counts_end[index] - counts_start[index], counted, expected));
  endfunction

  task automatic check_queue_contexts(bit [7:0] qid);
    reg_check(ADDR_SQ_CTX + 16'(8 * qid));
    reg_check(ADDR_SQ_CTX + 16'(8 * qid) + 16'd4);
    reg_check(ADDR_CQ_CTX + 16'(8 * qid));
    reg_check(ADDR_CQ_CTX + 16'(8 * qid) + 16'd4);
  endtask

  task automatic check_after_traffic();
    check_counters();
    foreach (active_queues[i])
      check_queue_contexts(active_queues[i]);
  endtask

  task automatic setup_queue(bit [7:0] qid, bit [15:0] sq_size_last, bit [15:0] sq_identifier, bit [15:0] cq_size_last);
    reg_write(ADDR_SQ_CTX + 16'(8 * qid), {sq_identifier, sq_size_last});
    reg_write(ADDR_CQ_CTX + 16'(8 * qid), {16'd0, cq_size_last});
  endtask

  task automatic add_queue(bit [7:0] qid, bit [15:0] sq_size_last, bit [15:0] sq_identifier, bit [15:0] cq_size_last);
    active_queues.push_back(qid);
    setup_queue(qid, sq_size_last, sq_identifier, cq_size_last);
  endtask

  function automatic bit [15:0] random_queue_last();
    case (random_range(0, 5))
      0: return 16'd0;
      1: return 16'd7;
      2: return 16'd31;
      3: return 16'd127;
      4: return 16'hFFFF;
      default: return 16'(random_range(1, 300));
    endcase
  endfunction

  // pick count queues, with the bank and address ends among them
  task automatic setup_random_queues(int count);
    bit [7:0] ends[4];
    ends[0] = 8'd0;
    ends[1] = 8'd127;
    ends[2] = 8'd128;
    ends[3] = 8'd255;
    active_queues.delete();
    for (int i = 0; i < 4 && i < count; i++)
      if (chance(50))
        active_queues.push_back(ends[i]);
    while (active_queues.size() < count) begin
      bit [7:0] qid;
      bit seen;
      qid = 8'(random_word());
      seen = 0;
      foreach (active_queues[i])
        if (active_queues[i] == qid)
          seen = 1;
      if (!seen)
        active_queues.push_back(qid);
    end
    foreach (active_queues[i])
      setup_queue(active_queues[i], random_queue_last(), 16'(random_word()), random_queue_last());
  endtask

  task automatic enable_engine();
    reg_write(ADDR_CTRL, 32'd1);
  endtask

  // the first access waits for the clear after reset
  task automatic wait_init_done();
    bit [31:0] data;
    longint t_request;
    longint t_ack;
    int tries;
    tries = 0;
    forever begin
      reg_read(ADDR_STATUS, data, t_request, t_ack);
      if (data == 32'd1)
        break;
      if (data != 32'd0)
        model.error($sformatf("STATUS read 0x%08h", data));
      tries++;
      if (tries > 50) begin
        model.error("STATUS.INIT_DONE never set");
        break;
      end
    end
  endtask

  task automatic assert_core_reset();
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    reset_fault_reported = 0;
    model.core_reset(cycle);
    gen_on = 0;
    host_job = null;
    host_presenting = 0;
    host_gap = 0;
    directed_jobs.delete();
    history.delete();
    backend_pool.delete();
    backend_directed.delete();
    backend_current = null;
    response_holder = null;
    response_watch.delete();
    clear_records();
  endtask

  task automatic release_core_reset();
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    model.core_reset_release(cycle);
  endtask

  task automatic hold_core_reset(int low_cycles);
    @(posedge clk);
    assert_core_reset();
    repeat (low_cycles) @(posedge clk);
  endtask

  // a register write raised in the first register clock cycle after the reset
  task automatic release_core_reset_with_write(bit [15:0] address, bit [31:0] data);
    fork
      release_core_reset();
      begin
        @(posedge rst_n);
        reg_write(address, data);
      end
    join
  endtask

  // poll EPOCH across a boundary so that the model knows its phase
  task automatic calibrate_epoch();
    bit [31:0] previous;
    bit [31:0] data;
    longint previous_request;
    longint t_request;
    longint t_ack;
    int polls;
    reg_read(ADDR_EPOCH, previous, previous_request, t_ack);
    polls = 0;
    forever begin
      reg_read(ADDR_EPOCH, data, t_request, t_ack);
      if (data != previous) begin
        if (data != ((previous + 1) % 32))
          model.error($sformatf("EPOCH went from %0d to %0d", previous, data));
        model.calibrate_epoch(int'(data), previous_request, t_ack);
        break;
      end
      previous_request = t_request;
      polls++;
      if (polls > 2000) begin
        model.error("EPOCH never advanced");
        break;
      end
    end
  endtask

  task automatic set_shortest_epoch();
    reg_write(ADDR_EPOCH_LEN, 32'd4096);
    calibrate_epoch();
  endtask

  function automatic bit epoch_certain(longint margin);
    return model.epoch_low(cycle) == model.epoch_high(cycle + margin);
  endfunction

  task automatic wait_epoch_certain(longint margin);
    while (!epoch_certain(margin))
      @(posedge clk);
  endtask

  task automatic wait_next_epoch(longint margin);
    longint current;
    current = model.epoch_high(cycle);
    while (model.epoch_low(cycle) <= current || !epoch_certain(margin))
      @(posedge clk);
  endtask

  task automatic reset_knobs();
    gen_on = 0;
    gen_gap_pct = 0;
    beat_gap_pct = 0;
    dup_pct = 0;
    back_to_back_dup_pct = 0;
    conflict_pct = 0;
    digest_pct = 0;
    malformed_pct = 0;
    avoid_ambiguity = 1;
    allow_full = 0;
    junk_idle = 0;
    cid_space = 256;
    cid_random = 0;
    for (int q = 0; q < 256; q++)
      next_cid[q] = 16'(random_word() % 64);
    filler_on = 0;
    filler_macro = -1;
    filler_fallback = 0;
    backend_auto = 1;
    backend_in_order = 0;
    backend_delay_min = 20;
    backend_delay_max = 200;
    backend_error_pct = 20;
    backend_dnr_pct = 50;
    backend_stray_pct = 0;
    backend_double_pct = 0;
    backend_gap_pct = 0;
    cmd_ready_pct = 100;
    rsp_ready_pct = 100;
    rsp_inspect = 0;
    cmd_ready_low_until = 0;
    rsp_ready_low_until = 0;
    rsp_hold_after = -1;
  endtask

  // directed capsules alone, commands held at the backend, both output ports ready
  function void set_directed_knobs();
    gen_on = 0;
    dup_pct = 0;
    conflict_pct = 0;
    backend_auto = 0;
    backend_stray_pct = 0;
    backend_double_pct = 0;
    backend_gap_pct = 0;
    cmd_ready_pct = 100;
    rsp_ready_pct = 100;
    filler_next = 0;
  endfunction

  task automatic random_traffic(int cycles);
    gen_on = 1;
    wait_cycles(cycles);
    gen_on = 0;
  endtask

  function automatic real mean_interval(ref longint stamps[$]);
    if (stamps.size() < 2)
      return 0.0;
    return real'(stamps[stamps.size() - 1] - stamps[0]) / real'(stamps.size() - 1);
  endfunction

  // a set whose four ways are all free or all done, so that four new
  // commands take ways 0 to 3 in order
  function automatic int quiet_set();
    for (int attempt = 0; attempt < 4096; attempt++) begin
      int set_index;
      int free_ways;
      int done_ways;
      set_index = random_range(0, NUM_SETS - 1);
      free_ways = 0;
      done_ways = 0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        int tag;
        tag = int'(make_tag(w, set_index));
        if (!model.entries[tag].valid)
          free_ways++;
        else if (model.entries[tag].completed && model.done_certain_cycle(tag) <= cycle &&
                 !model.free_possible(tag, cycle + 2000))
          done_ways++;
      end
      if (!model.set_busy(set_index, cycle) && (free_ways == NUM_WAYS || done_ways == NUM_WAYS))
        return set_index;
    end
    model.error("no set with four free or four done ways found");
    return 0;
  endfunction

  // find cids of a queue whose set is set_index
  function automatic void cids_of_set(bit [7:0] qid, int set_index, int count, ref bit [15:0] cids[$]);
    cids.delete();
    for (int c = 0; c < 65536 && cids.size() < count; c++)
      if (int'(set_hash(qid, 16'(c))) == set_index)
        cids.push_back(16'(c));
  endfunction

  // the way that a new command of this queue and CID would certainly take, or -1
  function automatic int certain_way(bit [7:0] qid, bit [15:0] cid);
    cpe_decision d;
    d = new();
    d.qid = qid;
    d.cid = cid;
    d.set_index = int'(set_hash(qid, cid));
    if (model.set_busy(d.set_index, cycle) || model.find_way(qid, cid) >= 0)
      return -1;
    model.compute_worlds(d, cycle, cycle + DECIDE_DELAY + 6, cycle + DECIDE_DELAY + 6);
    if (!d.all_kind(OUT_NEW) || d.any_waited())
      return -1;
    foreach (d.world_way[i])
      if (d.world_way[i] != d.world_way[0])
        return -1;
    return d.world_way[0];
  endfunction

  // find cids of a queue, one per set, whose new commands certainly take a
  // way on the given tag macro (macro = 2 * (way ^ set[2:1]) + set[0]), in
  // way 0 only when way_zero is set
  function automatic void cids_on_macro(bit [7:0] qid, int macro, int count, int first, bit way_zero,
                                        ref bit [15:0] cids[$], ref int ways[$]);
    find_cids_on_macro(qid, macro, count, first, way_zero, cids, ways);
    if (cids.size() < count)
      model.error($sformatf("only %0d of %0d commands found for tag macro %0d", cids.size(), count, macro));
  endfunction

  function automatic void find_cids_on_macro(bit [7:0] qid, int macro, int count, int first, bit way_zero,
                                             ref bit [15:0] cids[$], ref int ways[$]);
    int sets[$];
    cids.delete();
    ways.delete();
    // from first upwards, round to the cids below it once the top is reached
    for (int n = 0; n < 65536 && cids.size() < count; n++) begin
      int c;
      int set_index;
      int way;
      bit seen;
      c = (first + n) % 65536;
      set_index = int'(set_hash(qid, 16'(c)));
      seen = 0;
      foreach (sets[i])
        if (sets[i] == set_index)
          seen = 1;
      way = seen ? -1 : certain_way(qid, 16'(c));
      if (way >= 0 && (!way_zero || way == 0) && 2 * (way ^ ((set_index >> 1) % 4)) + set_index % 2 == macro) begin
        sets.push_back(set_index);
        cids.push_back(16'(c));
        ways.push_back(way);
      end
    end
  endfunction

  // a new command with one certain outcome, sent in a free way, in none of
  // the sets to avoid
  function automatic capsule_job certain_new_command(bit [7:0] qid, ref int next, ref int avoid[$]);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      bit [15:0] cid;
      int set_index;
      bit taken;
      int outcomes;
      bit may_wait;
      bit may_replay;
      bit may_send;
      bit [767:0] bytes;
      cid = 16'(next);
      next++;
      set_index = int'(set_hash(qid, cid));
      taken = 0;
      foreach (avoid[i])
        if (avoid[i] == set_index)
          taken = 1;
      if (taken || model.set_busy(set_index, cycle) || model.find_way(qid, cid) >= 0)
        continue;
      bytes = command_bytes(cid);
      model.preview(qid, cid, crc32c_bytes(bytes, 72), cycle, outcomes, may_wait, may_replay, may_send);
      if (outcomes == 1 && may_send && !may_wait) begin
        avoid.push_back(set_index);
        return make_job(qid, bytes, 3);
      end
    end
    model.error($sformatf("no certain new command found for queue %0d", qid));
    return null;
  endfunction

  // tests

  // sustained rates and latency; the activity of this run also feeds the
  // power check of the macros (review finding R7).
  task automatic test_workload();
    real cmd_interval;
    real cpl_interval;
    setup_random_queues(16);
    enable_engine();
    cid_space = 256;
    avoid_ambiguity = 1;
    backend_error_pct = 20;

    // fill the table with commands held at the backend
    backend_auto = 0;
    gen_on = 1;
    begin
      int waited;
      waited = 0;
      while (backend_pool.size() < 640 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
    end

    // steady window: capsules and completions offered back to back
    dup_pct = 20;
    conflict_pct = 2;
    digest_pct = 2;
    release_backend_pool();
    backend_delay_min = 300;
    backend_delay_max = 900;
    backend_auto = 1;
    wait_cycles(40);
    window_capsules.delete();
    window_completions.delete();
    host_idle_in_window = 0;
    window_on = 1;
    wait_cycles(1600);
    window_on = 0;
    cmd_interval = mean_interval(window_capsules);
    cpl_interval = mean_interval(window_completions);
    if (host_idle_in_window > 0)
      model.error($sformatf("the host had no capsule to offer in %0d cycles of the rate window", host_idle_in_window));
    if (window_capsules.size() < 100 || window_completions.size() < 100)
      model.error($sformatf("rate window too thin: %0d capsules, %0d completions", window_capsules.size(),
                            window_completions.size()));
    if (cmd_interval > 3.0)
      model.error($sformatf("capsule interval %0.3f cycles above 3.0", cmd_interval));
    if (cpl_interval > 2.0)
      model.error($sformatf("completion interval %0.3f cycles above 2.0", cpl_interval));

    // mixed traffic for the rest of the run
    backend_delay_min = 30;
    backend_delay_max = 700;
    malformed_pct = 2;
    backend_stray_pct = 1;
    backend_double_pct = 2;
    wait_cycles(21000);
    drain_traffic();
    check_after_traffic();
    $display("FIGURE cmd_interval_cycles %0.3f", cmd_interval);
    $display("FIGURE cpl_interval_cycles %0.3f", cpl_interval);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // retry suppression: in flight and done hits, replays, CID reuse with
  // another signature, and the duplicate that arrives while its original's
  // completion is being posted (review finding R3).
  task automatic test_duplicates();
    capsule_job write_a;
    capsule_job read_b;
    capsule_job job;
    bit [10:0] tag_a;
    completion_job cpl;
    active_queues.delete();
    add_queue(8'd1, 16'd15, 16'h0101, 16'd15);
    add_queue(8'd2, 16'd3, 16'h0202, 16'd5);
    add_queue(8'd200, 16'hFFFF, 16'hC8C8, 16'hFFFF);
    add_queue(8'd77, 16'd63, 16'h4D4D, 16'd63);
    enable_engine();
    backend_auto = 0;

    // queue 1 cid 5: write A completes, read B with the same CID replaces the
    // same entry, then A again must be executed, not replayed
    write_a = command_job(8'd1, 16'd5);
    send_expect(write_a, OUT_NEW, 0);
    wait_backend(8'd1, 16'd5, tag_a);
    job = copy_job(write_a);
    send_expect(job, OUT_DROP, -1);
    complete_and_wait(8'd1, 16'd5, completion_data(0, 0));
    job = copy_job(write_a);
    send_expect(job, OUT_REPLAY, -1);
    read_b = command_job(8'd1, 16'd5);
    send_expect(read_b, OUT_NEW, int'(tag_a[10:9]));
    job = copy_job(write_a);
    send_expect(job, OUT_CONFLICT, -1);
    job = copy_job(read_b);
    send_expect(job, OUT_DROP, -1);
    complete_and_wait(8'd1, 16'd5, completion_data(1, 0));
    job = copy_job(read_b);
    send_expect(job, OUT_REPLAY, -1);
    job = copy_job(write_a);
    send_expect(job, OUT_NEW, int'(tag_a[10:9]));
    expect_sent_way(job, int'(tag_a[10:9]));
    complete_and_wait(8'd1, 16'd5, completion_data(1, 1));
    job = copy_job(write_a);
    send_expect(job, OUT_REPLAY, -1);
    wait_cycles(60);

    // R3: the duplicate lands 1 to 40 cycles after the completion, with
    // rsp_out ready and with rsp_out stalled; a done bit set before the
    // record is written would replay the previous occupant's record
    for (int stalled = 0; stalled < 2; stalled++)
      for (int gap = 1; gap <= 40; gap++) begin
        capsule_job original;
        capsule_job duplicate;
        longint completion_at;
        original = command_job(8'd2, 16'd9);
        send_and_wait(original);
        wait_backend(8'd2, 16'd9, tag_a);
        completion_at = cycle + 3;
        if (stalled == 1)
          rsp_ready_low_until = cycle + 50;
        complete_command(8'd2, 16'd9, completion_data(chance(50), chance(50)), completion_at, cpl);
        duplicate = copy_job(original);
        duplicate.not_before = completion_at + longint'(gap) - 2;
        send(duplicate);
        wait_accepted(duplicate);
        wait_done(8'd2, 16'd9);
      end
    wait_cycles(100);

    // heavy duplicate and CID reuse mix on a few CIDs
    active_queues.delete();
    active_queues.push_back(8'd2);
    active_queues.push_back(8'd77);
    active_queues.push_back(8'd200);
    cid_space = 24;
    dup_pct = 40;
    back_to_back_dup_pct = 25;
    conflict_pct = 10;
    avoid_ambiguity = 0;
    backend_auto = 1;
    backend_delay_min = 2;
    backend_delay_max = 120;
    backend_error_pct = 40;
    random_traffic(4000);
    active_queues.push_back(8'd1);
    drain_traffic();
    check_after_traffic();

    test_done_before_response();
    test_done_write_queue();
    test_short_window();
  endtask

  // a new command of queue qid on the given bank with one certain outcome
  function automatic capsule_job bank_command(bit [7:0] qid, int bank, ref int next);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      bit [15:0] cid;
      int set_index;
      int outcomes;
      bit may_wait;
      bit may_replay;
      bit may_send;
      bit [767:0] bytes;
      cid = 16'(next);
      next = (next + 1) % 65536;
      set_index = int'(set_hash(qid, cid));
      if (set_index % 2 != bank || model.set_busy(set_index, cycle) || model.find_way(qid, cid) >= 0)
        continue;
      bytes = command_bytes(cid);
      model.preview(qid, cid, crc32c_bytes(bytes, 72), cycle, outcomes, may_wait, may_replay, may_send);
      if (outcomes == 1 && may_send && !may_wait)
        return make_job(qid, bytes, 3);
    end
    model.error($sformatf("no certain new command found for queue %0d on bank %0d", qid, bank));
    return null;
  endfunction

  // let the backend complete everything it holds and the responses leave
  task automatic settle_backend();
    int waited;
    release_backend_pool();
    backend_delay_min = 0;
    backend_delay_max = 4;
    backend_auto = 1;
    waited = 0;
    while ((backend_pool.size() > 0 || backend_directed.size() > 0 || completion_present(backend_current) ||
            model.pending_total > 0 || rsp_out_valid === 1'b1) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000)
      model.error($sformatf("backend did not settle: %0d commands held, %0d completions without a response",
                            backend_pool.size(), model.pending_total));
    backend_auto = 0;
  endtask

  // Fault 2, entry still in flight after its response left (model traces
  // pipeline_early_response and messages_early_response). A completes while
  // four other commands on its tag macro complete in the cycles after it and
  // capsules of its bank arrive back to back; A's CID is then reused with
  // another signature, or A is resent, right after A's response is accepted
  // at rsp_out. From that edge A is done: the reuse must be sent and the
  // resend replayed with A's completion. The capsule's first beat comes in
  // the cycle after that edge (the host starts it then, or after the capsule
  // it is sending), a few cycles later, or its last beat one or two edges
  // after it with the first beats sent before.
  int dbr_trials;
  int dbr_failures;
  int dbr_first_at_edge[2];
  int dbr_last_after[2][8];
  int dbr_next_cid;

  // a command for each cid, sent in order; next_cid moves past the highest
  task automatic send_commands(bit [7:0] qid, bit [15:0] cids[$], ref capsule_job jobs[$], ref int next_cid);
    foreach (cids[i]) begin
      capsule_job job;
      job = command_job(qid, cids[i]);
      send(job);
      jobs.push_back(job);
      if (int'(cids[i]) >= next_cid)
        next_cid = (int'(cids[i]) + 1) % 65536;
    end
  endtask

  // each command leaves cmd_out in its way; its tag lies on the tag macro, unless that is -1
  task automatic wait_sent_commands(capsule_job jobs[$], int ways[$], int macro, ref bit [10:0] tags[$]);
    foreach (jobs[i]) begin
      bit [10:0] tag;
      expect_sent_way(jobs[i], ways[i]);
      wait_backend(jobs[i].qid, jobs[i].cid, tag);
      if (macro >= 0 && tag_macro_of(int'(tag)) != macro)
        model.error($sformatf("command qid %0d cid 0x%04h got tag 0x%03h, off tag macro %0d", jobs[i].qid, jobs[i].cid,
                              tag, macro));
      tags.push_back(tag);
    end
  endtask

  // filler capsules of filler_queue on the tag macro, outside the sets of the commands
  function void set_fillers(bit [7:0] filler_queue, int bank, int macro, bit [7:0] qid, bit [15:0] cids[$]);
    filler_qid = filler_queue;
    filler_bank = bank;
    filler_macro = macro;
    filler_avoid.delete();
    foreach (cids[i])
      filler_avoid.push_back(int'(set_hash(qid, cids[i])));
  endfunction

  // a resend of the original, or a reuse of its CID with another signature,
  // held for the response of tag
  function automatic capsule_job response_trigger(capsule_job original, bit reuse, bit [10:0] tag, int offset,
                                                  int early_beats);
    capsule_job trigger;
    trigger = reuse ? command_job(original.qid, original.cid) : copy_job(original);
    trigger.after_response = 1;
    trigger.wait_tag = int'(tag);
    trigger.wait_offset = offset;
    trigger.early_beats = early_beats;
    return trigger;
  endfunction

  // the block dropped a capsule sent after its command's response: follow
  // it from here, the command stays done and the capsule left nothing
  function void follow_dropped(capsule_job trigger, bit reuse, bit [10:0] tag);
    foreach (model.cmd_list[i])
      if (model.cmd_list[i] == trigger.decision) begin
        model.cmd_list.delete(i);
        break;
      end
    foreach (model.replay_list[i])
      if (model.replay_list[i] == trigger.decision) begin
        model.replay_list.delete(i);
        break;
      end
    trigger.decision.clear_worlds();
    trigger.decision.add_world(reuse ? OUT_CONFLICT : OUT_DROP, int'(tag[10:9]), 0, 4'd0);
    trigger.decision.counted = 1;
    model.count_definite(reuse ? CNT_CID_CONFLICT : CNT_DUP_DROP);
    trigger.decision.state_applied = 1;
    trigger.decision.observed = 1;
    if (decision_present(model.set_lock[trigger.decision.set_index]) &&
        model.set_lock[trigger.decision.set_index] == trigger.decision)
      model.set_lock[trigger.decision.set_index] = null;
    model.entries[int'(tag)] = trigger.entry_at_response;
  endfunction

  task automatic done_before_response_trial(bit reuse, bit toggle, int early_beats, int offset, int phase,
                                            int b_offset, int bank, ref longint new_expected);
    capsule_job original;
    capsule_job trigger;
    capsule_job others[$];
    bit [15:0] cids[$];
    int ways[$];
    bit [10:0] tag_a;
    bit [10:0] tags[$];
    completion_job cpl;
    completion_job cpl_a;
    longint cpl_a_edge;
    int macro;
    longint start;
    longint last_edge;
    int waited;
    string what;
    bit [7:0] qid;
    qid = 8'd40;
    dbr_trials++;

    // A, then four commands whose tags lie on A's tag macro
    original = bank_command(qid, bank, dbr_next_cid);
    if (!job_present(original))
      return;
    send(original);
    expect_outcome(original, OUT_NEW, -1);
    wait_backend(qid, original.cid, tag_a);
    macro = tag_macro_of(int'(tag_a));
    cids_on_macro(qid, macro, 4, dbr_next_cid, 0, cids, ways);
    send_commands(qid, cids, others, dbr_next_cid);
    wait_sent_commands(others, ways, macro, tags);
    new_expected += 1 + longint'(others.size());

    // capsules of A's bank back to back; A's completion, then the other four
    set_fillers(8'd41, bank, macro, qid, cids);
    filler_avoid.push_back(int'(tag_a[8:0]));
    rsp_ready_pct = toggle ? 50 : 100;
    filler_on = 1;
    start = cycle + 24 + longint'(phase);
    complete_command(qid, original.cid, completion_data(chance(30), chance(50)), start, cpl_a);
    foreach (others[i])
      complete_command(qid, others[i].cid, completion_data(chance(30), chance(50)), start + 1 + longint'(b_offset), cpl);

    trigger = response_trigger(original, reuse, tag_a, offset, early_beats);
    if (early_beats > 0)
      trigger.not_before = start + 2;
    send(trigger);
    wait_accepted(trigger);
    cpl_a_edge = cpl_a.accept_edge;
    wait_cycles(12);
    filler_on = 0;
    wait_host_idle();
    rsp_ready_pct = 100;
    if (trigger.response_edge < 0)
      return;

    last_edge = trigger.decision.last_cycle;
    if (early_beats == 0 && trigger.first_cycle == trigger.response_edge)
      dbr_first_at_edge[reuse]++;
    if (last_edge > trigger.response_edge && last_edge - trigger.response_edge < 8)
      dbr_last_after[reuse][last_edge - trigger.response_edge]++;
    what = (reuse == 1) ? "CID reuse" : "resend";
    what = {what, $sformatf(" of qid %0d cid 0x%04h (tag 0x%03h, tag macro %0d, A's completion accepted at edge %0d, its response at edge %0d, first beat in cycle %0d, last beat at edge %0d)",
                            qid, original.cid, tag_a, macro, cpl_a_edge, trigger.response_edge, trigger.first_cycle,
                            last_edge)};
    if (toggle)
      what = {what, " with rsp_out_ready toggling"};

    // the model must see A done, whatever the block does
    if (!trigger.decision.all_kind(reuse ? OUT_NEW : OUT_REPLAY))
      model.error({"done_before_response: the model did not take A as done: ", trigger.decision.describe()});

    // the reuse leaves cmd_out; the resend is replayed at rsp_out
    waited = 0;
    while (!trigger.decision.observed && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!trigger.decision.observed) begin
      dbr_failures++;
      model.error({"done_before_response: ", what, reuse ? " never left cmd_out" : " never replayed at rsp_out"});
      follow_dropped(trigger, reuse, tag_a);
    end
    else if (reuse) begin
      new_expected++;
      if (trigger.decision.observed_way != int'(tag_a[10:9]))
        model.error({"done_before_response: ", what, $sformatf(" took way %0d, not A's way",
                                                               trigger.decision.observed_way)});
    end
    settle_backend();
  endtask

  task automatic test_done_before_response();
    bit [31:0] counts_start[NUM_COUNTERS];
    bit [31:0] counts_end[NUM_COUNTERS];
    longint new_expected;
    longint fillers_before;
    int resends;
    int trial;
    add_queue(8'd40, 16'd255, 16'h2828, 16'd255);
    add_queue(8'd41, 16'd1023, 16'h2929, 16'd1023);

    // shortest epoch, so that the sweeper lanes visit while the trials run
    set_shortest_epoch();
    enable_engine();
    set_directed_knobs();
    dbr_next_cid = 0;
    read_counters(counts_start);
    fillers_before = fillers_made;
    new_expected = 0;
    resends = 0;
    trial = 0;

    // first beat in the cycle after the response left, with the completion
    // phase and the start of the other four completions swept
    for (int toggle = 0; toggle < 2; toggle++)
      for (int reuse = 1; reuse >= 0; reuse--)
        for (int phase = 0; phase < 3; phase++)
          for (int b_offset = 0; b_offset < 8; b_offset += (toggle == 0) ? 1 : 2) begin
            done_before_response_trial(reuse, toggle, 0, 0, phase, b_offset, trial % 2, new_expected);
            resends += !reuse;
            trial++;
          end

    // first beat one and two cycles later
    for (int reuse = 1; reuse >= 0; reuse--)
      for (int offset = 1; offset < 3; offset++)
        for (int phase = 0; phase < 3; phase++) begin
          done_before_response_trial(reuse, 0, 0, offset, phase, 1, trial % 2, new_expected);
          resends += !reuse;
          trial++;
        end

    // first beats sent before, last beat one or two edges after the response
    for (int toggle = 0; toggle < 2; toggle++)
      for (int reuse = 1; reuse >= 0; reuse--)
        for (int held = 0; held < 3; held++)
          for (int b_offset = 0; b_offset < 8; b_offset += 3) begin
            done_before_response_trial(reuse, toggle, (held == 2) ? 1 : 2, (held == 1) ? 1 : 0, held,
                                       b_offset, trial % 2, new_expected);
            resends += !reuse;
            trial++;
          end

    new_expected += fillers_made - fillers_before;
    read_counters(counts_end);
    $display("done_before_response: %0d trials, %0d failed; first beat in the cycle after the response left: %0d reuses, %0d resends",
             dbr_trials, dbr_failures, dbr_first_at_edge[1], dbr_first_at_edge[0]);
    for (int reuse = 1; reuse >= 0; reuse--) begin
      string text;
      text = (reuse == 1) ? "done_before_response: reuses" : "done_before_response: resends";
      text = {text, ", last beat edges after the response edge:"};
      for (int d = 0; d < 8; d++)
        if (dbr_last_after[reuse][d] > 0)
          text = {text, $sformatf(" +%0d: %0d", d, dbr_last_after[reuse][d])};
      $display("%s", text);
      if (dbr_first_at_edge[reuse] == 0)
        model.error({"done_before_response: no ", (reuse == 1) ? "reuse" : "resend",
                     " had its first beat in the cycle after the response left"});
    end
    if (counts_end[CNT_CID_CONFLICT] != counts_start[CNT_CID_CONFLICT])
      model.error($sformatf("done_before_response: CNT_CID_CONFLICT went from %0d to %0d", counts_start[CNT_CID_CONFLICT],
                            counts_end[CNT_CID_CONFLICT]));
    if (counts_end[CNT_DUP_DROP] != counts_start[CNT_DUP_DROP])
      model.error($sformatf("done_before_response: CNT_DUP_DROP went from %0d to %0d", counts_start[CNT_DUP_DROP],
                            counts_end[CNT_DUP_DROP]));
    expect_counter_rise("done_before_response", CNT_CMD_SENT, "new commands", counts_start, counts_end, new_expected);
    expect_counter_rise("done_before_response", CNT_REPLAY, "replays", counts_start, counts_end, resends);
    drain_traffic();
    check_after_traffic();
  endtask

  // Done writes of one tag macro at their worst. Bursts of completions whose
  // tags all lie on one macro are offered back to back, so that the done
  // writes queue as deep as the completion path allows and cpl_in_ready
  // falls, while capsules of the macro's bank arrive back to back with their
  // allocation writes on that macro. rsp_out_ready is high, toggling, or low
  // while the completions are checked and then released, so that the
  // postings and their done writes come back to back. Each completed command
  // is then resent, or its CID reused with another signature, as early as
  // its response allows: its last beat at the edge that accepts the response
  // (held at rsp_out until then), its last beat at the edge after it, or its
  // first beat in the cycle after it. In a fourth pattern the last beat comes
  // one to four edges before the response edge, so that the capsule is
  // decided after that edge: the ports allow either outcome there, the
  // lookup decision check does not.
  localparam int BURST_COMMANDS = 16;
  int dwq_trials;
  int dwq_failures;
  int dwq_bursts;
  int dwq_last_after[2][9];
  int dwq_before[2][2];
  int dwq_before_timed;
  int dwq_next_cid;
  int dwq_short_bursts;

  // pattern 0: every capsule starts after its response; 1: every other
  // capsule holds its last beat for the response; 2: every capsule does;
  // 3: every capsule has its last beat before the response edge
  task automatic done_write_burst(int macro, bit toggle, bit hold, int pattern, ref longint new_expected,
                                  ref int resends, ref int drops, ref int conflicts);
    capsule_job originals[$];
    capsule_job triggers[$];
    bit reuses[$];
    bit [15:0] cids[$];
    int ways[$];
    bit [10:0] tags[$];
    bit [10:0] trigger_tags[$];
    int order[$];
    completion_job cpl;
    longint start;
    int waited;
    bit pending;
    bit [7:0] qid;
    qid = 8'd42;
    dwq_bursts++;

    // the commands, all on one tag macro; the table's done entries can leave fewer sets with a
    // certain way there, and three quarters of a burst still queue its done writes
    find_cids_on_macro(qid, macro, BURST_COMMANDS, dwq_next_cid, 0, cids, ways);
    if (cids.size() < BURST_COMMANDS * 3 / 4)
      model.error($sformatf("only %0d of %0d commands found for tag macro %0d", cids.size(), BURST_COMMANDS, macro));
    if (cids.size() < BURST_COMMANDS)
      dwq_short_bursts++;
    send_commands(qid, cids, originals, dwq_next_cid);
    wait_sent_commands(originals, ways, macro, tags);
    new_expected += longint'(originals.size());

    // completions back to back, fillers on the macro, and the resends and reuses
    set_fillers(8'd43, macro % 2, macro, qid, cids);
    start = cycle + 24;
    foreach (originals[i])
      complete_command(qid, originals[i].cid, completion_data(chance(30), chance(50)), start, cpl);

    // after a hold the responses leave back to back, faster than capsules
    // can follow; every third command then goes first, the others once the
    // done writes have drained
    for (int i = 0; i < originals.size(); i++)
      if (!hold || i % 3 == 2)
        order.push_back(i);
    if (hold)
      for (int i = 0; i < originals.size(); i++)
        if (i % 3 != 2)
          order.push_back(i);
    foreach (order[position]) begin
      capsule_job trigger;
      bit reuse;
      int early;
      int i;
      i = order[position];
      reuse = (i + pattern + macro) % 2 == 0;
      early = (pattern == 0) ? 0 : (pattern == 1) ? 2 * (i % 2) : 2;
      trigger = response_trigger(originals[i], reuse, tags[i], 0, early);
      if (pattern == 3)
        trigger.response_gap = 1 + i % 4;
      else if (toggle && early > 0)
        trigger.response_gap = 0;
      if (early > 0)
        trigger.not_before = start;
      // the others wait until the done writes have drained, with fillers meanwhile
      if (hold && i % 3 != 2)
        trigger.not_before = start + 400;
      send(trigger);
      triggers.push_back(trigger);
      reuses.push_back(reuse);
      trigger_tags.push_back(tags[i]);
    end
    rsp_ready_pct = toggle ? 50 : 100;
    rsp_inspect = pattern == 3;
    if (hold)
      rsp_ready_low_until = start + 120;
    filler_on = 1;
    foreach (triggers[i])
      wait_accepted(triggers[i]);
    filler_on = 0;
    wait_host_idle();
    rsp_ready_pct = 100;
    rsp_inspect = 0;

    // a capsule that came after its command's response finds it done
    foreach (triggers[i]) begin
      longint after;
      dwq_trials++;
      wait_decided(triggers[i]);
      if (triggers[i].response_edge < 0 || !decision_present(triggers[i].decision)) begin
        model.error($sformatf("done_write_queue: capsule qid %0d cid 0x%04h accepted without the response of tag 0x%03h",
                              qid, triggers[i].cid, trigger_tags[i]));
        continue;
      end
      after = triggers[i].decision.last_cycle - triggers[i].response_edge;
      if (pattern == 3) begin
        if (after == -longint'(triggers[i].response_gap))
          dwq_before_timed++;
        continue;
      end
      if (after < 0) begin
        model.error($sformatf("done_write_queue: capsule qid %0d cid 0x%04h had its last beat at edge %0d, before the response of tag 0x%03h at edge %0d",
                              qid, triggers[i].cid, triggers[i].decision.last_cycle, trigger_tags[i], triggers[i].response_edge));
        continue;
      end
      dwq_last_after[reuses[i]][(after > 7) ? 8 : after]++;
      if (!triggers[i].dropped_done && triggers[i].decision.world_kind.size() > 0 &&
          !triggers[i].decision.all_kind(reuses[i] ? OUT_NEW : OUT_REPLAY))
        model.error({"done_write_queue: the model did not take the command as done: ", triggers[i].decision.describe()});
    end
    waited = 0;
    do begin
      pending = 0;
      foreach (triggers[i])
        if (decision_present(triggers[i].decision) && !triggers[i].decision.observed)
          pending = 1;
      if (pending) begin
        @(posedge clk);
        waited++;
      end
    end while (pending && waited < 300);
    foreach (triggers[i]) begin
      if (!decision_present(triggers[i].decision))
        continue;

      // before the response edge the ports allow a drop, which the model follows
      if (pattern == 3) begin
        dwq_before[reuses[i]][triggers[i].decision.observed]++;
        if (triggers[i].decision.observed) begin
          resends += !reuses[i];
          new_expected += reuses[i];
        end
        else begin
          drops += !reuses[i];
          conflicts += reuses[i];
        end
        continue;
      end

      resends += !reuses[i];
      if (!triggers[i].decision.observed || triggers[i].dropped_done) begin
        string what;
        what = reuses[i] ? "CID reuse" : "resend";
        what = {what, $sformatf(" of qid %0d cid 0x%04h (tag 0x%03h on tag macro %0d, response accepted at edge %0d, last beat at edge %0d)",
                                qid, triggers[i].cid, trigger_tags[i], macro, triggers[i].response_edge,
                                triggers[i].decision.last_cycle)};
        if (hold)
          what = {what, " after rsp_out_ready was held low"};
        if (toggle)
          what = {what, " with rsp_out_ready toggling"};
        what = {what, reuses[i] ? " never left cmd_out" : " never replayed at rsp_out"};
        dwq_failures++;
        model.error({"done_write_queue: ", what});
        if (!triggers[i].decision.observed)
          follow_dropped(triggers[i], reuses[i], trigger_tags[i]);
      end
      else if (reuses[i]) begin
        new_expected++;
        if (triggers[i].decision.observed_way != int'(trigger_tags[i][10:9]))
          model.error($sformatf("done_write_queue: CID reuse of qid %0d cid 0x%04h took way %0d, not the way of tag 0x%03h",
                                qid, triggers[i].cid, triggers[i].decision.observed_way, trigger_tags[i]));
      end
    end
    settle_backend();
  endtask

  task automatic test_done_write_queue();
    bit [31:0] counts_start[NUM_COUNTERS];
    bit [31:0] counts_end[NUM_COUNTERS];
    longint new_expected;
    longint fillers_before;
    longint stalls_before;
    int resends;
    int drops;
    int conflicts;
    int burst;
    add_queue(8'd42, 16'd511, 16'h2A2A, 16'd511);
    add_queue(8'd43, 16'd1023, 16'h2B2B, 16'd1023);

    // shortest epoch, so that the sweeper lanes visit while the bursts run
    set_shortest_epoch();
    enable_engine();
    set_directed_knobs();
    filler_fallback = 1;
    dwq_next_cid = 0;
    read_counters(counts_start);
    fillers_before = fillers_made;
    stalls_before = cpl_stall_cycles;
    clear_queueing_figures();
    new_expected = 0;
    resends = 0;
    drops = 0;
    conflicts = 0;

    // every macro four times, each pattern with each rsp_out_ready setting
    burst = 0;
    for (int round = 0; round < 2; round++)
      for (int hold = 0; hold < 2; hold++)
        for (int toggle = 0; toggle < 2; toggle++)
          for (int pattern = 0; pattern < 4; pattern++) begin
            done_write_burst((burst + round) % TAG_MACROS, toggle, hold, pattern, new_expected, resends, drops,
                             conflicts);
            burst++;
          end

    new_expected += fillers_made - fillers_before;
    read_counters(counts_end);
    $display("done_write_queue: %0d trials, %0d failed, in %0d bursts of %0d completions on one tag macro",
             dwq_trials, dwq_failures, dwq_bursts, BURST_COMMANDS);
    $display("done_write_queue: %0d bursts held fewer than %0d commands", dwq_short_bursts, BURST_COMMANDS);
    $display("done_write_queue: last beat one to four edges before the response edge in %0d trials; %0d reuses sent, %0d dropped; %0d resends replayed, %0d dropped",
             dwq_before_timed, dwq_before[1][1], dwq_before[1][0], dwq_before[0][1], dwq_before[0][0]);
    if (dwq_before_timed == 0)
      model.error("done_write_queue: no capsule had its last beat before its response edge as planned");
    for (int reuse = 1; reuse >= 0; reuse--) begin
      string text;
      text = (reuse == 1) ? "done_write_queue: reuses" : "done_write_queue: resends";
      text = {text, ", last beat edges after the response edge:"};
      for (int d = 0; d < 9; d++)
        if (dwq_last_after[reuse][d] > 0)
          text = {text, $sformatf(" %s%0d: %0d", (d == 8) ? ">" : "+", (d == 8) ? 7 : d, dwq_last_after[reuse][d])};
      $display("%s", text);
      if (dwq_last_after[reuse][0] == 0 || dwq_last_after[reuse][1] == 0)
        model.error({"done_write_queue: no ", (reuse == 1) ? "reuse" : "resend",
                     " had its last beat at the response edge, or none at the edge after it"});
    end
    $display("done_write_queue: cpl_in_ready low with a completion offered in %0d cycles", cpl_stall_cycles - stalls_before);
    if (macro_views.size() == TAG_MACROS)
      $display("done_write_queue: deepest queueing at one tag macro port: %0d done writes outstanding (completion accepted, done write not yet at the port), %0d still waiting at the edge that accepted their response, a done write %0d cycles after its response",
               done_outstanding_max, done_late_max, done_lag_max);
    else
      $display("done_write_queue: queueing at the tag macro ports not measured, no probes bound");
    if (record_present(done_lag_worst))
      $display("done_write_queue: longest wait, tag 0x%03h on tag macro %0d: response accepted at edge %0d, done write at edge %0d; the port served meanwhile %0d done writes, %0d lookup reads, %0d allocation writes, %0d other reads, %0d frees",
               done_lag_worst.tag, done_lag_worst_macro, done_lag_worst.response_edge, done_lag_worst.done_edge,
               done_lag_worst_port[PORT_DONE], done_lag_worst_port[PORT_LOOKUP], done_lag_worst_port[PORT_ALLOC],
               done_lag_worst_port[PORT_READ], done_lag_worst_port[PORT_FREE]);
    if (cpl_stall_cycles == stalls_before)
      model.error("done_write_queue: cpl_in_ready never fell under the bursts, the done writes did not queue");
    if (longint'(counts_end[CNT_CID_CONFLICT] - counts_start[CNT_CID_CONFLICT]) != longint'(conflicts))
      model.error($sformatf("done_write_queue: CNT_CID_CONFLICT went from %0d to %0d, expected %0d more",
                            counts_start[CNT_CID_CONFLICT], counts_end[CNT_CID_CONFLICT], conflicts));
    if (longint'(counts_end[CNT_DUP_DROP] - counts_start[CNT_DUP_DROP]) != longint'(drops))
      model.error($sformatf("done_write_queue: CNT_DUP_DROP went from %0d to %0d, expected %0d more",
                            counts_start[CNT_DUP_DROP], counts_end[CNT_DUP_DROP], drops));
    expect_counter_rise("done_write_queue", CNT_CMD_SENT, "new commands", counts_start, counts_end, new_expected);
    expect_counter_rise("done_write_queue", CNT_REPLAY, "replays", counts_start, counts_end, resends);
    filler_fallback = 0;
    drain_traffic();
    check_after_traffic();
  endtask

  // Done writes against a window of one epoch. The table is emptied with a
  // window of 0, and the window is then 1. Each trial holds thirteen
  // completions behind a full response path, then raises rsp_out_ready while
  // capsules on their tag macro arrive back to back, so that the responses
  // leave at one a cycle and the done writes queue behind the capsules; the
  // completions before a trial put its last command in a chosen place of the
  // pending list. In the epochs numbered 2 and 3 modulo 4 the last command is
  // resent with its last beat at its response edge, one trial for each place,
  // and the lookup takes the queued done write at an age of 0: a replay. An
  // EPOCH read near each epoch edge brackets the edge: a read that returns
  // the old epoch shows that the edge comes after its request, and exactly
  // one epoch length later in every later epoch. Three trials then end with
  // their last response accepted just before a bracketed edge and their last
  // done writes after it, the last command in places 1, 4 and 7; resent in
  // the next epoch at an age of 1, every command must be sent as new.
  localparam int EDGE_COMMANDS = 13;
  localparam int EDGE_TRIALS = 3;
  // bounds on the first cycle of the model's epoch 0
  longint edge_origin_low;
  longint edge_origin_high;
  // requests of the reads nearest the edge that saw the old and the new epoch, from the edge
  longint edge_old_request;
  longint edge_new_request;
  int edge_reads;
  int edge_next_cid;
  longint edge_response_lead = 24;
  int edge_certified;
  int edge_resent_new;
  int edge_late;
  int edge_replays;
  int edge_queued;
  longint edge_fillers_least = NEVER;

  function void edge_bounds_to_model();
    longint origin;
    origin = model.floor_div(edge_origin_low + edge_origin_high, 2);
    model.epoch_origin = origin;
    model.epoch_uncertainty = (edge_origin_high - origin > origin - edge_origin_low) ? edge_origin_high - origin :
                              origin - edge_origin_low;
  endfunction

  // an EPOCH read: the epoch it returns began by the acknowledge and ended after the request
  task automatic edge_epoch_read(output longint number, output longint t_request, output longint t_ack);
    bit [31:0] data;
    longint length;
    bit done;
    // raised 4 ns after the register clock edge, the request is taken at the next one
    reg_access(0, ADDR_EPOCH, 0, data, t_request, t_ack, done, 4.0);
    number = -1;
    if (!done)
      return;
    model.reg_read_check(ADDR_EPOCH, data, t_request, t_ack);
    length = model.epoch_length;
    for (longint n = model.epoch_low(t_request); n <= model.epoch_high(t_ack); n++)
      if (32'(n % 32) == data)
        number = n;
    if (number < 0)
      return;
    edge_reads++;
    if (t_ack - number * length < edge_origin_high)
      edge_origin_high = t_ack - number * length;
    if (t_request + 1 - (number + 1) * length > edge_origin_low)
      edge_origin_low = t_request + 1 - (number + 1) * length;
    if (edge_origin_low > edge_origin_high)
      model.error($sformatf("short_window: EPOCH read %0d between cycles %0d and %0d leaves no epoch phase",
                            data, t_request, t_ack));
    else
      edge_bounds_to_model();
  endtask

  // EPOCH reads at the next epoch edge: back to back across it while the
  // bracket is wide, else one at the register clock edge nearest the middle
  // of the bracket, skipped when no register clock edge falls inside it
  task automatic edge_bracket_read();
    longint edge_number;
    longint target;
    longint length;
    longint number;
    longint t_request;
    longint t_ack;
    longint previous;
    length = model.epoch_length;
    edge_number = model.epoch_high(cycle) + 1;
    if (edge_new_request - edge_old_request > 90) begin
      while (cycle + 20 < edge_old_request + edge_number * length)
        @(posedge clk);
      previous = -1;
      do begin
        edge_epoch_read(number, t_request, t_ack);
        if (number == edge_number - 1)
          previous = t_request;
      end while (number >= 0 && number < edge_number && cycle < edge_new_request + edge_number * length + 200);
      if (number == edge_number && previous >= 0) begin
        edge_old_request = previous - edge_number * length;
        edge_new_request = t_request - edge_number * length;
      end
    end
    else begin
      target = (edge_old_request + edge_new_request) / 2 + edge_number * length;
      // the request rises 11 or 12 cycles after the register clock edge waited for
      do
        @(posedge reg_clk);
      while (cycle + 16 <= target);
      if (cycle + 11 > edge_old_request + edge_number * length && cycle + 12 < edge_new_request + edge_number * length) begin
        edge_epoch_read(number, t_request, t_ack);
        if (number == edge_number && t_request - edge_number * length < edge_new_request)
          edge_new_request = t_request - edge_number * length;
        else if (number == edge_number - 1 && t_request - edge_number * length > edge_old_request)
          edge_old_request = t_request - edge_number * length;
      end
    end
    while (model.epoch_low(cycle) < edge_number)
      @(posedge clk);
  endtask

  // thirteen commands, twelve on tag macro macro and the last on last_macro;
  // completions before them put the last one in place last_slot of the
  // pending list, which a completion takes in turn from its entry check to
  // its done write. At an epoch edge (at_edge) the last response is accepted
  // at the latest cycle known to be before the edge and the commands are
  // resent in the next epoch; else the last command is resent with its last
  // beat at the edge that accepts its response
  task automatic edge_trial(int macro, int last_macro, int last_slot, bit at_edge);
    capsule_job originals[$];
    capsule_job resends[$];
    capsule_job trigger;
    bit [15:0] cids[$];
    bit [15:0] last_cids[$];
    int ways[$];
    int last_ways[$];
    int avoid[$];
    bit [10:0] tags[$];
    bit before_edge[$];
    completion_job cpl;
    command_record last_record;
    longint length;
    longint edge_number;
    longint last_response;
    longint release_edge;
    longint arrival;
    int pad_count;
    longint fillers_before;
    int certified;
    int late;
    bit [7:0] qid;
    qid = 8'd44;
    length = model.epoch_length;
    if (model.pending_total != 0)
      model.error("short_window: completions still pending before a trial");

    // completions that place the last command
    pad_count = ((last_slot - (EDGE_COMMANDS - 1) - int'(model.count_low[CNT_CPL_POSTED] % 8)) % 8 + 8) % 8;
    for (int i = 0; i < pad_count; i++) begin
      capsule_job job;
      job = certain_new_command(qid, edge_next_cid, avoid);
      if (job_present(job)) begin
        send(job);
        originals.push_back(job);
      end
    end
    foreach (originals[i]) begin
      wait_decided(originals[i]);
      complete_and_wait(qid, originals[i].cid, completion_data(0, chance(50)));
    end
    originals.delete();
    if ((model.count_low[CNT_CPL_POSTED] + EDGE_COMMANDS - 1) % 8 != longint'(last_slot))
      model.error($sformatf("short_window: %0d completions so far, the last command of the trial can't take place %0d",
                            model.count_low[CNT_CPL_POSTED], last_slot));

    // the commands, held at the backend
    cids_on_macro(qid, macro, EDGE_COMMANDS - ((last_macro == macro) ? 0 : 1), edge_next_cid, 0, cids, ways);
    if (last_macro != macro) begin
      cids_on_macro(qid, last_macro, 1, edge_next_cid, 0, last_cids, last_ways);
      cids = {cids, last_cids};
      ways = {ways, last_ways};
    end
    send_commands(qid, cids, originals, edge_next_cid);
    wait_sent_commands(originals, ways, -1, tags);
    if (originals.size() != EDGE_COMMANDS)
      return;

    // the last response at the latest edge that the old-epoch reads put
    // before the epoch edge, or well inside one epoch
    if (at_edge) begin
      edge_number = model.epoch_high(cycle) + 1;
      last_response = edge_old_request + edge_number * length - 1;
    end
    else begin
      wait_epoch_certain(600);
      last_response = cycle + 200;
    end
    release_edge = last_response - edge_response_lead;
    if (cycle + 150 > release_edge)
      model.error($sformatf("short_window: no time left before the epoch edge for the burst on tag macro %0d", macro));
    while (cycle + 140 < release_edge)
      @(posedge clk);

    // the first five responses fill the response path while the others are
    // checked; capsules on the macro from before rsp_out_ready rises
    rsp_ready_low_until = release_edge;
    rsp_hold_after = EDGE_COMMANDS - 1;
    rsp_hold_until = at_edge ? last_response : NEVER;
    foreach (originals[i])
      complete_command(qid, originals[i].cid, completion_data(0, chance(50)), release_edge - 120, cpl);
    if (!at_edge) begin
      trigger = response_trigger(originals[EDGE_COMMANDS - 1], 0, tags[EDGE_COMMANDS - 1], 0, 2);
      trigger.response_gap = 0;
      trigger.not_before = release_edge + edge_response_lead - 6;
      send(trigger);
    end
    set_fillers(8'd45, macro % 2, macro, qid, cids);
    filler_fallback = 1;
    while (cycle + 12 < release_edge)
      @(posedge clk);
    filler_on = 1;
    fillers_before = fillers_on_macro;
    arrival = -1;
    last_record = commands[key_of(qid, originals[EDGE_COMMANDS - 1].cid)];
    while (cycle < release_edge + edge_response_lead + 40) begin
      @(posedge clk);
      if (arrival < 0 && rsp_out_valid === 1'b1 && model.rsp_shown_tag == int'(tags[EDGE_COMMANDS - 1]))
        arrival = cycle;
      if (last_record.response_edge >= 0)
        rsp_hold_after = -1;
    end
    filler_on = 0;
    filler_fallback = 0;
    rsp_hold_after = -1;
    wait_host_idle();
    if (fillers_on_macro - fillers_before < edge_fillers_least)
      edge_fillers_least = fillers_on_macro - fillers_before;
    // the next release lets the last response reach rsp_out one cycle early
    if (arrival >= 0)
      edge_response_lead = arrival - release_edge + 1;

    if (!at_edge) begin
      // a new command that the model adopted from cmd_out has been reported already
      wait_decided(trigger);
      if (decision_present(trigger.decision) && !trigger.decision.all_kind(OUT_REPLAY) &&
          !(trigger.decision.observed && trigger.decision.all_kind(OUT_NEW)))
        model.error({"short_window: the model did not take the resend at an age of 0 as a replay: ",
                     trigger.decision.describe()});
      if (last_record.done_edge > trigger.decision.last_cycle)
        edge_queued++;
      edge_replays++;
      settle_backend();
      return;
    end

    certified = 0;
    late = 0;
    foreach (originals[i]) begin
      command_record record;
      record = commands[key_of(qid, originals[i].cid)];
      before_edge.push_back(record.response_edge >= 0 && record.response_edge <= last_response);
      if (before_edge[i]) begin
        certified++;
        if (record.done_edge > edge_origin_low + edge_number * length)
          late++;
      end
    end
    edge_certified += certified;
    edge_late += late;

    // resent at an age of 1, all sent as new
    while (model.epoch_low(cycle) < edge_number)
      @(posedge clk);
    foreach (originals[i]) begin
      capsule_job job;
      job = copy_job(originals[i]);
      send(job);
      resends.push_back(job);
    end
    foreach (resends[i]) begin
      wait_decided(resends[i]);
      if (before_edge[i] && decision_present(resends[i].decision) && !resends[i].decision.all_kind(OUT_NEW))
        model.error({"short_window: the model did not take the resend at an age of 1 as new: ",
                     resends[i].decision.describe()});
    end
    foreach (resends[i]) begin
      int waited;
      waited = 0;
      while (decision_present(resends[i].decision) && !resends[i].decision.observed && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (before_edge[i] && decision_present(resends[i].decision) && resends[i].decision.observed)
        edge_resent_new++;
    end
    $display("short_window: epoch edge %0d, %0d completions on tag macro %0d, the last in place %0d of the pending list: rsp_out_ready low until edge %0d, last response accepted at edge %0d, the edge between cycles %0d and %0d; %0d responses accepted before the edge",
             edge_number % 32, EDGE_COMMANDS, macro, last_slot, release_edge, last_record.response_edge,
             edge_origin_low + edge_number * length, edge_origin_high + edge_number * length, certified);
    settle_backend();
  endtask

  task automatic test_short_window();
    longint flush_edge;
    int forwards;
    int trial_macros[EDGE_TRIALS];
    int epochs;
    bit flushed;
    // the bursts' queues
    add_queue(8'd44, 16'd255, 16'h2C2C, 16'd255);
    add_queue(8'd45, 16'd1023, 16'h2D2D, 16'd1023);
    reg_write(ADDR_EPOCH_LEN, 32'd4096);
    enable_engine();
    set_directed_knobs();
    edge_next_cid = 0;

    // every done entry expires, and two epoch edges later the table is empty
    reg_write(ADDR_WINDOW, 32'd0);
    calibrate_epoch();
    edge_origin_low = model.epoch_origin - model.epoch_uncertainty;
    edge_origin_high = model.epoch_origin + model.epoch_uncertainty;
    // wide, so that the first reads go back to back across the edge
    edge_old_request = edge_origin_low - 100;
    edge_new_request = edge_origin_high;
    flush_edge = model.epoch_high(cycle) + 2;
    flushed = 0;

    // the edge bracketed, and the last done write of a burst in every place
    // of the pending list resent from the queue, in the epochs whose number
    // is 2 or 3 modulo 4
    forwards = 0;
    for (epochs = 0; epochs < 16; epochs++) begin
      if (!flushed && model.epoch_low(cycle) >= flush_edge) begin
        reg_write(ADDR_WINDOW, 32'd1);
        flushed = 1;
      end
      while (flushed && forwards < 8 && model.epoch_low(cycle) % 4 >= 2 && epoch_certain(1500)) begin
        edge_trial(2 + forwards % 6, forwards % 2, forwards, 0);
        forwards++;
      end
      if (flushed && forwards >= 8 && edge_new_request - edge_old_request <= 3)
        break;
      edge_bracket_read();
    end
    $display("short_window: %0d EPOCH reads in %0d epochs, the nearest requests to the epoch edge %0d cycles apart, the old-epoch request %0d to %0d cycles before the edge",
             edge_reads, epochs, edge_new_request - edge_old_request, edge_origin_low - edge_old_request,
             edge_origin_high - edge_old_request);
    $display("short_window: %0d resends at an age of 0 with their last beat at their response edge, replayed", edge_replays);
    if (forwards < 8)
      model.error($sformatf("short_window: only %0d of 8 resends from the queue in epochs 2 and 3 modulo 4", forwards));

    // completions whose done writes land after the epoch edge, on tag
    // macros whose sets the trials before used least
    trial_macros = '{0, 1, 5};
    for (int trial = 0; trial < EDGE_TRIALS; trial++)
      edge_trial(trial_macros[trial], trial_macros[trial], 1 + 3 * trial, 1);
    $display("short_window: %0d responses accepted before their epoch edge, %0d resends of them at an age of 1 sent as new; at least %0d capsules allocated on the burst's tag macro in each trial",
             edge_certified, edge_resent_new, edge_fillers_least);
    // fewer capsules on the macro let the done writes catch up with their responses
    if (edge_fillers_least < 10)
      model.error($sformatf("short_window: only %0d capsules allocated on the tag macro of a burst", edge_fillers_least));
    if (macro_views.size() == TAG_MACROS) begin
      $display("short_window: %0d resends at an age of 0 decided before their done write, %0d done writes after the earliest epoch edge",
               edge_queued, edge_late);
      if (edge_queued == 0 || edge_late == 0)
        model.error("short_window: no resend met a queued done write, or no done write came after the epoch edge");
    end
    if (edge_certified < EDGE_TRIALS)
      model.error("short_window: too few responses accepted before their epoch edge");
    reg_write(ADDR_WINDOW, 32'd8);
    drain_traffic();
    check_after_traffic();
  endtask

  // faulty capsules back to back with good ones at the full rate, checked
  // SQE and tag at cmd_out (review finding R1), and stray completions.
  task automatic test_errors();
    capsule_job good[$];
    capsule_job job;
    completion_job cpl;
    completion_job second;
    bit [10:0] tag;
    setup_random_queues(6);
    add_queue(8'd3, 16'd31, 16'h0303, 16'd31);
    enable_engine();
    junk_idle = 1;

    // every faulty kind between good capsules, back to back
    backend_auto = 1;
    backend_delay_min = 10;
    backend_delay_max = 100;
    for (int round = 0; round < 4; round++)
      for (int kind = 0; kind <= 8; kind++) begin
        job = command_job(random_queue(), 16'(random_word()));
        send(job);
        good.push_back(job);
        send(faulty_job(random_queue(), kind));
        if (kind % 3 == 0)
          send(copy_job(job));
      end
    wait_host_idle();
    foreach (good[i])
      expect_outcome(good[i], OUT_NEW, -1);

    // flag bits other than HDGSTF and bytes 76 to 95 are ignored
    begin
      bit [767:0] bytes;
      bytes = command_bytes(16'h0777);
      bytes[15:8] = 8'hFF;
      bytes[607:576] = crc32c_bytes(bytes, 72);
      job = make_job(8'd3, bytes, 3);
      send_expect(job, OUT_NEW, -1);
    end

    // random faulty mix under traffic
    digest_pct = 12;
    malformed_pct = 12;
    dup_pct = 15;
    back_to_back_dup_pct = 30;
    gen_gap_pct = 10;
    beat_gap_pct = 10;
    backend_stray_pct = 3;
    backend_double_pct = 5;
    random_traffic(3000);
    drain_traffic();

    // a second completion of a done tag is a stray; the replay keeps the first status
    backend_auto = 0;
    job = command_job(8'd3, 16'd20);
    send_and_wait(job);
    wait_backend(8'd3, 16'd20, tag);
    complete_and_wait(8'd3, 16'd20, completion_data(1, 0));
    send_completion(tag, completion_data(0, 1), CPL_STRAY, 0, second);
    wait_completion_accepted(second);
    wait_cycles(40);
    job = copy_job(job);
    send_expect(job, OUT_REPLAY, -1);
    wait_cycles(40);

    // two completions of one tag back to back: the second is a stray
    job = command_job(8'd3, 16'd21);
    send_and_wait(job);
    wait_backend(8'd3, 16'd21, tag);
    complete_command(8'd3, 16'd21, completion_data(1, 0), 0, cpl);
    send_completion(tag, completion_data(0, 0), CPL_STRAY, 0, second);
    wait_completion_accepted(second);
    wait_done(8'd3, 16'd21);
    job = copy_job(job);
    send_expect(job, OUT_REPLAY, -1);

    // completions for tags never allocated
    for (int i = 0; i < 6; i++) begin
      completion_job stray;
      stray = stray_completion();
      if (stray != null) begin
        backend_directed.push_back(stray);
        wait_completion_accepted(stray);
      end
    end
    drain_traffic();

    // replays of eight done commands on one tag macro, back to back, while
    // completions of eight more commands on that macro arrive back to back
    // with two strays, second completions of the replayed tags, after every
    // two: the replays keep the first records, and the replays of the newly
    // completed commands show theirs
    add_queue(8'd99, 16'd127, 16'h6363, 16'd127);
    backend_auto = 0;
    begin
      bit [15:0] cids[$];
      int ways[$];
      capsule_job replayed[$];
      capsule_job completed[$];
      bit [10:0] replayed_tags[$];
      longint start;
      int first_macro;
      // the first macro from a random one whose sets still take sixteen certain commands
      first_macro = random_range(0, 7);
      for (int step = 0; step < 8 && cids.size() < 16; step++)
        find_cids_on_macro(8'd99, (first_macro + step) % 8, 16, 0, 0, cids, ways);
      if (cids.size() < 16)
        model.error($sformatf("no tag macro takes 16 certain commands of queue 99 (the last gave %0d)", cids.size()));
      foreach (cids[i]) begin
        job = command_job(8'd99, cids[i]);
        send(job);
        if (i < 8)
          replayed.push_back(job);
        else
          completed.push_back(job);
      end
      foreach (replayed[i]) begin
        expect_sent_way(replayed[i], ways[i]);
        wait_backend(8'd99, replayed[i].cid, tag);
        replayed_tags.push_back(tag);
        complete_command(8'd99, replayed[i].cid, completion_data(chance(50), chance(50)), 0, cpl);
      end
      foreach (completed[i])
        expect_sent_way(completed[i], ways[8 + i]);
      foreach (replayed[i])
        wait_done(8'd99, replayed[i].cid);

      for (int r = 0; r < 3; r++)
        foreach (replayed[i])
          send(copy_job(replayed[i]));
      start = cycle + 8;
      foreach (completed[i]) begin
        complete_command(8'd99, completed[i].cid, completion_data(chance(50), chance(50)), start, cpl);
        if (i % 2 == 1)
          for (int s = 0; s < 2; s++)
            send_completion(replayed_tags[(i + s) % 8], completion_data(1, 0), CPL_STRAY, start, second);
      end
      wait_host_idle();
      foreach (completed[i])
        wait_done(8'd99, completed[i].cid);
      foreach (completed[i]) begin
        job = copy_job(completed[i]);
        send_expect(job, OUT_REPLAY, -1);
      end
    end
    drain_traffic();
    check_after_traffic();
  endtask

  // all four ways in flight: the command waits and holds the capsules behind
  // it; then a way becomes done and is taken. Eviction takes the done way of
  // greatest age, the lowest-numbered on a tie.
  task automatic test_fullset();
    bit [15:0] cids[$];
    capsule_job ways[$];
    capsule_job waiting;
    capsule_job behind[$];
    longint accepted_before;
    int set_index;
    active_queues.delete();
    add_queue(8'd4, 16'd255, 16'h0404, 16'd255);
    add_queue(8'd5, 16'd255, 16'h0505, 16'd255);
    add_queue(8'd6, 16'd255, 16'h0606, 16'd255);
    set_shortest_epoch();
    enable_engine();
    backend_auto = 0;

    set_index = quiet_set();
    cids_of_set(8'd4, set_index, 5, cids);
    fill_set(8'd4, cids, ways);
    waiting = command_job(8'd4, cids[4]);
    send(waiting);
    for (int i = 0; i < 12; i++) begin
      capsule_job job;
      job = command_job(8'd6, 16'(1000 + i));
      send(job);
      behind.push_back(job);
    end
    wait_cycles(300);
    accepted_before = capsules_accepted;
    wait_cycles(200);
    if (capsules_accepted != accepted_before)
      model.error($sformatf("cap_in accepted %0d capsules while a command waited for a full set",
                            capsules_accepted - accepted_before));
    if (!decision_present(waiting.decision) || !waiting.decision.all_waited())
      model.error("the fifth command of a full set did not wait");
    if (commands_sent != 4)
      model.error($sformatf("%0d commands left cmd_out while a full set blocked the lookup, expected 4", commands_sent));
    begin
      completion_job cpl;
      complete_command(8'd4, cids[2], completion_data(0, 0), 0, cpl);
    end
    expect_sent_way(waiting, 2);
    foreach (behind[i])
      expect_outcome(behind[i], OUT_NEW, -1);
    drain_traffic();

    // eviction by age: way 3 done an epoch before the others
    set_index = (set_index + 77) % NUM_SETS;
    cids_of_set(8'd5, set_index, 7, cids);
    ways.delete();
    backend_auto = 0;
    fill_set(8'd5, cids, ways);
    wait_epoch_certain(400);
    complete_and_wait(8'd5, cids[3], completion_data(0, 0));
    wait_next_epoch(400);
    for (int w = 0; w < 3; w++)
      complete_and_wait(8'd5, cids[w], completion_data(0, 0));
    wait_epoch_certain(200);
    waiting = command_job(8'd5, cids[4]);
    send_expect(waiting, OUT_NEW, 3);
    expect_sent_way(waiting, 3);
    complete_and_wait(8'd5, cids[4], completion_data(0, 0));
    wait_epoch_certain(200);
    waiting = command_job(8'd5, cids[5]);
    send_expect(waiting, OUT_NEW, 0);
    expect_sent_way(waiting, 0);
    drain_traffic();

    // a command leaves a full set while one capsule waits behind it; the
    // capsules after that one start a cycle later in each trial, so that in
    // some trial the next lookup request arrives as the waiting one is taken.
    // Each released command takes way 0 and is the next one completed.
    begin
      int avoid[$];
      int next_other;
      bit [15:0] held_cid;
      backend_auto = 0;
      set_index = quiet_set();
      avoid.push_back(set_index);
      cids_of_set(8'd4, set_index, 34, cids);
      fill_set(8'd4, cids, ways);
      held_cid = cids[0];
      next_other = 3000;
      for (int trial = 0; trial < 30; trial++) begin
        capsule_job job;
        completion_job cpl;
        longint start;
        waiting = command_job(8'd4, cids[4 + trial]);
        send(waiting);
        job = certain_new_command(8'd6, next_other, avoid);
        if (job_present(job))
          send(job);
        wait_host_idle();
        wait_cycles(30);
        complete_command(8'd4, held_cid, completion_data(0, 0), 0, cpl);
        wait_completion_accepted(cpl);
        start = cycle + longint'(trial);
        for (int i = 0; i < 3; i++) begin
          job = certain_new_command(8'd6, next_other, avoid);
          if (job_present(job)) begin
            job.not_before = start;
            send(job);
          end
        end
        expect_sent_way(waiting, 0);
        wait_host_idle();
        held_cid = cids[4 + trial];
      end
    end
    drain_traffic();
    check_after_traffic();
  endtask

  // sweeper with a short window and the shortest epoch under full traffic:
  // a late free must not hit a new allocation (review finding R2), and every
  // aged entry is freed within the epoch (review finding R11).
  task automatic test_sweeper();
    setup_random_queues(8);
    reg_write(ADDR_EPOCH_LEN, 32'd100);
    reg_check(ADDR_EPOCH_LEN);
    reg_write(ADDR_WINDOW, 32'd1);
    calibrate_epoch();
    enable_engine();
    cid_space = 20;
    dup_pct = 35;
    back_to_back_dup_pct = 10;
    conflict_pct = 3;
    avoid_ambiguity = 0;
    backend_delay_min = 10;
    backend_delay_max = 900;
    random_traffic(3 * 4096);

    // every done entry expired at once: entries flip between done and in
    // flight on a few CIDs while the sweeper frees them (R2)
    gen_on = 1;
    reg_write(ADDR_WINDOW, 32'd0);
    cid_space = 3;
    dup_pct = 50;
    back_to_back_dup_pct = 0;
    conflict_pct = 0;
    backend_delay_min = 0;
    backend_delay_max = 12;
    wait_cycles(6000);
    cid_space = 20;
    dup_pct = 35;
    backend_delay_max = 900;
    reg_write(ADDR_WINDOW, 32'd2);
    wait_cycles(2048);
    drain_traffic();
    wait_cycles(3 * 4096);
    check_after_traffic();
    reg_check(ADDR_EPOCH);

    // R11: with a window of 31 an entry is freed in the one epoch where its
    // age is 31; 32 epochs after it became done its age reads 0 again, and
    // its duplicate must be a new command, not a replay
    reg_write(ADDR_WINDOW, 32'd31);
    begin
      capsule_job original;
      capsule_job duplicate;
      bit [7:0] qid;
      qid = active_queues[0];
      wait_epoch_certain(600);
      original = command_job(qid, 16'h7777);
      send_expect(original, OUT_NEW, -1);
      complete_and_wait(qid, 16'h7777, completion_data(0, 0));
      for (int e = 0; e < 32; e++)
        wait_next_epoch(600);
      duplicate = copy_job(original);
      send_expect(duplicate, OUT_NEW, -1);
    end
    drain_traffic();
    check_counters();

    // a window of 0 has every done entry freed within an epoch. Way 0 of each
    // set below lies on tag macro set[2:0], one set per macro; once freed, it
    // is the free way that another command of the set takes, and CNT_FREED
    // stays still while nothing completes
    begin
      bit [7:0] qid;
      bit [15:0] cids[$];
      int ways[$];
      capsule_job placed[$];
      bit [31:0] freed_before;
      bit [31:0] freed_after;
      longint t_request;
      longint t_ack;
      qid = active_queues[0];
      for (int m = 0; m < 8; m++) begin
        cids_on_macro(qid, m, 1, 16'h5000, 1, cids, ways);
        if (cids.size() > 0) begin
          placed.push_back(command_job(qid, cids[0]));
          send(placed[placed.size() - 1]);
        end
      end
      foreach (placed[i])
        expect_sent_way(placed[i], 0);
      foreach (placed[i])
        wait_done(qid, placed[i].cid);
      reg_write(ADDR_WINDOW, 32'd0);
      for (int e = 0; e < 2; e++)
        wait_next_epoch(600);
      reg_read(ADDR_COUNTERS + 16'(4 * CNT_FREED), freed_before, t_request, t_ack);
      for (int e = 0; e < 2; e++)
        wait_next_epoch(600);
      reg_read(ADDR_COUNTERS + 16'(4 * CNT_FREED), freed_after, t_request, t_ack);
      if (freed_after != freed_before)
        model.error($sformatf("CNT_FREED went from %0d to %0d over two epochs with every entry freed and no traffic",
                              freed_before, freed_after));
      reg_check(ADDR_COUNTERS + 16'(4 * CNT_FREED));
      foreach (placed[i]) begin
        capsule_job job;
        int set_index;
        set_index = int'(set_hash(qid, placed[i].cid));
        cids_of_set(qid, set_index, 4, cids);
        job = null;
        foreach (cids[c])
          if (!job_present(job) && cids[c] != placed[i].cid && model.find_way(qid, cids[c]) < 0)
            job = command_job(qid, cids[c]);
        if (job_present(job)) begin
          send_expect(job, OUT_NEW, 0);
          expect_sent_way(job, 0);
        end
      end
    end
    drain_traffic();
    check_counters();
  endtask

  // postings back to back on one queue across the pointer wrap, a one-entry
  // queue, a full-size queue and two queues at one address in both banks.
  task automatic test_wrap();
    capsule_job job;
    active_queues.delete();
    add_queue(8'd10, 16'd0, 16'h00AA, 16'd0);
    add_queue(8'd200, 16'hFFFF, 16'hBEEF, 16'hFFFF);
    reg_write(ADDR_SQ_CTX + 16'(8 * 200) + 16'd4, 32'h0000_FFF9);
    reg_write(ADDR_CQ_CTX + 16'(8 * 200) + 16'd4, 32'h0000_FFFA);
    add_queue(8'd72, 16'd2, 16'h0048, 16'd1);
    add_queue(8'd5, 16'd7, 16'h0005, 16'd3);
    reg_write(ADDR_CQ_CTX + 16'(8 * 5) + 16'd4, 32'h0001_0002);
    enable_engine();

    // back-to-back completions of one queue, in order and out of order
    foreach (active_queues[q]) begin
      backend_auto = 0;
      for (int i = 0; i < 14; i++) begin
        job = command_job(active_queues[q], 16'(300 + i));
        send(job);
      end
      wait_host_idle();
      wait_cycles(30);
      backend_in_order = (q % 2) == 0;
      backend_delay_min = 0;
      backend_delay_max = 0;
      release_backend_pool();
      backend_auto = 1;
      drain_traffic();
      check_queue_contexts(active_queues[q]);
    end

    // both banks at one address, interleaved back to back
    backend_auto = 0;
    for (int i = 0; i < 24; i++) begin
      job = command_job((i % 2 == 1) ? 8'd200 : 8'd72, 16'(400 + i));
      send(job);
    end
    wait_host_idle();
    wait_cycles(30);
    backend_in_order = 1;
    release_backend_pool();
    backend_auto = 1;
    drain_traffic();

    // replays and completions mixed on the wrapping queues
    backend_in_order = 0;
    cid_space = 16;
    dup_pct = 40;
    backend_delay_min = 0;
    backend_delay_max = 40;
    random_traffic(2500);
    drain_traffic();
    check_after_traffic();
  endtask

  // random stalls on both output ports, cmd_out_ready low for 30 cycles under
  // full input (review finding R4), and a replay decided during a stall whose
  // way is then taken by a new command.
  task automatic test_backpressure();
    bit [15:0] cids[$];
    capsule_job ways[$];
    capsule_job duplicate;
    capsule_job newcomer;
    completion_job cpl;
    int set_index;
    setup_random_queues(8);
    enable_engine();
    dup_pct = 25;
    conflict_pct = 3;
    beat_gap_pct = 15;
    gen_gap_pct = 10;
    cmd_ready_pct = 55;
    rsp_ready_pct = 55;
    backend_delay_min = 5;
    backend_delay_max = 300;
    backend_gap_pct = 30;
    random_traffic(4000);
    drain_traffic();

    // R4: new commands at full input, cmd_out_ready low for 30 cycles, then the
    // backlog must drain so that later commands meet the latency bound
    beat_gap_pct = 0;
    gen_gap_pct = 0;
    dup_pct = 0;
    conflict_pct = 0;
    backend_gap_pct = 0;
    backend_delay_min = 20;
    backend_delay_max = 200;
    gen_on = 1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(200);
      cmd_ready_low_until = cycle + 30;
      wait_cycles(30);
    end
    wait_cycles(300);
    gen_on = 0;

    // long rsp_out stall with completions offered back to back
    dup_pct = 25;
    backend_delay_min = 0;
    backend_delay_max = 20;
    gen_on = 1;
    rsp_ready_low_until = cycle + 400;
    wait_cycles(800);
    drain_traffic();

    // a replay decided while rsp_out is stalled keeps the old completion when
    // its way is given to a new command that completes at once
    add_queue(8'd9, 16'd63, 16'h0909, 16'd63);
    set_index = quiet_set();
    cids_of_set(8'd9, set_index, 5, cids);
    backend_auto = 0;
    fill_set(8'd9, cids, ways);
    for (int w = 0; w < 4; w++)
      complete_and_wait(8'd9, cids[w], completion_data(w == 0, 0));
    rsp_ready_low_until = cycle + 200;
    duplicate = copy_job(ways[0]);
    send_expect(duplicate, OUT_REPLAY, -1);
    newcomer = command_job(8'd9, cids[4]);
    send_expect(newcomer, OUT_NEW, 0);
    complete_command(8'd9, cids[4], completion_data(0, 1), 0, cpl);
    drain_traffic();
    check_after_traffic();
  endtask

  // commands with the next CIDs, the active queues in turn
  task automatic send_in_order(int count);
    for (int i = 0; i < count; i++) begin
      bit [7:0] qid;
      qid = active_queues[i % active_queues.size()];
      send(command_job(qid, next_cid[qid]));
      next_cid[qid] = next_cid[qid] + 1;
    end
  endtask

  // in-order CIDs on one queue and on many queues at the full rates (review
  // finding R6).
  task automatic test_inorder();
    real cmd_interval;
    real cpl_interval;
    for (int pass = 0; pass < 2; pass++) begin
      active_queues.delete();
      if (pass == 0)
        active_queues.push_back(8'd3);
      else
        for (int q = 0; q < 16; q++)
          active_queues.push_back(8'(16 * q + 1));
      foreach (active_queues[i]) begin
        setup_queue(active_queues[i], 16'd511, 16'(active_queues[i]), 16'd511);
        next_cid[active_queues[i]] = 0;
      end
      if (pass == 0)
        enable_engine();
      cid_space = (pass == 0) ? 512 : 64;

      // first half held at the backend
      backend_auto = 0;
      send_in_order(200);
      wait_host_idle();
      wait_cycles(20);

      // second half in order while the first half completes in order
      window_capsules.delete();
      window_completions.delete();
      backend_in_order = 1;
      backend_delay_min = 0;
      backend_delay_max = 0;
      release_backend_pool();
      window_on = 1;
      backend_auto = 1;
      send_in_order(200);
      wait_host_idle();
      window_on = 0;
      cmd_interval = mean_interval(window_capsules);
      begin
        longint burst[$];
        foreach (window_completions[i])
          if (i < 200)
            burst.push_back(window_completions[i]);
        cpl_interval = mean_interval(burst);
      end
      $display("FIGURE inorder_%0s_cmd_interval_cycles %0.3f", (pass == 0) ? "one_queue" : "many_queues", cmd_interval);
      $display("FIGURE inorder_%0s_cpl_interval_cycles %0.3f", (pass == 0) ? "one_queue" : "many_queues", cpl_interval);
      if (cmd_interval > 3.0)
        model.error($sformatf("in-order capsule interval %0.3f cycles above 3.0", cmd_interval));
      if (cpl_interval > 2.0)
        model.error($sformatf("in-order completion interval %0.3f cycles above 2.0", cpl_interval));
      drain_traffic();
    end
    check_after_traffic();
  endtask

  // CTRL.ENABLE cleared with the four ways of one set in flight: the
  // completions that return while it is low are still posted, so once it is
  // set again a resend is replayed and the set takes a new command in a done
  // way. A completion taken after a core reset and before ENABLE is first set
  // is discarded, which the core_reset run checks.
  task automatic test_disable_inflight();
    bit [7:0] queues[$];
    bit [15:0] cids[$];
    bit [127:0] statuses[$];
    capsule_job held[$];
    capsule_job later[$];
    capsule_job resend;
    capsule_job set_command;
    completion_job returned[$];
    bit [31:0] counts_start[NUM_COUNTERS];
    bit [31:0] counts_held[NUM_COUNTERS];
    bit [31:0] counts_posted[NUM_COUNTERS];
    bit [31:0] counts_resumed[NUM_COUNTERS];
    int avoid[$];
    int next_other;
    int set_index;
    int waited;
    int later_sent;
    int later_accepted;
    string arrival;
    longint responses_before;
    longint replay_first;
    longint set_command_first;
    set_index = 'h029;
    queues = '{8'd231, 8'd6, 8'd195, 8'd115};
    cids = '{16'h0391, 16'h0482, 16'h06FE, 16'h09D3};
    statuses.push_back(completion_data(0, 0));
    statuses.push_back(completion_data(1, 0));
    statuses.push_back(completion_data(1, 1));
    statuses.push_back(completion_data(1, 0));
    active_queues.delete();
    add_queue(8'd231, 16'd63, 16'h00E7, 16'd63);
    add_queue(8'd6, 16'd31, 16'h0006, 16'd31);
    add_queue(8'd195, 16'd127, 16'h00C3, 16'd127);
    add_queue(8'd115, 16'd15, 16'h0073, 16'd15);
    add_queue(8'd29, 16'd255, 16'h001D, 16'd255);
    enable_engine();
    set_directed_knobs();
    foreach (queues[i])
      if (int'(set_hash(queues[i], cids[i])) != set_index)
        model.error($sformatf("disable_inflight: qid %0d cid 0x%04h hashes to set 0x%03h, not 0x%03h", queues[i],
                              cids[i], set_hash(queues[i], cids[i]), set_index));
    if (int'(set_hash(8'd29, 16'h0B8C)) != set_index)
      model.error("disable_inflight: qid 29 cid 0x0B8C is not in set 0x029");
    read_counters(counts_start);

    // four commands of set 0x029 in ways 0 to 3, held at the backend
    foreach (queues[i]) begin
      capsule_job job;
      bit [10:0] tag;
      job = command_job(queues[i], cids[i]);
      send_expect(job, OUT_NEW, i);
      expect_sent_way(job, i);
      wait_backend(queues[i], cids[i], tag);
      if (tag != make_tag(i, set_index))
        model.error($sformatf("disable_inflight: qid %0d cid 0x%04h left cmd_out with tag 0x%03h, expected 0x%03h",
                              queues[i], cids[i], tag, make_tag(i, set_index)));
      held.push_back(job);
    end
    read_counters(counts_held);
    expect_counter_rise("disable_inflight, four commands of set 0x029", CNT_CMD_SENT, "commands", counts_start,
                        counts_held, 4);
    check_counters();

    // ENABLE cleared, then the four completions returned, success and errors
    reg_write(ADDR_CTRL, 32'd0);
    reg_check(ADDR_CTRL);
    wait_epoch_certain(4000);
    responses_before = responses_sent;
    foreach (queues[i]) begin
      completion_job cpl;
      complete_command(queues[i], cids[i], statuses[i], 0, cpl);
      returned.push_back(cpl);
    end
    foreach (returned[i])
      wait_completion_accepted(returned[i]);
    waited = 0;
    while (responses_sent - responses_before < 4 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (responses_sent - responses_before != 4)
      model.error($sformatf("disable_inflight: %0d of 4 responses posted at rsp_out within 1000 cycles of the completions that cpl_in accepted while CTRL.ENABLE was low",
                            responses_sent - responses_before));
    foreach (queues[i]) begin
      int key;
      key = key_of(queues[i], cids[i]);
      if (commands.exists(key) && commands[key].response_edge >= 0)
        $display("disable_inflight: qid %0d cid 0x%04h tag 0x%03h, completion accepted at cycle %0d with CTRL.ENABLE low, response accepted at rsp_out at cycle %0d",
                 queues[i], cids[i], commands[key].tag, commands[key].cpl_edge, commands[key].response_edge);
      else
        model.error($sformatf("disable_inflight: no response at rsp_out for the completion of qid %0d cid 0x%04h accepted while CTRL.ENABLE was low",
                              queues[i], cids[i]));
    end
    wait_cycles(40);
    read_counters(counts_posted);
    expect_counter_rise("disable_inflight, completions with CTRL.ENABLE low", CNT_CPL_POSTED, "responses", counts_held,
                        counts_posted, 4);
    expect_counter_rise("disable_inflight, completions with CTRL.ENABLE low", CNT_CPL_DISCARD, "completions",
                        counts_held, counts_posted, 0);
    expect_counter_rise("disable_inflight, completions with CTRL.ENABLE low", CNT_CPL_STRAY, "completions", counts_held,
                        counts_posted, 0);
    check_counters();

    // ENABLE set again: the resend of the first command with its own SQE is replayed
    enable_engine();
    reg_check(ADDR_CTRL);
    resend = copy_job(held[0]);
    send(resend);
    replay_first = -1;
    waited = 0;
    while (replay_first < 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
      if (decision_present(resend.decision))
        if (resend.decision.observed)
          replay_first = cycle - 1;
    end
    if (replay_first < 0) begin
      arrival = "not accepted at cap_in";
      if (decision_present(resend.decision))
        arrival = $sformatf("last beat at cycle %0d", resend.decision.last_cycle);
      model.error($sformatf("disable_inflight: the resend of qid 231 cid 0x0391 (%s) was not replayed at rsp_out within 2000 cycles",
                            arrival));
    end
    else begin
      expect_outcome(resend, OUT_REPLAY, -1);
      $display("disable_inflight: resend of qid 231 cid 0x0391, last beat at cycle %0d, replayed at rsp_out from cycle %0d",
               resend.decision.last_cycle, replay_first);
    end

    // a new command of the set takes the done way 0; ten of other sets follow it
    avoid.push_back(set_index);
    next_other = 'h2000;
    for (int i = 0; i < 10; i++) begin
      capsule_job job;
      job = certain_new_command((i % 5 == 4) ? 8'd29 : queues[i % 5], next_other, avoid);
      if (job_present(job))
        later.push_back(job);
    end
    set_command = command_job(8'd29, 16'h0B8C);
    send(set_command);
    foreach (later[i])
      send(later[i]);
    set_command_first = -1;
    later_sent = 0;
    waited = 0;
    while ((set_command_first < 0 || later_sent < later.size()) && waited < 3000) begin
      @(negedge clk);
      waited++;
      if (set_command_first < 0 && decision_present(set_command.decision))
        if (set_command.decision.observed)
          set_command_first = cycle - 1;
      later_sent = 0;
      foreach (later[i])
        if (decision_present(later[i].decision))
          if (later[i].decision.observed)
            later_sent++;
    end
    if (later.size() != 10)
      model.error($sformatf("disable_inflight: only %0d of 10 commands of other sets found", later.size()));
    if (set_command_first < 0) begin
      arrival = "not accepted at cap_in";
      if (decision_present(set_command.decision))
        arrival = $sformatf("last beat at cycle %0d", set_command.decision.last_cycle);
      later_accepted = 0;
      foreach (later[i])
        if (later[i].accepted)
          later_accepted++;
      model.error($sformatf("disable_inflight: the new command qid 29 cid 0x0B8C of set 0x029 (%s) did not leave cmd_out within 3000 cycles; cap_in_ready %b, %0d of %0d later capsules accepted",
                            arrival, cap_in_ready, later_accepted, later.size()));
    end
    else begin
      expect_outcome(set_command, OUT_NEW, 0);
      if (set_command.decision.observed_way != 0)
        model.error($sformatf("disable_inflight: the new command of set 0x029 took way %0d, expected the done way 0",
                              set_command.decision.observed_way));
      $display("disable_inflight: new command qid 29 cid 0x0B8C, last beat at cycle %0d, at cmd_out from cycle %0d in way %0d",
               set_command.decision.last_cycle, set_command_first, set_command.decision.observed_way);
    end
    if (later_sent != later.size())
      model.error($sformatf("disable_inflight: %0d of %0d new commands of other sets left cmd_out within 3000 cycles",
                            later_sent, later.size()));
    foreach (later[i])
      if (decision_present(later[i].decision))
        if (later[i].decision.observed)
          expect_outcome(later[i], OUT_NEW, -1);
    read_counters(counts_resumed);
    expect_counter_rise("disable_inflight, after CTRL.ENABLE was set again", CNT_REPLAY, "replays", counts_posted,
                        counts_resumed, 1);
    expect_counter_rise("disable_inflight, after CTRL.ENABLE was set again", CNT_DUP_DROP, "drops", counts_posted,
                        counts_resumed, 0);
    expect_counter_rise("disable_inflight, after CTRL.ENABLE was set again", CNT_SET_FULL, "waits", counts_posted,
                        counts_resumed, 0);
    expect_counter_rise("disable_inflight, after CTRL.ENABLE was set again", CNT_CID_CONFLICT, "conflicts",
                        counts_posted, counts_resumed, 0);
    expect_counter_rise("disable_inflight, after CTRL.ENABLE was set again", CNT_CMD_SENT, "commands", counts_posted,
                        counts_resumed, 11);
    expect_counter_rise("disable_inflight, whole test", CNT_CPL_DISCARD, "completions", counts_start, counts_resumed, 0);
    if (set_command_first < 0 || later_sent != later.size()) begin
      $display("disable_inflight: stopped with commands stuck at cap_in");
      return;
    end
    check_counters();
    drain_traffic();
    check_after_traffic();
  endtask

  // core reset alone in mid traffic, with a full set waiting and a register
  // access in flight; accesses in the first cycle after it; retries of the
  // lost commands are new (review finding R5, R12).
  task automatic test_core_reset();
    bit [15:0] cids[$];
    capsule_job lost[$];
    capsule_job waiting;
    capsule_job job;
    completion_job stale;
    bit [31:0] data;
    longint t_request;
    longint t_ack;
    bit done;
    int set_index;
    bit [10:0] stale_tag;
    setup_random_queues(8);
    add_queue(8'd11, 16'd63, 16'h0B0B, 16'd63);
    reg_write(ADDR_WINDOW, 32'd5);
    enable_engine();
    dup_pct = 20;
    backend_delay_min = 100;
    backend_delay_max = 800;
    random_traffic(1500);

    // a full set with a fifth command waiting
    set_index = quiet_set();
    cids_of_set(8'd11, set_index, 5, cids);
    backend_auto = 0;
    wait_host_idle();
    for (int w = 0; w < 5; w++) begin
      job = command_job(8'd11, cids[w]);
      send(job);
      lost.push_back(job);
    end
    gen_on = 1;
    wait_cycles(200);
    stale_tag = (backend_pool.size() > 0) ? backend_pool[0].tag : 11'd0;

    // reset in mid traffic and in mid register access
    fork
      reg_access(0, ADDR_COUNTERS + 16'(4 * CNT_CMD_SENT), 0, data, t_request, t_ack, done);
      begin
        @(posedge reg_clk);
        #0.5;
        assert_core_reset();
        repeat (20) @(posedge clk);
        release_core_reset();
      end
    join
    if (!done || data != 32'd0)
      model.error($sformatf("counter read cut by the core reset: done %0d data %0d, expected 0 after the clear", done, data));

    // no traffic waits behind the reset this time: the first-cycle accesses come next
    setup_queue(8'd11, 16'd63, 16'h0B0B, 16'd63);
    foreach (active_queues[i])
      if (active_queues[i] != 8'd11)
        setup_queue(active_queues[i], 16'd127, 16'(active_queues[i]), 16'd127);
    enable_engine();
    drain_traffic();

    // a capsule, a completion of a command sent before the reset and a
    // context write in the first cycle after the reset
    hold_core_reset(20);
    job = copy_job(lost[4]);
    send(job);
    send_completion(stale_tag, completion_data(0, 0), CPL_DISCARD, 0, stale);
    release_core_reset_with_write(ADDR_SQ_CTX + 16'(8 * 255), {16'h55AA, 16'd9});
    wait_init_done();
    wait_completion_accepted(stale);
    reg_check(ADDR_COUNTERS + 16'(4 * CNT_CPL_DISCARD));
    reg_check(ADDR_WINDOW);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_EPOCH_LEN);
    reg_check(ADDR_SQ_CTX + 16'(8 * 255));
    if (job.accepted)
      model.error("capsule accepted before CTRL.ENABLE was set");
    active_queues.delete();
    add_queue(8'd11, 16'd63, 16'h0B0B, 16'd63);
    active_queues.push_back(8'd255);
    reg_write(ADDR_CQ_CTX + 16'(8 * 255), 32'd3);
    enable_engine();

    // the lost commands are new; the set that was full takes them at once
    expect_outcome(job, OUT_NEW, 0);
    for (int w = 0; w < 3; w++) begin
      capsule_job retry;
      retry = copy_job(lost[w]);
      send_expect(retry, OUT_NEW, w + 1);
    end
    backend_auto = 1;
    for (int i = 0; i < 6; i++)
      send(command_job(8'd255, 16'(i)));
    drain_traffic();
    check_after_traffic();

    // a queue set-up written in the first cycle after a reset survives the
    // clear at the other end of the context address range
    hold_core_reset(20);
    release_core_reset_with_write(ADDR_CQ_CTX, 32'd7);
    reg_write(ADDR_SQ_CTX, {16'h1234, 16'd7});
    active_queues.delete();
    active_queues.push_back(8'd0);
    enable_engine();
    backend_delay_min = 0;
    backend_delay_max = 50;
    for (int i = 0; i < 12; i++)
      send(command_job(8'd0, 16'(i)));
    drain_traffic();
    check_after_traffic();

    // a core reset entered at each cycle around a CID conflict, a dropped
    // duplicate, a malformed and a digest-error capsule: every counter reads
    // 0 after the clear, whatever counts were under way
    for (int offset = 0; offset < 18; offset++) begin
      capsule_job original;
      capsule_job conflict;
      bit [10:0] tag;
      setup_queue(8'd12, 16'd63, 16'h0C0C, 16'd63);
      enable_engine();
      backend_auto = 0;
      original = command_job(8'd12, 16'd40);
      send_and_wait(original);
      wait_backend(8'd12, 16'd40, tag);
      conflict = command_job(8'd12, 16'd40);
      send(conflict);
      send(copy_job(original));
      send(faulty_job(8'd12, 0));
      send(faulty_job(8'd12, 8));
      wait_accepted(conflict);
      repeat (offset) @(posedge clk);
      assert_core_reset();
      repeat (20) @(posedge clk);
      release_core_reset();
      wait_init_done();
      check_counters();
    end

    // the run goes on with ENABLE cleared while commands are in flight, from the cleared
    // engine: the sign-off bench takes twelve runs at most
    test_disable_inflight();
  endtask

  // register-port reset alone in mid traffic and in mid access, and an
  // access in its first cycle after (review finding R12).
  task automatic test_reg_reset();
    bit [31:0] data;
    longint t_request;
    longint t_ack;
    bit done;
    bit [7:0] idle_queue;
    setup_random_queues(8);
    idle_queue = 8'd253;
    foreach (active_queues[i])
      if (active_queues[i] == idle_queue)
        idle_queue = 8'd252;
    foreach (active_queues[i])
      if (active_queues[i] == idle_queue)
        idle_queue = 8'd251;
    reg_write(ADDR_WINDOW, 32'd12);
    enable_engine();
    dup_pct = 20;
    conflict_pct = 2;
    backend_delay_min = 20;
    backend_delay_max = 400;
    gen_on = 1;
    wait_cycles(600);

    for (int round = 0; round < 3; round++) begin
      bit write;
      bit [15:0] address;
      bit [31:0] value;
      write = round != 1;
      address = (round == 2) ? ADDR_SQ_CTX + 16'(8 * idle_queue) : ADDR_WINDOW;
      value = (round == 2) ? 32'hA5A5_0011 : 32'd9;
      fork
        reg_access(write, address, value, data, t_request, t_ack, done);
        begin
          repeat (round + 1) @(posedge reg_clk);
          #2.0;
          reg_abort = 1;
          reg_rst_n = 1'b0;
          reg_reset_fall_ns = $realtime;
          reg_req = 1'b0;
        end
      join
      // a write cut by the reset may or may not have taken effect
      if (write && !done)
        model.reg_write(address, value, t_request, cycle, 0);
      repeat (5) @(posedge reg_clk);
      #3.0;
      reg_rst_n = 1'b1;
      reg_abort = 0;
      // first reg_clk cycle after the reset
      reg_check(address);
      reg_check(ADDR_COUNTERS + 16'(4 * CNT_MALFORMED));
      if (write)
        reg_write(address, value);
      reg_check(address);
      wait_cycles(300);
    end
    gen_on = 0;
    drain_traffic();
    check_after_traffic();
    reg_check(ADDR_WINDOW);
    reg_check(ADDR_CTRL);
  endtask

  // every register: reset values, read and write, reserved bits, the
  // EPOCH_LEN minimum, read-only and unmapped addresses, CTRL.ENABLE.
  task automatic test_registers();
    bit [7:0] queues[$];
    bit [15:0] unmapped[$];
    capsule_job job;
    completion_job cpl;
    bit [31:0] data;
    longint t_request;
    longint t_ack;

    // reset values
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_WINDOW);
    reg_check(ADDR_EPOCH_LEN);
    reg_check(ADDR_EPOCH);
    check_counters();
    queues = '{8'd0, 8'd1, 8'd2, 8'd4, 8'd8, 8'd16, 8'd32, 8'd64, 8'd127, 8'd128, 8'd191, 8'd254, 8'd255};
    foreach (queues[i])
      check_queue_contexts(queues[i]);
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0050, 16'h0054, 16'h0100, 16'h0FFC, 16'h2000, 16'h2008,
                 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'd0);

    // read and write with every bit set, then cleared
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    reg_check(ADDR_WINDOW);
    reg_write(ADDR_WINDOW, 32'hFFFF_FFE5);
    reg_check(ADDR_WINDOW);
    reg_write(ADDR_WINDOW, 32'd0);
    reg_check(ADDR_WINDOW);
    reg_write(ADDR_WINDOW + 16'd3, 32'd17);
    reg_check(ADDR_WINDOW + 16'd1);
    reg_check(ADDR_WINDOW);

    // read-only registers ignore writes
    reg_write(ADDR_STATUS, 32'd0);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_EPOCH, 32'd17);
    reg_check(ADDR_EPOCH);
    for (int i = 0; i < NUM_COUNTERS; i++)
      reg_write(ADDR_COUNTERS + 16'(4 * i), 32'hFFFF_FFFF);
    check_counters();

    // EPOCH_LEN stores at least 4096
    begin
      bit [31:0] lengths[$];
      lengths = '{32'd0, 32'd1, 32'd100, 32'd4095, 32'd4096, 32'd4097, 32'h0001_2345, 32'hFFFF_FFFF, 32'd65536};
      foreach (lengths[i]) begin
        reg_write(ADDR_EPOCH_LEN, lengths[i]);
        reg_check(ADDR_EPOCH_LEN);
      end
    end

    // contexts: each word with every bit set, then a pattern naming its queue
    foreach (queues[i]) begin
      reg_write(ADDR_SQ_CTX + 16'(8 * queues[i]), 32'hFFFF_FFFF);
      reg_write(ADDR_SQ_CTX + 16'(8 * queues[i]) + 16'd4, 32'hFFFF_FFFF);
      reg_write(ADDR_CQ_CTX + 16'(8 * queues[i]), 32'hFFFF_FFFF);
      reg_write(ADDR_CQ_CTX + 16'(8 * queues[i]) + 16'd4, 32'hFFFF_FFFF);
      check_queue_contexts(queues[i]);
    end
    foreach (queues[i]) begin
      reg_write(ADDR_SQ_CTX + 16'(8 * queues[i]), {8'hA0, queues[i], 8'h50, ~queues[i]});
      reg_write(ADDR_SQ_CTX + 16'(8 * queues[i]) + 16'd4, {16'h0, 8'h3C, queues[i]});
      reg_write(ADDR_CQ_CTX + 16'(8 * queues[i]), {16'h0, 8'hC3, ~queues[i]});
      reg_write(ADDR_CQ_CTX + 16'(8 * queues[i]) + 16'd4, {15'h0, queues[i][0], queues[i], 8'h69});
    end
    foreach (queues[i])
      check_queue_contexts(queues[i]);

    // unmapped writes are ignored and alias nothing
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'd0);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_WINDOW);
    reg_check(ADDR_EPOCH_LEN);
    foreach (queues[i])
      check_queue_contexts(queues[i]);
    check_counters();

    // CTRL.ENABLE low: cap_in_ready low, completions discarded
    active_queues.delete();
    add_queue(8'd64, 16'd15, 16'h4040, 16'd15);
    reg_write(ADDR_SQ_CTX + 16'(8 * 64) + 16'd4, 32'd0);
    reg_write(ADDR_CQ_CTX + 16'(8 * 64) + 16'd4, 32'd0);
    job = command_job(8'd64, 16'd99);
    send(job);
    send_completion(11'h2A5, completion_data(0, 0), CPL_DISCARD, 0, cpl);
    wait_completion_accepted(cpl);
    wait_cycles(200);
    if (job.accepted)
      model.error("capsule accepted while CTRL.ENABLE is low");
    reg_check(ADDR_COUNTERS + 16'(4 * CNT_CPL_DISCARD));
    enable_engine();
    expect_outcome(job, OUT_NEW, 0);
    backend_delay_min = 0;
    backend_delay_max = 10;
    drain_traffic();
    reg_write(ADDR_CTRL, 32'd0);
    reg_check(ADDR_CTRL);
    job = command_job(8'd64, 16'd100);
    send(job);
    wait_cycles(100);
    if (job.accepted)
      model.error("capsule accepted after CTRL.ENABLE was cleared");
    reg_write(ADDR_CTRL, 32'd1);
    wait_accepted(job);
    drain_traffic();
    check_after_traffic();

    // the epoch advances every EPOCH_LEN cycles
    set_shortest_epoch();
    wait_cycles(2 * 4096 + 300);
    reg_check(ADDR_EPOCH);
    reg_read(ADDR_EPOCH, data, t_request, t_ack);
    if (data < 2)
      model.error($sformatf("EPOCH read %0d after more than three epochs of 4096 cycles", data));
  endtask

  // start, pick the run, finish
  task automatic finish_bench();
    probe_summary();
    if (model.new_latency_samples > 0)
      $display("FIGURE new_latency_cycles %0d", model.new_latency_max);
    if (model.dup_latency_samples > 0)
      $display("FIGURE dup_latency_cycles %0d", model.dup_latency_max);
    $display("run %s seed %0d: %0d cycles, %0d capsules, %0d commands, %0d completions, %0d responses, %0d latency samples (new), %0d (duplicate)",
             test_name, seed, cycle, capsules_accepted, commands_sent, completions_accepted, responses_sent,
             model.new_latency_samples, model.dup_latency_samples);
    begin
      string text;
      text = "model counters since the last core reset:";
      for (int i = 0; i < NUM_COUNTERS; i++)
        text = {text, $sformatf(" %s %0d", counter_name(i), model.count_low[i])};
      $display("%s", text);
    end
    if (model.trace_from < NEVER)
      $display("generator skipped: %0d busy sets, %0d CIDs in flight, %0d full sets, %0d ambiguous outcomes",
               skipped_busy, skipped_in_flight, skipped_full, skipped_ambiguous);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  task automatic self_check();
    bit [767:0] text;
    text = '0;
    text[71:0] = "987654321";
    if (crc32c_bytes(text, 9) != 32'hE306_9283)
      model.error($sformatf("bench CRC32C of 123456789 is %08h", crc32c_bytes(text, 9)));
    if (set_hash(8'd0, 16'd300) != 9'd300 || set_hash(8'd0, 16'd512) != 9'h011)
      model.error("bench set hash wrong");
  endtask

  event test_started;

  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    model = new();
    if ($test$plusargs("trace"))
      model.trace_from = 0;
    void'($value$plusargs("trace_from=%d", model.trace_from));
    cycle = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    cap_in_valid = 1'b0;
    cap_in_data = '0;
    cap_in_last = 1'b0;
    cap_in_qid = 8'd0;
    cpl_in_valid = 1'b0;
    cpl_in_data = '0;
    cpl_in_tag = 11'd0;
    cmd_out_ready = 1'b1;
    rsp_out_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    ctrl_busy = 0;
    reg_abort = 0;
    window_on = 0;
    since_release = 0;
    for (int m = 0; m < TAG_MACROS; m++) begin
      view_macro[m] = -1;
      for (int k = 0; k < PORT_KINDS; k++)
        port_count[m][k] = 0;
    end
    clear_records();
    clear_queueing_figures();
    run_outstanding_max = 0;
    run_late_max = 0;
    run_lag_max = 0;
    done_writes_seen = 0;
    done_writes_late = 0;
    done_writes_unmatched = 0;
    lookup_decisions = 0;
    lookup_judged = 0;
    lookup_judged_near = 0;
    lookup_misses = 0;
    response_holder = null;
    cpl_stall_cycles = 0;
    reset_knobs();
    self_check();

    // the whole run within a fixed simulated time
    watchdog_ns = (test_name == "sweeper") ? 400000.0 : 150000.0;
    if (test_name == "done_before_response" || test_name == "done_write_queue" || test_name == "short_window")
      watchdog_ns = 250000.0;
    if (test_name == "duplicates")
      watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        model.error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    #120.0;
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    model.core_reset_release(cycle);
    #30.0;
    powered = 1;
    wait_init_done();

    -> test_started;
  end

  initial begin
    @(test_started);
    case (test_name)
      "workload": ;
      "duplicates": ;
      "done_before_response": ;
      "done_write_queue": ;
      "short_window": ;
      "errors": ;
      "fullset": ;
      "sweeper": ;
      "wrap": ;
      "backpressure": ;
      "inorder": ;
      "disable_inflight": ;
      "core_reset": ;
      "reg_reset": ;
      "registers": ;
      default: begin
        model.error($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

  // each test runs in a process of its own: the simulator inlines the tasks
  // that a process calls, and one process for every test compiled for up to
  // 45 minutes
`define BENCH_TEST(name, test_task) \
  initial begin \
    @(test_started); \
    if (test_name == name) begin \
      test_task(); \
      finish_bench(); \
    end \
  end

  `BENCH_TEST("workload", test_workload)
  `BENCH_TEST("duplicates", test_duplicates)
  `BENCH_TEST("done_before_response", test_done_before_response)
  `BENCH_TEST("done_write_queue", test_done_write_queue)
  `BENCH_TEST("short_window", test_short_window)
  `BENCH_TEST("errors", test_errors)
  `BENCH_TEST("fullset", test_fullset)
  `BENCH_TEST("sweeper", test_sweeper)
  `BENCH_TEST("wrap", test_wrap)
  `BENCH_TEST("backpressure", test_backpressure)
  `BENCH_TEST("inorder", test_inorder)
  `BENCH_TEST("disable_inflight", test_disable_inflight)
  `BENCH_TEST("core_reset", test_core_reset)
  `BENCH_TEST("reg_reset", test_reg_reset)
  `BENCH_TEST("registers", test_registers)
`undef BENCH_TEST

endmodule
