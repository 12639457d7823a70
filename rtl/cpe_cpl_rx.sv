module cpe_cpl_rx
  import cpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cpl_in_valid,
  output logic             cpl_in_ready,
  input  logic [127:0]     cpl_in_data,
  input  logic [10:0]      cpl_in_tag,

  input  logic             tbl_init_done,
  input  logic             ctx_init_done,
  input  logic             cfg_enabled_since_reset,
  input  logic [4:0]       epoch,

  output logic             done_valid,
  output logic [2:0]       done_macro,
  output logic [7:0]       done_address,
  output logic [63:0]      done_data,
  input  logic             done_grant,

  input  logic             alloc_valid,
  input  logic             alloc_grant,
  input  logic [10:0]      alloc_tag,

  output logic [7:0]       queued_valid,
  output logic [7:0][10:0] queued_tag,
  output logic [7:0]       queued_retry,
  output logic [7:0][4:0]  queued_stamp,

  output logic             check_valid,
  output logic [2:0]       check_macro,
  output logic [7:0]       check_address,
  input  logic             check_grant,
  input  logic [7:0][63:0] entry_data,

  output logic             record_valid,
  output logic [10:0]      record_tag,
  output logic [127:0]     record_data,
  input  logic             record_ready,

  output logic             cp_valid,
  input  logic             cp_ready,
  output logic [7:0]       cp_qid,
  output logic [15:0]      cp_cid,
  output logic [10:0]      cp_tag,
  output logic [127:0]     cp_cqe,
  input  logic             cp_posted,
  input  logic [10:0]      cp_posted_tag,

  output logic             cnt_cpl_stray,
  output logic             cnt_cpl_discard
);

  logic                accept;
  logic                push;
  logic [3:0]          queue_tail;
  logic [3:0]          queue_issue;
  logic [3:0]          queue_record;
  logic [3:0]          queue_head;
  logic [3:0]          queue_count_next;
  logic [7:0]          queue_clock;
  logic [7:0][10:0]    queue_tag;
  logic [7:0][127:0]   queue_cqe;
  logic [7:0]          queue_retry;
  logic [7:0]          queue_checked;
  logic [7:0]          queue_good;
  logic                pop;
  logic                record_step;

  logic                read_ready;
  logic                done_ready;
  logic                check1_valid;
  logic [2:0]          check1_index;
  logic [2:0]          check1_macro;
  logic                check2_valid;
  logic [2:0]          check2_index;
  logic [2:0]          check2_macro;
  // the check does not use retry and stamp
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         check_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]         check_tag;
  logic                pending_hit;
  logic                check_good;

  logic [7:0]          pending_valid;
  logic [7:0]          pending_posted;
  logic [7:0][10:0]    pending_tag;
  logic [7:0][7:0]     pending_qid;
  logic [7:0][15:0]    pending_cid;
  logic [7:0][31:0]    pending_sig;
  logic [7:0]          pending_retry;
  logic [7:0][4:0]     pending_stamp;
  logic [7:0]          posted_match;
  logic [7:0]          cancel_match;
  logic                skip;
  logic [3:0]          pending_tail;
  logic [3:0]          pending_cp;
  logic [3:0]          pending_head;
  logic [3:0]          pending_used;

  // pending list, from the check to the done write
  function automatic logic [7:0] pending_match(input logic [7:0][10:0] tags, input logic [10:0] tag);
    for (int j = 0; j < 8; j++) begin
      pending_match[j] = tags[j] == tag;
    end
  endfunction

  // input queue; completions are taken but discarded from the core reset until ENABLE is first
  // set, when no entry is in flight, and processed from then on whatever ENABLE's value
  // The slot at the tail is free while cpl_in_ready is high, so it takes the port's tag and data
  // in every such cycle; cpl_in_valid only moves the tail. The slot gates thus take registered
  // state alone, and no port input reaches a clock gate's enable.
  assign accept = cpl_in_valid & cpl_in_ready;
  assign push = accept & cfg_enabled_since_reset;
  assign queue_count_next = queue_tail + {3'd0, push} - queue_head - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_in_ready <= 1'b0;
      queue_tail <= 4'd0;
      cnt_cpl_discard <= 1'b0;
    end else begin
      cpl_in_ready <= tbl_init_done & ctx_init_done & (queue_count_next != 4'd8);
      if (push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      cnt_cpl_discard <= accept & !cfg_enabled_since_reset;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_queue
    logic [10:0]  tag;
    logic [127:0] cqe;
    logic         retry;

    cpe_clk_gate u_queue_gate (
      .clk         (clk),
      .enable      (cpl_in_ready & (queue_tail[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[i])
    );

    // retry: status code type or status code non-zero, Do Not Retry clear
    always_ff @(posedge queue_clock[i]) begin
      tag <= cpl_in_tag;
      cqe <= cpl_in_data;
      retry <= (cpl_in_data[123:113] != 11'd0) & !cpl_in_data[127];
    end

    assign queue_tag[i] = tag;
    assign queue_cqe[i] = cqe;
    assign queue_retry[i] = retry;
  end

  // entry read, then its check two cycles later
  assign pending_used = pending_tail - pending_head;
  assign read_ready = (queue_issue != queue_tail)
                    & (pending_used + {3'd0, check1_valid} + {3'd0, check2_valid} < 4'd8);
  assign done_ready = pending_valid[pending_head[2:0]] & pending_posted[pending_head[2:0]];
  assign skip = (pending_used != 4'd0) & !pending_valid[pending_head[2:0]];

  // entry read and done write go to the table side by side; on one macro the write wins
  assign check_valid = read_ready;
  assign check_macro = tag_macro(queue_tag[queue_issue[2:0]]);
  assign check_address = tag_addr(queue_tag[queue_issue[2:0]]);

  assign done_valid = done_ready;
  assign done_macro = tag_macro(pending_tag[pending_head[2:0]]);
  assign done_address = tag_addr(pending_tag[pending_head[2:0]]);
  assign done_data = {1'b1,
                      1'b1,
                      pending_retry[pending_head[2:0]],
                      pending_qid[pending_head[2:0]],
                      pending_cid[pending_head[2:0]],
                      pending_sig[pending_head[2:0]],
                      pending_stamp[pending_head[2:0]]};

  // queued done writes, compared by the lookup as if they had landed
  assign posted_match = pending_valid & pending_match(pending_tag, cp_posted_tag);
  assign cancel_match = {8{alloc_valid}} & pending_match(pending_tag, alloc_tag);
  assign queued_valid = pending_valid & pending_posted & ~cancel_match;
  assign queued_tag = pending_tag;
  assign queued_retry = pending_retry;
  assign queued_stamp = pending_stamp;

  assign check_entry = entry_data[check2_macro];
  assign check_tag = queue_tag[check2_index];
  assign pending_hit = |(pending_valid & pending_match(pending_tag, check_tag));
  assign check_good = check_entry[63] & !check_entry[62] & !pending_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_issue <= 4'd0;
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
      queue_checked <= 8'd0;
      cnt_cpl_stray <= 1'b0;
    end else begin
      if (check_grant) begin
        queue_issue <= queue_issue + 4'd1;
      end
      check1_valid <= check_grant;
      check2_valid <= check1_valid;
      if (push) begin
        queue_checked[queue_tail[2:0]] <= 1'b0;
      end
      if (check2_valid) begin
        queue_checked[check2_index] <= 1'b1;
      end
      cnt_cpl_stray <= check2_valid & !check_good;
    end
  end

  always_ff @(posedge clk) begin
    if (check_grant) begin
      check1_index <= queue_issue[2:0];
      check1_macro <= check_macro;
    end
    check2_index <= check1_index;
    check2_macro <= check1_macro;
    if (check2_valid) begin
      queue_good[check2_index] <= check_good;
    end
  end

  // record write, in queue order
  assign record_valid = (queue_record != queue_issue) & queue_checked[queue_record[2:0]] & queue_good[queue_record[2:0]];
  assign record_tag = queue_tag[queue_record[2:0]];
  assign record_data = queue_cqe[queue_record[2:0]];
  assign record_step = (queue_record != queue_issue) & queue_checked[queue_record[2:0]]
                     & (!queue_good[queue_record[2:0]] | record_ready);

  // posting request once the record is written
  assign cp_valid = (queue_head != queue_record) & queue_good[queue_head[2:0]];
  assign cp_qid = pending_qid[pending_cp[2:0]];
  assign cp_cid = pending_cid[pending_cp[2:0]];
  assign cp_tag = queue_tag[queue_head[2:0]];
  assign cp_cqe = queue_cqe[queue_head[2:0]];
  assign pop = (queue_head != queue_record) & (!queue_good[queue_head[2:0]] | cp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_record <= 4'd0;
      queue_head <= 4'd0;
      pending_cp <= 4'd0;
    end else begin
      if (record_step) begin
        queue_record <= queue_record + 4'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 4'd1;
      end
      if (cp_valid & cp_ready) begin
        pending_cp <= pending_cp + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 8'd0;
      pending_posted <= 8'd0;
      pending_tail <= 4'd0;
      pending_head <= 4'd0;
    end else begin
      if (cp_posted) begin
        pending_posted <= pending_posted | posted_match;
      end
      // an allocation over a queued done write cancels it; until the allocation is written, a
      // repeated completion checked against the old entry must still find it pending
      if (alloc_grant) begin
        pending_valid <= pending_valid & ~cancel_match;
      end
      if (check2_valid & check_good) begin
        pending_valid[pending_tail[2:0]] <= 1'b1;
        pending_posted[pending_tail[2:0]] <= 1'b0;
        pending_tail <= pending_tail + 4'd1;
      end
      if (done_grant) begin
        pending_valid[pending_head[2:0]] <= 1'b0;
      end
      if (done_grant | skip) begin
        pending_head <= pending_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check2_valid & check_good) begin
      pending_tag[pending_tail[2:0]] <= check_tag;
      pending_qid[pending_tail[2:0]] <= check_entry[60:53];
      pending_cid[pending_tail[2:0]] <= check_entry[52:37];
      pending_sig[pending_tail[2:0]] <= check_entry[36:5];
      pending_retry[pending_tail[2:0]] <= queue_retry[check2_index];
    end
  end

  // stamp of the done write, the epoch of its posting
  for (genvar j = 0; j < 8; j++) begin : g_stamp
    always_ff @(posedge clk) begin
      if (cp_posted & posted_match[j]) begin
        pending_stamp[j] <= epoch;
      end
    end
  end

endmodule
