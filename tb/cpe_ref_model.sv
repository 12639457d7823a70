package cpe_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_WAYS = 4;
  localparam int NUM_SETS = 512;
  localparam int NUM_TAGS = 2048;
  localparam int NUM_QUEUES = 256;
  localparam int NUM_COUNTERS = 12;

  // the interface leaves some timing free: when a lookup reads the table,
  // when an entry becomes done between its completion and its response, when
  // the sweeper frees an aged entry, and the order of replays against
  // completions at rsp_out. Where the outcome depends on it, the model keeps
  // every outcome the interface allows and settles it from what the ports
  // show later. A lookup is decided within DECIDE_DELAY cycles of its last
  // beat unless a full set holds the lookup queue; a sweeper free lands
  // within FREE_MARGIN cycles of the visit that decided it.
  // An entry is done at the latest at the edge that accepts its response at
  // rsp_out, since the response entered the response path before it left, so
  // a capsule whose last beat comes at or after that edge finds it done.
  localparam longint DECIDE_DELAY = 10;
  localparam longint FREE_MARGIN = 32;

  // A latency sample counts only when its output port was ready from this
  // many cycles before the last beat, so that a backlog left by an earlier
  // stall is not charged to it.
  localparam longint LATENCY_LEAD = 64;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam int CNT_CMD_SENT = 0;
  localparam int CNT_REPLAY = 1;
  localparam int CNT_DUP_DROP = 2;
  localparam int CNT_CID_CONFLICT = 3;
  localparam int CNT_DIGEST_ERR = 4;
  localparam int CNT_MALFORMED = 5;
  localparam int CNT_CPL_POSTED = 6;
  localparam int CNT_CPL_STRAY = 7;
  localparam int CNT_CPL_DISCARD = 8;
  localparam int CNT_RETRY_HIT = 9;
  localparam int CNT_FREED = 10;
  localparam int CNT_SET_FULL = 11;

  localparam int OUT_DROP = 0;
  localparam int OUT_CONFLICT = 1;
  localparam int OUT_REPLAY = 2;
  localparam int OUT_NEW = 3;

  localparam int CAP_VALID = 0;
  localparam int CAP_MALFORMED = 1;
  localparam int CAP_DIGEST = 2;

  localparam int WAY_FREE = 0;
  localparam int WAY_INFLIGHT = 1;
  localparam int WAY_DONE = 2;

  localparam int CPL_GOOD = 0;
  localparam int CPL_STRAY = 1;
  localparam int CPL_DISCARD = 2;

  localparam bit [15:0] ADDR_CTRL = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_WINDOW = 16'h0008;
  localparam bit [15:0] ADDR_EPOCH_LEN = 16'h000C;
  localparam bit [15:0] ADDR_EPOCH = 16'h0010;
  localparam bit [15:0] ADDR_COUNTERS = 16'h0020;
  localparam bit [15:0] ADDR_SQ_CTX = 16'h1000;
  localparam bit [15:0] ADDR_CQ_CTX = 16'h1800;
  localparam bit [15:0] ADDR_CONTEXT_END = 16'h2000;

  localparam bit [31:0] EPOCH_LEN_RESET = 32'd65536;
  localparam bit [31:0] EPOCH_LEN_MIN = 32'd4096;
  localparam bit [4:0] WINDOW_RESET = 5'd8;

  function automatic string counter_name(int index);
    case (index)
      CNT_CMD_SENT: return "CNT_CMD_SENT";
      CNT_REPLAY: return "CNT_REPLAY";
      CNT_DUP_DROP: return "CNT_DUP_DROP";
      CNT_CID_CONFLICT: return "CNT_CID_CONFLICT";
      CNT_DIGEST_ERR: return "CNT_DIGEST_ERR";
      CNT_MALFORMED: return "CNT_MALFORMED";
      CNT_CPL_POSTED: return "CNT_CPL_POSTED";
      CNT_CPL_STRAY: return "CNT_CPL_STRAY";
      CNT_CPL_DISCARD: return "CNT_CPL_DISCARD";
      CNT_RETRY_HIT: return "CNT_RETRY_HIT";
      CNT_FREED: return "CNT_FREED";
      default: return "CNT_SET_FULL";
    endcase
  endfunction

  function automatic string outcome_name(int kind);
    case (kind)
      OUT_DROP: return "drop";
      OUT_CONFLICT: return "conflict";
      OUT_REPLAY: return "replay";
      default: return "new";
    endcase
  endfunction

  // crc32c, reflected polynomial 0x82F63B78
  function automatic bit [31:0] crc32c_byte(bit [31:0] crc, bit [7:0] value);
    bit [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'h82F6_3B78) : (next >> 1);
    return next;
  endfunction

  function automatic bit [31:0] crc32c_bytes(bit [767:0] data, int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      crc = crc32c_byte(crc, data[8*i +: 8]);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  // remainder of {qid, cid} by x^9 + x^4 + 1
  function automatic bit [8:0] set_hash(bit [7:0] qid, bit [15:0] cid);
    bit [23:0] value;
    value = {qid, cid};
    for (int i = 23; i >= 9; i--)
      if (value[i])
        value = value ^ (24'h000211 << (i - 9));
    return value[8:0];
  endfunction

  function automatic bit [10:0] make_tag(int way, int set_index);
    bit [10:0] tag;
    tag[10:9] = way[1:0];
    tag[8:0] = set_index[8:0];
    return tag;
  endfunction

  // error (status code type or status code non-zero) with Do Not Retry clear
  function automatic bit status_retry(bit [127:0] cqe);
    bit [7:0] code;
    bit [2:0] code_type;
    code = cqe[120:113];
    code_type = cqe[123:121];
    return ((code != 8'd0) || (code_type != 3'd0)) && !cqe[127];
  endfunction

  function automatic bit [255:0] response_beat(bit [127:0] cqe);
    bit [255:0] beat;
    beat = '0;
    beat[63:0] = 64'h0000_001C_0018_0105;
    beat[191:64] = cqe;
    beat[223:192] = crc32c_bytes({512'd0, beat}, 24);
    return beat;
  endfunction

  // parser rules of the command capsule
  function automatic int classify_capsule(bit [767:0] bytes, int beats);
    if (beats != 3)
      return CAP_MALFORMED;
    if (bytes[7:0] != 8'h04)
      return CAP_MALFORMED;
    if (!bytes[8])
      return CAP_MALFORMED;
    if (bytes[23:16] != 8'd72)
      return CAP_MALFORMED;
    if (bytes[31:24] != 8'd0)
      return CAP_MALFORMED;
    if (bytes[63:32] != 32'd76)
      return CAP_MALFORMED;
    if (bytes[607:576] != crc32c_bytes(bytes, 72))
      return CAP_DIGEST;
    return CAP_VALID;
  endfunction

  typedef struct {
    bit valid;
    int serial;
    bit [7:0] qid;
    bit [15:0] cid;
    bit [31:0] sig;
    bit completed;
    longint cpl_cycle;
    bit rsp_seen;
    longint rsp_cycle;
    bit [127:0] record;
    bit retry;
  } entry_t;

  class cpe_decision;
    int id;
    bit [7:0] qid;
    bit [15:0] cid;
    bit [31:0] sig;
    bit [511:0] sqe;
    int set_index;
    longint last_cycle;
    longint decide_at;
    longint decided_cycle;
    bit decided;
    bit blocked;
    bit held;
    int world_kind[$];
    int world_way[$];
    bit world_waited[$];
    bit [3:0] world_free[$];
    bit state_applied;
    bit counted;
    bit [127:0] replay_record;
    bit replay_retry;
    bit observed;
    int observed_way;
`ifdef CPE_REEXEC
    // late change: worlds in which the command is re-executed
    bit world_reexec[$];
    longint observed_cycle;
`endif

    function bit any_kind(int kind);
      foreach (world_kind[i])
        if (world_kind[i] == kind)
          return 1;
      return 0;
    endfunction

    function bit all_kind(int kind);
      foreach (world_kind[i])
        if (world_kind[i] != kind)
          return 0;
      return world_kind.size() > 0;
    endfunction

`ifdef CPE_REEXEC
    function bit any_reexec();
      foreach (world_reexec[i])
        if (world_reexec[i])
          return 1;
      return 0;
    endfunction

    function bit all_reexec();
      foreach (world_reexec[i])
        if (!world_reexec[i])
          return 0;
      return world_reexec.size() > 0;
    endfunction

`endif
    function bit any_waited();
      foreach (world_waited[i])
        if (world_waited[i])
          return 1;
      return 0;
    endfunction

    function bit all_waited();
      foreach (world_waited[i])
        if (!world_waited[i])
          return 0;
      return 1;
    endfunction

    function bit way_allowed(int way);
      foreach (world_kind[i])
        if (world_kind[i] == OUT_NEW && (world_way[i] == way || world_way[i] < 0))
          return 1;
      return 0;
    endfunction

    function void add_world(int kind, int way, bit waited, bit [3:0] free_mask, bit reexec = 0);
      foreach (world_kind[i])
        if (world_kind[i] == kind && world_way[i] == way && world_waited[i] == waited && world_free[i] == free_mask &&
            world_reexec_at(i) == reexec)
          return;
      world_kind.push_back(kind);
      world_way.push_back(way);
      world_waited.push_back(waited);
      world_free.push_back(free_mask);
`ifdef CPE_REEXEC
      world_reexec.push_back(reexec);
`endif
    endfunction

    function bit world_reexec_at(int i);
`ifdef CPE_REEXEC
      return world_reexec[i];
`else
      return 0;
`endif
    endfunction

    function void clear_worlds();
      world_kind.delete();
      world_way.delete();
      world_waited.delete();
      world_free.delete();
`ifdef CPE_REEXEC
      world_reexec.delete();
`endif
    endfunction

    // keep the marked worlds; a way of 0 or more replaces the way of each
    function void keep_worlds(bit marked[$], int way);
      int kinds[$];
      int ways[$];
      bit waits[$];
      bit [3:0] frees[$];
`ifdef CPE_REEXEC
      bit reexecs[$];
`endif
      foreach (world_kind[i])
        if (marked[i]) begin
          kinds.push_back(world_kind[i]);
          ways.push_back((way >= 0) ? way : world_way[i]);
          waits.push_back(world_waited[i]);
          frees.push_back(world_free[i]);
`ifdef CPE_REEXEC
          reexecs.push_back(world_reexec[i]);
`endif
        end
      world_kind = kinds;
      world_way = ways;
      world_waited = waits;
      world_free = frees;
`ifdef CPE_REEXEC
      world_reexec = reexecs;
`endif
    endfunction

    // keep the worlds of one kind (keep = 1) or drop them (keep = 0)
    function void filter_kind(int kind, bit keep);
      bit marked[$];
      foreach (world_kind[i])
        marked.push_back((world_kind[i] == kind) == keep);
      keep_worlds(marked, -1);
    endfunction

    // keep the new-command worlds that can have chosen this way
    function void filter_way(int way);
      bit marked[$];
      foreach (world_kind[i])
        marked.push_back(world_kind[i] == OUT_NEW && (world_way[i] == way || world_way[i] < 0));
      keep_worlds(marked, way);
    endfunction

    function string describe();
      string text;
      text = $sformatf("capsule %0d qid %0d cid 0x%04h set %0d last beat at cycle %0d, outcomes:",
                       id, qid, cid, set_index, last_cycle);
      foreach (world_kind[i]) begin
        string way;
        way = "";
        if (world_kind[i] == OUT_NEW)
          way = world_reexec_at(i) ? $sformatf("(way %0d, re-execution)", world_way[i]) : $sformatf("(way %0d)", world_way[i]);
        text = {text, " ", outcome_name(world_kind[i]), way};
      end
      return text;
    endfunction
  endclass

  // ports inside the design, kept current by the probes bound into it; the
  // bench reads them at the clock edge as it reads the top ports
  class lookup_view;
    logic dec_valid;
    logic dec_send;
    logic [7:0] dec_qid;
    logic replay_valid;
    logic [7:0] replay_qid;
    logic [15:0] replay_cid;
    logic cnt_dup_drop;
    logic cnt_cid_conflict;
  endclass

  class macro_view;
    logic enable;
    logic write;
    logic [7:0] address;
    logic [63:0] write_data;
  endclass

  lookup_view lookup_views[$];
  macro_view macro_views[$];

  class cpe_pending_cpl;
    bit [7:0] qid;
    bit [15:0] cid;
    int tag;
    int serial;
    bit [127:0] record;
    longint cpl_cycle;
  endclass

  class cpe_pending_list;
    cpe_pending_cpl items[$];
  endclass

  // a null test inside && or || is folded wrongly by Verilator 5.046, so
  // handles are tested through these functions in compound conditions
  function automatic bit decision_present(cpe_decision d);
    return d != null;
  endfunction

  class cpe_ref_model;
    entry_t entries[NUM_TAGS];
    int serial_count;

    bit [15:0] sq_last[NUM_QUEUES];
    bit [15:0] sq_id[NUM_QUEUES];
    bit [15:0] sq_head[NUM_QUEUES];
    bit [15:0] cq_last[NUM_QUEUES];
    bit [15:0] cq_tail[NUM_QUEUES];
    bit cq_phase[NUM_QUEUES];

    bit enable;
    // completions are discarded until ENABLE is first set after a core reset
    bit enabled_since_reset;
    bit [4:0] window;
    bit [31:0] epoch_len;
    bit [31:0] reg_alternative[int];

    longint window_start[$];
    int window_low[$];
    int window_high[$];

    longint epoch_origin;
    longint epoch_uncertainty;
    longint epoch_length;

    longint count_low[NUM_COUNTERS];
    longint count_high[NUM_COUNTERS];

    cpe_decision undecided[$];
    cpe_decision cmd_list[$];
    cpe_decision replay_list[$];
    cpe_decision recent[$];
    cpe_decision set_lock[NUM_SETS];
    int set_undecided[NUM_SETS];
    longint set_stray_until[NUM_SETS];
    cpe_pending_list pending[int];
    int pending_total;
    longint wait_start[$];
    longint wait_end[$];

    int capsule_count;
    longint current_cycle;
    longint trace_from;
    int errors;
    string name;

    // the completion response now at rsp_out, until it is accepted
    int rsp_shown_tag;
    int rsp_shown_serial;

    int new_latency_max;
    int new_latency_samples;
    int dup_latency_max;
    int dup_latency_samples;
    int new_latency_limit;
    int dup_latency_limit;

    function new();
      name = "model";
      new_latency_limit = 9;
      dup_latency_limit = 13;
      errors = 0;
      trace_from = NEVER;
      new_latency_max = -1;
      dup_latency_max = -1;
      core_reset(0);
    endfunction

    function void note(string text);
      if (current_cycle >= trace_from)
        $display("trace cycle %0d: %s", current_cycle, text);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 60)
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, current_cycle, text);
      if (errors == 60)
        $display("ERROR further errors are counted but not printed");
    endfunction

    // rst_n: all state lost, registers and counters to reset values
    function void core_reset(longint now);
      for (int t = 0; t < NUM_TAGS; t++) begin
        entries[t].valid = 0;
        entries[t].completed = 0;
        entries[t].rsp_seen = 0;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        sq_last[q] = 0;
        sq_id[q] = 0;
        sq_head[q] = 0;
        cq_last[q] = 0;
        cq_tail[q] = 0;
        cq_phase[q] = 0;
      end
      for (int s = 0; s < NUM_SETS; s++) begin
        set_lock[s] = null;
        set_undecided[s] = 0;
        set_stray_until[s] = 0;
      end
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
      enable = 0;
      enabled_since_reset = 0;
      window = WINDOW_RESET;
      epoch_len = EPOCH_LEN_RESET;
      reg_alternative.delete();
      window_start.delete();
      window_low.delete();
      window_high.delete();
      window_start.push_back(0);
      window_low.push_back(int'(WINDOW_RESET));
      window_high.push_back(int'(WINDOW_RESET));
      undecided.delete();
      recent.delete();
      cmd_list.delete();
      replay_list.delete();
      pending.delete();
      pending_total = 0;
      rsp_shown_tag = -1;
      rsp_shown_serial = 0;
      wait_start.delete();
      wait_end.delete();
      epoch_origin = now;
      epoch_uncertainty = 600;
      epoch_length = longint'(EPOCH_LEN_RESET);
    endfunction

    // rst_n high: the epoch counter starts from here within the clear time
    function void core_reset_release(longint now);
      epoch_origin = now + 300;
      epoch_uncertainty = 600;
      epoch_length = longint'(EPOCH_LEN_RESET);
    endfunction

    // epoch boundary seen between two EPOCH reads: epoch "number" began in [earliest, latest]
    function void calibrate_epoch(int number, longint earliest, longint latest);
      longint origin;
      origin = (earliest + latest) / 2 - longint'(number) * longint'(epoch_len);
      // EPOCH counts modulo 32: with the length unchanged, keep the count from the
      // last calibration, so that the stamps of older done entries keep their epochs
      if (epoch_length == longint'(epoch_len))
        while (origin - epoch_origin > 16 * epoch_length)
          origin -= 32 * epoch_length;
      epoch_length = longint'(epoch_len);
      epoch_origin = origin;
      epoch_uncertainty = (latest - earliest) / 2 + 4;
      note($sformatf("epoch %0d began between cycles %0d and %0d; epochs of %0d cycles from cycle %0d, within %0d",
                     number, earliest, latest, epoch_length, epoch_origin, epoch_uncertainty));
    endfunction

    function longint floor_div(longint value, longint divisor);
      if (value >= 0)
        return value / divisor;
      return -((-value + divisor - 1) / divisor);
    endfunction

    function longint epoch_low(longint t);
      longint e;
      e = floor_div(t - epoch_origin - epoch_uncertainty, epoch_length);
      return (e < 0) ? 0 : e;
    endfunction

    function longint epoch_high(longint t);
      longint e;
      e = floor_div(t - epoch_origin + epoch_uncertainty, epoch_length);
      return (e < 0) ? 0 : e;
    endfunction

    // window values in force at some time in [from, to]
    function void window_values(longint from, longint to, output int low, output int high);
      low = 32;
      high = -1;
      for (int i = 0; i < window_start.size(); i++) begin
        longint seg_end;
        seg_end = (i + 1 < window_start.size()) ? window_start[i + 1] : NEVER;
        if (window_start[i] <= to && seg_end >= from) begin
          if (window_low[i] < low)
            low = window_low[i];
          if (window_high[i] > high)
            high = window_high[i];
        end
      end
    endfunction

    function longint done_certain_cycle(int tag);
      if (!entries[tag].rsp_seen)
        return NEVER;
      return entries[tag].rsp_cycle;
    endfunction

    function longint stamp_low(int tag);
      return epoch_low(entries[tag].cpl_cycle);
    endfunction

    function longint stamp_high(int tag, longint now);
      longint t;
      t = done_certain_cycle(tag);
      if (t > now)
        t = now;
      return epoch_high(t);
    endfunction

    // the sweeper may have freed this done entry by time t
    function bit free_possible(int tag, longint t);
      longint s_low;
      longint s_high;
      if (!entries[tag].valid || !entries[tag].completed)
        return 0;
      s_low = stamp_low(tag);
      s_high = stamp_high(tag, t);
      for (int i = 0; i < window_start.size(); i++) begin
        longint seg_begin;
        longint seg_end;
        seg_begin = window_start[i];
        seg_end = (i + 1 < window_start.size()) ? window_start[i + 1] : NEVER;
        if (seg_begin < entries[tag].cpl_cycle)
          seg_begin = entries[tag].cpl_cycle;
        if (seg_end > t)
          seg_end = t;
        if (seg_begin <= seg_end) begin
          longint e_low;
          longint e_high;
          e_low = epoch_low(seg_begin);
          e_high = epoch_high(seg_end);
          if (e_high > e_low + 64)
            e_high = e_low + 64;
          for (longint e = e_low; e <= e_high; e++)
            for (longint s = s_low; s <= s_high && s <= e; s++)
              if (((e - s) % 32) >= longint'(window_low[i]))
                return 1;
        end
      end
      return 0;
    endfunction

    // the sweeper has certainly freed this done entry by time t: a whole
    // epoch has passed in which its age was at or above the window
    function bit free_certain(int tag, longint t);
      longint done_at;
      longint s_low;
      longint s_high;
      if (!entries[tag].valid || !entries[tag].completed || !entries[tag].rsp_seen)
        return 0;
      done_at = done_certain_cycle(tag);
      if (done_at > t)
        return 0;
      s_low = stamp_low(tag);
      s_high = epoch_high(done_at);
      for (int i = 0; i < window_start.size(); i++) begin
        longint seg_begin;
        longint seg_end;
        seg_begin = window_start[i];
        seg_end = (i + 1 < window_start.size()) ? window_start[i + 1] : NEVER;
        if (seg_begin < done_at)
          seg_begin = done_at;
        if (seg_end > t - FREE_MARGIN)
          seg_end = t - FREE_MARGIN;
        if (seg_begin <= seg_end) begin
          longint e_first;
          longint e_last;
          e_first = epoch_high(seg_begin) + 1;
          e_last = epoch_low(seg_end) - 1;
          if (e_last > e_first + 64)
            e_last = e_first + 64;
          for (longint e = e_first; e <= e_last; e++) begin
            bit every;
            every = 1;
            for (longint s = s_low; s <= s_high; s++)
              if (s > e || ((e - s) % 32) < longint'(window_high[i]))
                every = 0;
            if (every)
              return 1;
          end
        end
      end
      return 0;
    endfunction

    function void count_definite(int index);
      count_low[index]++;
      count_high[index]++;
    endfunction

    // turn entries that the sweeper has certainly freed into free ones
    function void refresh_set(int set_index, longint t);
      for (int w = 0; w < NUM_WAYS; w++) begin
        int tag;
        tag = int'(make_tag(w, set_index));
        if (free_certain(tag, t)) begin
          entries[tag].valid = 0;
          count_definite(CNT_FREED);
        end
      end
    endfunction

    function int find_way(bit [7:0] qid, bit [15:0] cid);
      int set_index;
      set_index = int'(set_hash(qid, cid));
      for (int w = 0; w < NUM_WAYS; w++) begin
        int tag;
        tag = int'(make_tag(w, set_index));
        if (entries[tag].valid && entries[tag].qid == qid && entries[tag].cid == cid)
          return w;
      end
      return -1;
    endfunction

    // possible states of each way at a lookup made in [earliest, latest],
    // then every combination of them under the interface's decision table;
    // a completion accepted after horizon can't have made its entry done
    function void compute_worlds(cpe_decision d, longint earliest, longint latest, longint horizon);
      int option_count[NUM_WAYS];
      int option_state[NUM_WAYS][8];
      int option_age[NUM_WAYS][8];
      int pick[NUM_WAYS];
      int w_low;
      int w_high;
      int w_values[$];

      d.clear_worlds();
      refresh_set(d.set_index, earliest);
      for (int w = 0; w < NUM_WAYS; w++) begin
        int tag;
        tag = int'(make_tag(w, d.set_index));
        option_count[w] = 0;
        if (!entries[tag].valid) begin
          option_state[w][0] = WAY_FREE;
          option_count[w] = 1;
        end
        else if (!entries[tag].completed || entries[tag].cpl_cycle > horizon) begin
          option_state[w][0] = WAY_INFLIGHT;
          option_count[w] = 1;
        end
        else begin
          longint age_low;
          longint age_high;
          if (done_certain_cycle(tag) > earliest) begin
            option_state[w][option_count[w]] = WAY_INFLIGHT;
            option_count[w]++;
          end
          age_low = epoch_low(earliest) - stamp_high(tag, latest);
          age_high = epoch_high(latest) - stamp_low(tag);
          if (age_low < 0)
            age_low = 0;
          if (age_high > age_low + 5)
            age_high = age_low + 5;
          for (longint a = age_low; a <= age_high; a++) begin
            option_state[w][option_count[w]] = WAY_DONE;
            option_age[w][option_count[w]] = int'(a % 32);
            option_count[w]++;
          end
          if (free_possible(tag, latest)) begin
            option_state[w][option_count[w]] = WAY_FREE;
            option_count[w]++;
          end
        end
      end

      window_values(earliest, latest, w_low, w_high);
      w_values.push_back(w_low);
      if (w_high != w_low)
        w_values.push_back(w_high);

      foreach (w_values[v]) begin
        for (int w = 0; w < NUM_WAYS; w++)
          pick[w] = 0;
        forever begin
          evaluate_world(d, w_values[v], option_state, option_age, pick);
          begin
            int w;
            w = 0;
            while (w < NUM_WAYS) begin
              pick[w]++;
              if (pick[w] < option_count[w])
                break;
              pick[w] = 0;
              w++;
            end
            if (w == NUM_WAYS)
              break;
          end
        end
      end
    endfunction

    function void evaluate_world(cpe_decision d, int window_value, int option_state[NUM_WAYS][8],
                                 int option_age[NUM_WAYS][8], int pick[NUM_WAYS]);
      int match;
      int state[NUM_WAYS];
      int age[NUM_WAYS];
      bit [3:0] free_mask;
      match = -1;
      free_mask = 0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        int tag;
        tag = int'(make_tag(w, d.set_index));
        state[w] = option_state[w][pick[w]];
        age[w] = option_age[w][pick[w]];
        if (state[w] == WAY_FREE)
          free_mask[w] = 1;
        else if (entries[tag].qid == d.qid && entries[tag].cid == d.cid)
          match = w;
      end

      if (match >= 0) begin
        int tag;
        tag = int'(make_tag(match, d.set_index));
        if (state[match] == WAY_INFLIGHT)
          d.add_world((d.sig == entries[tag].sig) ? OUT_DROP : OUT_CONFLICT, match, 0, free_mask);
        else if (d.sig == entries[tag].sig && age[match] < window_value) begin
`ifdef CPE_REEXEC
          // late change: a stored error with Do Not Retry clear is executed again in its entry
          if (entries[tag].retry) begin
            d.add_world(OUT_NEW, match, 0, free_mask, 1);
            return;
          end
`endif
          d.add_world(OUT_REPLAY, match, 0, free_mask);
        end
        else
          d.add_world(OUT_NEW, match, 0, free_mask);
        return;
      end

      for (int w = 0; w < NUM_WAYS; w++)
        if (state[w] == WAY_FREE) begin
          d.add_world(OUT_NEW, w, 0, free_mask);
          return;
        end

      begin
        int best;
        int best_age;
        best = -1;
        best_age = -1;
        for (int w = 0; w < NUM_WAYS; w++)
          if (state[w] == WAY_DONE && age[w] > best_age) begin
            best = w;
            best_age = age[w];
          end
        if (best >= 0)
          d.add_world(OUT_NEW, best, 0, free_mask);
        else
          d.add_world(OUT_NEW, -1, 1, free_mask);
      end
    endfunction

    // a capsule's last beat accepted at cycle now
    function int capsule(bit [767:0] bytes, int beats, bit [7:0] qid, longint now, output cpe_decision d);
      int kind;
      d = null;
      enable = 1;
      enabled_since_reset = 1;
      kind = classify_capsule(bytes, beats);
      if (kind == CAP_MALFORMED) begin
        count_definite(CNT_MALFORMED);
        return kind;
      end
      if (kind == CAP_DIGEST) begin
        count_definite(CNT_DIGEST_ERR);
        return kind;
      end
      d = new();
      d.id = capsule_count++;
      d.qid = qid;
      d.cid = bytes[95:80];
      d.sig = crc32c_bytes(bytes, 72);
      d.sqe = bytes[575:64];
      d.set_index = int'(set_hash(qid, d.cid));
      d.last_cycle = now;
      d.decide_at = now + DECIDE_DELAY;
      d.blocked = 0;
      foreach (undecided[i])
        if (undecided[i].blocked)
          d.blocked = 1;
      foreach (cmd_list[i])
        if (!cmd_list[i].observed && cmd_list[i].any_waited())
          d.blocked = 1;
      if (d.blocked) begin
        d.decide_at = NEVER;
        d.held = 1;
      end
      undecided.push_back(d);
      set_undecided[d.set_index]++;
      return kind;
    endfunction

    // decisions whose lookup has certainly happened by now
    function void tick(longint now);
      current_cycle = now;
      while (undecided.size() > 0 && undecided[0].decide_at <= now) begin
        if (set_lock[undecided[0].set_index] != null)
          break;
        void'(decide_next(now));
      end
    endfunction

    function bit decide_next(longint now);
      cpe_decision d;
      if (undecided.size() == 0)
        return 0;
      d = undecided[0];
      if (set_lock[d.set_index] != null)
        return 0;
      void'(undecided.pop_front());
      set_undecided[d.set_index]--;
      d.decided = 1;
      d.decided_cycle = now;
      recent.push_back(d);
      if (recent.size() > 256)
        void'(recent.pop_front());
      compute_worlds(d, d.last_cycle, now, d.held ? now : d.last_cycle);
      if (d.any_kind(OUT_REPLAY)) begin
        int tag;
        tag = int'(make_tag(find_way(d.qid, d.cid), d.set_index));
        d.replay_record = entries[tag].record;
        d.replay_retry = entries[tag].retry;
        replay_list.push_back(d);
      end
      if (d.any_kind(OUT_NEW))
        cmd_list.push_back(d);
      note({"decided ", d.describe()});
      if (d.any_waited()) begin
        wait_start.push_back(d.last_cycle);
        foreach (undecided[i]) begin
          undecided[i].blocked = 1;
          undecided[i].held = 1;
          undecided[i].decide_at = NEVER;
        end
      end
      settle(d, now);
      return 1;
    endfunction

    // apply what all remaining worlds agree on
    function void settle(cpe_decision d, longint now);
      if (!d.state_applied) begin
        bit same;
        int effect;
        same = 1;
        effect = effect_of(d, 0);
        foreach (d.world_kind[i])
          if (effect_of(d, i) != effect)
            same = 0;
        if (same && effect != -2) begin
          apply_state(d, effect, now);
          d.state_applied = 1;
          if (set_lock[d.set_index] == d)
            set_lock[d.set_index] = null;
        end
        else
          set_lock[d.set_index] = d;
      end
      if (d.state_applied && !d.counted) begin
        bit same;
        same = 1;
        foreach (d.world_kind[i])
          if (d.world_kind[i] != d.world_kind[0])
            same = 0;
        if (same) begin
          d.counted = 1;
          if (d.world_kind[0] == OUT_DROP)
            count_definite(CNT_DUP_DROP);
          if (d.world_kind[0] == OUT_CONFLICT)
            count_definite(CNT_CID_CONFLICT);
          if (d.all_waited())
            count_definite(CNT_SET_FULL);
          else if (d.any_waited())
            count_high[CNT_SET_FULL]++;
        end
      end
    endfunction

    // -1: table unchanged; way: entry replaced; -2: way not known yet
    function int effect_of(cpe_decision d, int i);
      if (d.world_kind[i] != OUT_NEW)
        return -1;
      if (d.world_way[i] < 0)
        return -2;
      return d.world_way[i];
    endfunction

    function void apply_state(cpe_decision d, int way, longint now);
      for (int w = 0; w < NUM_WAYS; w++) begin
        int tag;
        bit all_free;
        tag = int'(make_tag(w, d.set_index));
        all_free = 1;
        foreach (d.world_free[i])
          if (!d.world_free[i][w])
            all_free = 0;
        if (entries[tag].valid && entries[tag].completed) begin
          if (all_free) begin
            entries[tag].valid = 0;
            count_definite(CNT_FREED);
          end
          else if (w == way && free_possible(tag, d.decided_cycle))
            count_high[CNT_FREED]++;
        end
      end
      if (way < 0)
        return;
      begin
        int tag;
        tag = int'(make_tag(way, d.set_index));
        entries[tag].valid = 1;
        entries[tag].serial = ++serial_count;
        entries[tag].qid = d.qid;
        entries[tag].cid = d.cid;
        entries[tag].sig = d.sig;
        entries[tag].completed = 0;
        entries[tag].rsp_seen = 0;
        entries[tag].retry = 0;
      end
    endfunction

    // the port did not show an outcome of this kind; with no world left the
    // capsule is reported as missing
    function void deny_kind(cpe_decision d, int kind, string missing, longint now);
      d.filter_kind(kind, 0);
      if (d.world_kind.size() == 0) begin
        error(missing);
        d.state_applied = 1;
        d.counted = 1;
        if (set_lock[d.set_index] == d)
          set_lock[d.set_index] = null;
      end
      else
        settle(d, now);
    endfunction

    function void deny_send(cpe_decision d, longint now);
      deny_kind(d, OUT_NEW, {"command missing at cmd_out: ", d.describe()}, now);
    endfunction

    function void deny_replay(cpe_decision d, longint now);
      deny_kind(d, OUT_REPLAY, $sformatf("replay missing at rsp_out (capsule %0d qid %0d cid 0x%04h, last beat at cycle %0d)",
                                         d.id, d.qid, d.cid, d.last_cycle), now);
    endfunction

    function bit cmd_matches(cpe_decision d, bit [10:0] tag, bit [7:0] qid, bit [511:0] data);
      if (d.qid != qid || d.sqe != data || int'(tag[8:0]) != d.set_index)
        return 0;
      return d.way_allowed(int'(tag[10:9]));
    endfunction

    function bit latency_excluded(longint last_cycle);
      foreach (wait_start[i]) begin
        longint stop;
        stop = (i < wait_end.size()) ? wait_end[i] + DECIDE_DELAY : NEVER;
        if (last_cycle >= wait_start[i] && last_cycle <= stop)
          return 1;
      end
      return 0;
    endfunction

    // first cycle of a command at cmd_out; returns the capsule's last-beat cycle or -1
    function longint cmd_observed(bit [10:0] tag, bit [7:0] qid, bit [511:0] data, longint first_cycle,
                                  longint now, longint ready_low_last);
      forever begin
        cpe_decision d;
        if (cmd_list.size() == 0) begin
          if (!decide_next(now)) begin
            adopt_command(tag, qid, data, now, "; no command was due");
            return -1;
          end
          continue;
        end
        d = cmd_list[0];
        if (cmd_matches(d, tag, qid, data)) begin
          note($sformatf("cmd_out tag 0x%03h from cycle %0d is capsule %0d", tag, first_cycle, d.id));
          void'(cmd_list.pop_front());
          d.observed = 1;
          d.observed_way = int'(tag[10:9]);
          if (d.world_kind.size() > 0 && d.any_waited()) begin
            int way_tag;
            way_tag = int'(tag);
            if (!entries[way_tag].completed && !d.world_free[0][tag[10:9]])
              error($sformatf("command after a full set took way %0d of set %0d whose entry was never completed",
                              tag[10:9], d.set_index));
            wait_end.push_back(now);
            begin
              int position;
              position = 0;
              foreach (undecided[i])
                if (undecided[i].blocked) begin
                  position++;
                  undecided[i].blocked = 0;
                  undecided[i].decide_at = now + DECIDE_DELAY + 3 * position;
                end
            end
          end
          d.filter_way(int'(tag[10:9]));
          settle(d, now);
          count_definite(CNT_CMD_SENT);
`ifdef CPE_REEXEC
          d.observed_cycle = first_cycle;
          if (d.all_reexec())
            count_definite(CNT_RETRY_HIT);
          else if (d.any_reexec())
            count_high[CNT_RETRY_HIT]++;
`endif
          if (!d.any_waited() && !latency_excluded(d.last_cycle) && ready_low_last < d.last_cycle - LATENCY_LEAD) begin
            int latency;
            latency = int'(first_cycle - d.last_cycle);
            new_latency_samples++;
            if (latency > new_latency_max)
              new_latency_max = latency;
            if (latency > new_latency_limit)
              error($sformatf("new-command latency %0d cycles above %0d: capsule %0d qid %0d cid 0x%04h, last beat at cycle %0d, cmd_out_valid from cycle %0d",
                              latency, new_latency_limit, d.id, d.qid, d.cid, d.last_cycle, first_cycle));
          end
          return d.last_cycle;
        end
        if (d.all_kind(OUT_NEW)) begin
          bit later;
          later = 0;
          foreach (cmd_list[i])
            if (i > 0 && cmd_list[i].qid == qid && cmd_list[i].sqe == data)
              later = 1;
          foreach (undecided[i])
            if (undecided[i].qid == qid && undecided[i].sqe == data)
              later = 1;
          if (later) begin
            error($sformatf("command missing at cmd_out: %s; a later command, tag 0x%03h qid %0d cid 0x%04h, came first",
                            d.describe(), tag, qid, data[31:16]));
            void'(cmd_list.pop_front());
            d.world_kind.delete();
            d.state_applied = 1;
            d.counted = 1;
            if (set_lock[d.set_index] == d)
              set_lock[d.set_index] = null;
            continue;
          end
          adopt_command(tag, qid, data, now, {"; the next command due was ", d.describe()});
          return -1;
        end
        void'(cmd_list.pop_front());
        deny_send(d, now);
      end
    endfunction

    // a command the model did not expect: report it, then follow the block
    // so that one fault does not hide the checks after it
    function void adopt_command(bit [10:0] tag, bit [7:0] qid, bit [511:0] data, longint now, string due);
      for (int i = recent.size() - 1; i >= 0; i--) begin
        cpe_decision d;
        d = recent[i];
        if (d.qid == qid && d.sqe == data && !d.observed && !d.any_kind(OUT_NEW)) begin
          error($sformatf("cmd_out tag 0x%03h: capsule %0d qid %0d cid 0x%04h (last beat at cycle %0d) was sent as a new command, the model expected %s%s",
                          tag, d.id, qid, d.cid, d.last_cycle, d.describe(), due));
          foreach (replay_list[j])
            if (replay_list[j] == d) begin
              replay_list.delete(j);
              break;
            end
          d.clear_worlds();
          d.add_world(OUT_NEW, int'(tag[10:9]), 0, 4'd0);
          d.observed = 1;
          d.counted = 1;
          apply_state(d, int'(tag[10:9]), now);
          d.state_applied = 1;
          count_definite(CNT_CMD_SENT);
          return;
        end
      end
      error($sformatf("unexpected command at cmd_out: tag 0x%03h qid %0d cid 0x%04h%s", tag, qid, data[31:16], due));
    endfunction

    function bit [255:0] expected_response(bit [7:0] qid, bit [15:0] cid, bit [127:0] record);
      bit [15:0] head_next;
      bit [127:0] cqe;
      head_next = (sq_head[qid] == sq_last[qid]) ? 16'd0 : sq_head[qid] + 16'd1;
      cqe = record;
      cqe[79:64] = head_next;
      cqe[95:80] = sq_id[qid];
      cqe[111:96] = cid;
      cqe[112] = !cq_phase[qid];
      return response_beat(cqe);
    endfunction

    function bit replay_fits(cpe_decision d, bit [7:0] qid, bit [15:0] cid, bit [255:0] data);
      return d.qid == qid && d.cid == cid && expected_response(qid, cid, d.replay_record) == data;
    endfunction

    function void advance_queue(bit [7:0] qid);
      sq_head[qid] = (sq_head[qid] == sq_last[qid]) ? 16'd0 : sq_head[qid] + 16'd1;
      if (cq_tail[qid] == cq_last[qid]) begin
        cq_tail[qid] = 16'd0;
        cq_phase[qid] = !cq_phase[qid];
      end
      else
        cq_tail[qid] = cq_tail[qid] + 16'd1;
    endfunction

    function int key_of(bit [7:0] qid, bit [15:0] cid);
      return int'({qid, cid});
    endfunction

    // a response capsule in its first cycle at rsp_out
    function void rsp_observed(bit [7:0] qid, bit [255:0] data, bit last, longint first_cycle, longint now,
                               longint ready_low_last);
      bit [15:0] cid;
      int key;
      string header_fault;
      header_fault = "";
      if (!last)
        header_fault = {header_fault, " rsp_out_last low;"};
      if (data[63:0] != 64'h0000_001C_0018_0105)
        header_fault = {header_fault, $sformatf(" header %016h;", data[63:0])};
      if (data[223:192] != crc32c_bytes({512'd0, data}, 24))
        header_fault = {header_fault, $sformatf(" HDGST %08h, computed %08h;", data[223:192],
                                                crc32c_bytes({512'd0, data}, 24))};
      if (data[255:224] != 32'd0)
        header_fault = {header_fault, " bytes 28 to 31 not zero;"};
      if (header_fault != "")
        error($sformatf("rsp_out qid %0d response capsule malformed:%s data %064h", qid, header_fault, data));
      cid = data[175:160];
      key = key_of(qid, cid);

      forever begin
        if (pending.exists(key) && pending[key].items.size() > 0) begin
          cpe_pending_cpl p;
          p = pending[key].items[0];
          if (expected_response(qid, cid, p.record) == data) begin
            note($sformatf("rsp_out qid %0d cid 0x%04h from cycle %0d is the completion of tag 0x%03h", qid, cid,
                           first_cycle, p.tag));
            void'(pending[key].items.pop_front());
            pending_total--;
            rsp_shown_tag = p.tag;
            rsp_shown_serial = p.serial;
            count_definite(CNT_CPL_POSTED);
            advance_queue(qid);
            return;
          end
        end
        begin
          int limit;
          int chosen;
          limit = replay_list.size() - 1;
          for (int i = 0; i < replay_list.size(); i++)
            if (replay_list[i].all_kind(OUT_REPLAY)) begin
              limit = i;
              break;
            end
          chosen = -1;
          // replays of one record look alike: the latest that fits takes the
          // response, and the possible ones ahead of it stay open
          for (int i = 0; i <= limit; i++)
            if (replay_fits(replay_list[i], qid, cid, data))
              chosen = i;
          if (chosen >= 0) begin
            cpe_decision d;
            cpe_decision kept[$];
            d = replay_list[chosen];
            note($sformatf("rsp_out qid %0d cid 0x%04h from cycle %0d is the replay of capsule %0d", qid, cid,
                           first_cycle, d.id));
            for (int j = 0; j < chosen; j++)
              if (replay_fits(replay_list[j], qid, cid, data))
                kept.push_back(replay_list[j]);
              else
                deny_replay(replay_list[j], now);
            for (int j = 0; j <= chosen; j++)
              void'(replay_list.pop_front());
            for (int j = kept.size() - 1; j >= 0; j--)
              replay_list.push_front(kept[j]);
            d.filter_kind(OUT_REPLAY, 1);
            d.observed = 1;
            settle(d, now);
            count_definite(CNT_REPLAY);
            if (d.replay_retry)
              count_definite(CNT_RETRY_HIT);
            if (!latency_excluded(d.last_cycle) && ready_low_last < d.last_cycle - LATENCY_LEAD) begin
              int latency;
              latency = int'(first_cycle - d.last_cycle);
              dup_latency_samples++;
              if (latency > dup_latency_max)
                dup_latency_max = latency;
              if (latency > dup_latency_limit)
                error($sformatf("duplicate latency %0d cycles above %0d: capsule %0d qid %0d cid 0x%04h, last beat at cycle %0d, rsp_out_valid from cycle %0d",
                                latency, dup_latency_limit, d.id, d.qid, d.cid, d.last_cycle, first_cycle));
            end
            advance_queue(qid);
            return;
          end
        end
        if (!decide_next(now))
          break;
      end

      begin
        string expected;
        expected = "";
        if (pending.exists(key) && pending[key].items.size() > 0)
          expected = $sformatf(" expected completion of tag 0x%03h: %064h;", pending[key].items[0].tag,
                               expected_response(qid, cid, pending[key].items[0].record));
        foreach (replay_list[i])
          if (replay_list[i].qid == qid && replay_list[i].cid == cid)
            expected = {expected, $sformatf(" expected replay of capsule %0d: %064h;", replay_list[i].id,
                                            expected_response(qid, cid, replay_list[i].replay_record))};
        if (replay_list.size() > 0 && replay_list[0].all_kind(OUT_REPLAY) &&
            !(replay_list[0].qid == qid && replay_list[0].cid == cid))
          expected = {expected, $sformatf(" next replay due is capsule %0d qid %0d cid 0x%04h;", replay_list[0].id,
                                          replay_list[0].qid, replay_list[0].cid)};
        if (expected == "")
          expected = " no response expected for this queue and CID;";
        error($sformatf("rsp_out qid %0d cid 0x%04h unexpected response %064h;%s SQ head %0d CQ tail %0d phase %0d",
                        qid, cid, data, expected, sq_head[qid], cq_tail[qid], cq_phase[qid]));
        advance_queue(qid);
      end
    endfunction

    // the response at rsp_out accepted at edge now: a completion's entry is done from here
    function void rsp_accepted(longint now);
      if (rsp_shown_tag >= 0 && entries[rsp_shown_tag].valid && entries[rsp_shown_tag].serial == rsp_shown_serial) begin
        entries[rsp_shown_tag].rsp_seen = 1;
        entries[rsp_shown_tag].rsp_cycle = now;
        note($sformatf("response of tag 0x%03h accepted at rsp_out, entry done", rsp_shown_tag));
      end
      rsp_shown_tag = -1;
    endfunction

    // a completion accepted at cpl_in
    function int cpl_accepted(bit [10:0] tag, bit [127:0] data, longint now);
      int t;
      cpe_pending_cpl p;
      t = int'(tag);
      note($sformatf("completion of tag 0x%03h accepted, entry valid %0d completed %0d qid %0d cid 0x%04h", tag,
                     entries[t].valid, entries[t].completed, entries[t].qid, entries[t].cid));
      if (!enabled_since_reset) begin
        count_definite(CNT_CPL_DISCARD);
        return CPL_DISCARD;
      end
      if (!entries[t].valid || entries[t].completed) begin
        count_definite(CNT_CPL_STRAY);
        return CPL_STRAY;
      end
      entries[t].completed = 1;
      entries[t].cpl_cycle = now;
      entries[t].record = data;
      entries[t].retry = status_retry(data);
      p = new();
      p.qid = entries[t].qid;
      p.cid = entries[t].cid;
      p.tag = t;
      p.serial = entries[t].serial;
      p.record = data;
      p.cpl_cycle = now;
      if (!pending.exists(key_of(p.qid, p.cid)))
        pending[key_of(p.qid, p.cid)] = new();
      pending[key_of(p.qid, p.cid)].items.push_back(p);
      pending_total++;
      return CPL_GOOD;
    endfunction

    // the set can take a new capsule whose outcome the model can follow
    function bit set_busy(int set_index, longint now);
      if (set_lock[set_index] != null)
        return 1;
      return set_undecided[set_index] > 0 || set_stray_until[set_index] > now;
    endfunction

    function void hold_set(int set_index, longint release_cycle);
      if (set_stray_until[set_index] < release_cycle)
        set_stray_until[set_index] = release_cycle;
    endfunction

    // outcomes a capsule would have if its last beat were accepted now
    function void preview(bit [7:0] qid, bit [15:0] cid, bit [31:0] sig, longint now, output int outcomes,
                          output bit may_wait, output bit may_replay, output bit may_send);
      cpe_decision d;
      d = new();
      d.qid = qid;
      d.cid = cid;
      d.sig = sig;
      d.set_index = int'(set_hash(qid, cid));
      compute_worlds(d, now, now + DECIDE_DELAY + 6, now + DECIDE_DELAY + 6);
      outcomes = 0;
      foreach (d.world_kind[i]) begin
        bit seen;
        seen = 0;
        for (int j = 0; j < i; j++)
          if (d.world_kind[j] == d.world_kind[i] && d.world_way[j] == d.world_way[i])
            seen = 1;
        if (!seen)
          outcomes++;
      end
      may_wait = d.any_waited();
      may_replay = d.any_kind(OUT_REPLAY);
      may_send = d.any_kind(OUT_NEW);
    endfunction

    // true when a done entry holds this queue and CID for certain
    function bit entry_done(bit [7:0] qid, bit [15:0] cid, longint now);
      int way;
      int tag;
      way = find_way(qid, cid);
      if (way < 0)
        return 0;
      tag = int'(make_tag(way, int'(set_hash(qid, cid))));
      return entries[tag].completed && done_certain_cycle(tag) <= now;
    endfunction

    function bit idle();
      return undecided.size() == 0 && cmd_list.size() == 0 && replay_list.size() == 0 && pending_total == 0;
    endfunction

    function bit outputs_due();
      foreach (cmd_list[i])
        if (cmd_list[i].all_kind(OUT_NEW))
          return 1;
      foreach (replay_list[i])
        if (replay_list[i].all_kind(OUT_REPLAY))
          return 1;
      return pending_total > 0 || undecided.size() > 0;
    endfunction

    // end of traffic: every output has had its time; what did not show did not happen
    function void drain(longint now);
      forever begin
        if (decide_next(now))
          continue;
        if (cmd_list.size() > 0) begin
          deny_send(cmd_list.pop_front(), now);
          continue;
        end
        if (replay_list.size() > 0) begin
          deny_replay(replay_list.pop_front(), now);
          continue;
        end
        break;
      end
      if (undecided.size() > 0) begin
        error($sformatf("%0d capsules could not be decided at the end of traffic", undecided.size()));
        undecided.delete();
      end
      foreach (pending[key]) begin
        cpe_pending_list list;
        list = pending[key];
        foreach (list.items[i])
          error($sformatf("response missing at rsp_out for the completion of tag 0x%03h (qid %0d cid 0x%04h) accepted at cycle %0d",
                          list.items[i].tag, list.items[i].qid, list.items[i].cid, list.items[i].cpl_cycle));
      end
      pending.delete();
      pending_total = 0;
      for (int s = 0; s < NUM_SETS; s++)
        if (set_lock[s] != null) begin
          error({"decision still open at the end of traffic: ", set_lock[s].describe()});
          set_lock[s] = null;
        end
    endfunction

    function void freed_range(longint now, output longint low, output longint high);
      low = count_low[CNT_FREED];
      high = count_high[CNT_FREED];
      for (int t = 0; t < NUM_TAGS; t++)
        if (entries[t].valid && entries[t].completed) begin
          if (free_certain(t, now))
            low++;
          if (free_possible(t, now))
            high++;
        end
    endfunction

    // a write request raised: the window is uncertain from here to its acknowledge
    function void reg_write_begin(bit [15:0] address, bit [31:0] data, longint t_request);
      if ((address & 16'hFFFC) == ADDR_WINDOW) begin
        window_start.push_back(t_request);
        window_low.push_back(((data[4:0] < window) ? int'(data[4:0]) : int'(window)));
        window_high.push_back(((data[4:0] > window) ? int'(data[4:0]) : int'(window)));
      end
    endfunction

    // register writes, taking effect at some time in [t_request, t_ack];
    // definite = 0 for a write that a register-port reset may have cut
    function void reg_write(bit [15:0] address, bit [31:0] data, longint t_request, longint t_ack, bit definite);
      bit [15:0] a;
      bit [31:0] old_value;
      bit [31:0] new_value;
      a = address & 16'hFFFC;
      old_value = reg_value(a);
      if (a == ADDR_CTRL) begin
        enable = data[0];
        enabled_since_reset = enabled_since_reset | data[0];
      end
      else if (a == ADDR_WINDOW) begin
        int low;
        int high;
        low = ((data[4:0] < window) ? int'(data[4:0]) : int'(window));
        high = ((data[4:0] > window) ? int'(data[4:0]) : int'(window));
        window_start.push_back(t_request);
        window_low.push_back(low);
        window_high.push_back(high);
        if (definite) begin
          window_start.push_back(t_ack);
          window_low.push_back(int'(data[4:0]));
          window_high.push_back(int'(data[4:0]));
        end
        window = data[4:0];
      end
      else if (a == ADDR_EPOCH_LEN)
        epoch_len = (data < EPOCH_LEN_MIN) ? EPOCH_LEN_MIN : data;
      else if (a >= ADDR_SQ_CTX && a < ADDR_CQ_CTX) begin
        int q;
        q = (int'(a) - int'(ADDR_SQ_CTX)) >> 3;
        if (a[2] == 0) begin
          sq_last[q] = data[15:0];
          sq_id[q] = data[31:16];
        end
        else
          sq_head[q] = data[15:0];
      end
      else if (a >= ADDR_CQ_CTX && a < ADDR_CONTEXT_END) begin
        int q;
        q = (int'(a) - int'(ADDR_CQ_CTX)) >> 3;
        if (a[2] == 0)
          cq_last[q] = data[15:0];
        else begin
          cq_tail[q] = data[15:0];
          cq_phase[q] = data[16];
        end
      end
      new_value = reg_value(a);
      if (definite)
        reg_alternative.delete(int'(a));
      else if (new_value != old_value)
        reg_alternative[int'(a)] = old_value;
    endfunction

    // expected value of a register without a range
    function bit [31:0] reg_value(bit [15:0] a);
      if (a == ADDR_CTRL)
        return {31'd0, enable};
      if (a == ADDR_STATUS)
        return 32'd1;
      if (a == ADDR_WINDOW)
        return {27'd0, window};
      if (a == ADDR_EPOCH_LEN)
        return epoch_len;
      if (a >= ADDR_SQ_CTX && a < ADDR_CQ_CTX) begin
        int q;
        q = (int'(a) - int'(ADDR_SQ_CTX)) >> 3;
        return (a[2] == 0) ? {sq_id[q], sq_last[q]} : {16'd0, sq_head[q]};
      end
      if (a >= ADDR_CQ_CTX && a < ADDR_CONTEXT_END) begin
        int q;
        q = (int'(a) - int'(ADDR_CQ_CTX)) >> 3;
        return (a[2] == 0) ? {16'd0, cq_last[q]} : {15'd0, cq_phase[q], cq_tail[q]};
      end
      return 32'd0;
    endfunction

    function void reg_read_check(bit [15:0] address, bit [31:0] data, longint t_request, longint t_ack);
      bit [15:0] a;
      a = address & 16'hFFFC;
      if (a == ADDR_EPOCH) begin
        longint low;
        longint high;
        bit found;
        low = epoch_low(t_request);
        high = epoch_high(t_ack);
        found = 0;
        for (longint e = low; e <= high && e <= low + 32; e++)
          if (data == 32'(e % 32))
            found = 1;
        if (!found)
          error($sformatf("register EPOCH read %0d, expected epoch %0d to %0d modulo 32", data, low, high));
        return;
      end
      if (int'(a) >= int'(ADDR_COUNTERS) && int'(a) < int'(ADDR_COUNTERS) + 4 * NUM_COUNTERS) begin
        int index;
        longint low;
        longint high;
        index = (int'(a) - int'(ADDR_COUNTERS)) >> 2;
        low = count_low[index];
        high = count_high[index];
        if (index == CNT_FREED)
          freed_range(t_ack, low, high);
        if (longint'(data) < (low & 64'hFFFF_FFFF) || longint'(data) > (high & 64'hFFFF_FFFF))
          error($sformatf("register %s read %0d, expected %0d%s", counter_name(index), data, low,
                          (high != low) ? $sformatf(" to %0d", high) : ""));
        return;
      end
      if (data != reg_value(a) && !(reg_alternative.exists(int'(a)) && data == reg_alternative[int'(a)]))
        error($sformatf("register 0x%04h read 0x%08h, expected 0x%08h%s", address, data, reg_value(a),
                        reg_alternative.exists(int'(a)) ? $sformatf(" or 0x%08h", reg_alternative[int'(a)]) : ""));
    endfunction
  endclass

endpackage
