module cpe_post (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // cqe bits 112:64 are replaced at every posting, so they are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rp_valid,
  input  logic [7:0]   rp_qid,
  input  logic [15:0]  rp_cid,
  input  logic [127:0] rp_cqe,
  output logic         rp_room,

  input  logic         cp_valid,
  output logic         cp_ready,
  input  logic [7:0]   cp_qid,
  input  logic [15:0]  cp_cid,
  input  logic [10:0]  cp_tag,
  input  logic [127:0] cp_cqe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cp_posted,
  output logic [10:0]  cp_posted_tag,
  output logic         cnt_cpl_posted,

  input  logic         rsp_room,
  output logic         post_select,
  output logic         post_valid,
  output logic [7:0]   post_qid,
  output logic [127:0] post_cqe,

  output logic         sq_read_enable,
  output logic [7:0]   sq_read_queue,
  input  logic [63:0]  sq_bank0_data,
  input  logic [63:0]  sq_bank1_data,
  output logic         sq_write_enable,
  output logic [7:0]   sq_write_queue,
  output logic [63:0]  sq_write_data,
  output logic [63:0]  sq_write_mask,

  output logic         cq_read_enable,
  output logic [7:0]   cq_read_queue,
  input  logic [63:0]  cq_bank0_data,
  input  logic [63:0]  cq_bank1_data,
  output logic         cq_write_enable,
  output logic [7:0]   cq_write_queue,
  output logic [63:0]  cq_write_data,
  output logic [63:0]  cq_write_mask,

  input  logic         ctx_req_valid,
  input  logic         ctx_req_write,
  input  logic         ctx_req_cq,
  input  logic [7:0]   ctx_req_queue,
  input  logic         ctx_req_high,
  input  logic [31:0]  ctx_req_wdata,
  output logic         ctx_rsp_valid,
  output logic [31:0]  ctx_rsp_rdata
);

  localparam int REPLAY_DEPTH = 8;

  localparam logic [1:0] REG_IDLE = 2'd0;
  localparam logic [1:0] REG_SLOT = 2'd1;
  localparam logic [1:0] REG_FINISH = 2'd2;

  // reserved bits of each context word are never written
  localparam logic [31:0] SQ_LOW_MASK = 32'hFFFF_FFFF;
  localparam logic [31:0] SQ_HIGH_MASK = 32'h0000_FFFF;
  localparam logic [31:0] CQ_LOW_MASK = 32'h0000_FFFF;
  localparam logic [31:0] CQ_HIGH_MASK = 32'h0001_FFFF;

  localparam logic [63:0] SQ_POINTER_MASK = 64'h0000_FFFF_0000_0000;
  localparam logic [63:0] CQ_POINTER_MASK = 64'h0001_FFFF_0000_0000;

  // replay entry of status, cid, qid and cqe dwords 0 and 1
  localparam int ENTRY_BITS = 103;

  logic [ENTRY_BITS-1:0] replay_entry [REPLAY_DEPTH];
  logic [ENTRY_BITS-1:0] arrival;
  logic [ENTRY_BITS-1:0] chosen;
  logic [2:0]   replay_write_q;
  logic [2:0]   replay_read_q;
  logic [3:0]   replay_count_q;
  logic         replay_waiting;
  logic         replay_push;
  logic         replay_pop;

  logic         open;
  logic         take_bypass;
  logic         take_completion;
  logic         select;
  logic [7:0]   select_qid;

  logic [1:0]   reg_state_q;
  logic         reg_hold;
  logic         reg_finish;
  logic         reg_read_sq;
  logic         reg_read_cq;
  logic         reg_write_sq;
  logic         reg_write_cq;
  logic [31:0]  reg_mask;
  logic [63:0]  reg_sq_word;
  logic [63:0]  reg_cq_word;
  logic [63:0]  reg_read_word;

  logic         ctx_valid_q;
  logic         ctx_completion_q;
  logic [7:0]   ctx_qid_q;
  logic [15:0]  ctx_cid_q;
  logic [10:0]  ctx_tag_q;
  logic [14:0]  ctx_status_q;
  logic [63:0]  ctx_low_q;
  logic         forward;
  logic         forward_q;
  logic         pick_bank0_q;
  logic         pick_bank1_q;
  logic         read_bank_q;
  logic [15:0]  sq_last;
  logic [15:0]  sqid;
  logic [15:0]  cq_last;
  logic [15:0]  last_head_q;
  logic [15:0]  last_tail_q;
  logic         last_phase_q;
  logic         ctx_clk;
  logic         post_clk;

  logic [15:0]  head;
  logic [15:0]  tail;
  logic         phase;
  logic         head_wrap;
  logic         tail_wrap;
  logic [15:0]  next_head;
  logic [15:0]  next_tail;
  logic         next_phase;

  // carry-select increment, Operations on Numbers, section 4.2
  function automatic logic [15:0] increment(input logic [15:0] pointer);
    logic [7:0] low_next;
    logic [7:0] high_next;
    logic       low_carry;
    low_next = pointer[7:0] + 8'd1;
    high_next = pointer[15:8] + 8'd1;
    low_carry = &pointer[7:0];
    increment = {low_carry ? high_next : pointer[15:8], low_next};
  endfunction

  // replay buffer
  assign replay_waiting = replay_count_q != 4'd0;
  assign replay_push = rp_valid & ~take_bypass;
  assign replay_pop = open & replay_waiting;
  assign rp_room = replay_count_q <= 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_write_q <= 3'd0;
      replay_read_q <= 3'd0;
      replay_count_q <= 4'd0;
    end else begin
      if (replay_push) begin
        replay_write_q <= replay_write_q + 3'd1;
      end
      if (replay_pop) begin
        replay_read_q <= replay_read_q + 3'd1;
      end
      if (replay_push && !replay_pop) begin
        replay_count_q <= replay_count_q + 4'd1;
      end else if (replay_pop && !replay_push) begin
        replay_count_q <= replay_count_q - 4'd1;
      end
    end
  end

  assign arrival = {rp_cqe[127:113], rp_cid, rp_qid, rp_cqe[63:0]};

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_replay
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    cpe_clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (replay_push & (replay_write_q == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= arrival;
    end

    assign replay_entry[i] = entry_q;
  end

  // posting select, replays first, and a register access holds postings off for one cycle
  assign reg_hold = reg_state_q == REG_SLOT;
  assign open = rsp_room & ~reg_hold;
  assign take_bypass = open & ~replay_waiting & rp_valid;
  assign take_completion = open & ~replay_waiting & ~rp_valid & cp_valid;
  assign cp_ready = open & ~replay_waiting & ~rp_valid;
  assign select = replay_pop | take_bypass | take_completion;
  assign post_select = select;

  always_comb begin
    if (replay_waiting) begin
      chosen = replay_entry[replay_read_q];
    end else if (rp_valid) begin
      chosen = arrival;
    end else begin
      chosen = {cp_cqe[127:113], cp_cid, cp_qid, cp_cqe[63:0]};
    end
  end

  assign select_qid = chosen[71:64];

  // register access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_state_q <= REG_IDLE;
      ctx_rsp_valid <= 1'b0;
    end else begin
      ctx_rsp_valid <= reg_finish;
      case (reg_state_q)
        REG_IDLE: begin
          if (ctx_req_valid) begin
            reg_state_q <= REG_SLOT;
          end
        end
        REG_SLOT: begin
          reg_state_q <= REG_FINISH;
        end
        default: begin
          reg_state_q <= REG_IDLE;
        end
      endcase
    end
  end

  assign reg_finish = reg_state_q == REG_FINISH;
  assign reg_read_sq = reg_hold & ~ctx_req_write & ~ctx_req_cq;
  assign reg_read_cq = reg_hold & ~ctx_req_write & ctx_req_cq;
  assign reg_write_sq = reg_finish & ctx_req_write & ~ctx_req_cq;
  assign reg_write_cq = reg_finish & ctx_req_write & ctx_req_cq;

  always_comb begin
    case ({ctx_req_cq, ctx_req_high})
      2'b00:   reg_mask = SQ_LOW_MASK;
      2'b01:   reg_mask = SQ_HIGH_MASK;
      2'b10:   reg_mask = CQ_LOW_MASK;
      default: reg_mask = CQ_HIGH_MASK;
    endcase
  end

  assign reg_sq_word = ctx_req_queue[7] ? sq_bank1_data : sq_bank0_data;
  assign reg_cq_word = ctx_req_queue[7] ? cq_bank1_data : cq_bank0_data;
  assign reg_read_word = ctx_req_cq ? reg_cq_word : reg_sq_word;

  always_ff @(posedge clk) begin
    if (reg_finish) begin
      ctx_rsp_rdata <= ctx_req_high ? reg_read_word[63:32] : reg_read_word[31:0];
    end
  end

  // context read
  assign sq_read_enable = select | reg_read_sq;
  assign cq_read_enable = select | reg_read_cq;
  assign sq_read_queue = reg_hold ? ctx_req_queue : select_qid;
  assign cq_read_queue = reg_hold ? ctx_req_queue : select_qid;

  // one-hot pointer source, the previous write-back or either bank
  assign forward = ctx_valid_q & (select_qid == ctx_qid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid_q <= 1'b0;
      forward_q <= 1'b0;
      pick_bank0_q <= 1'b0;
      pick_bank1_q <= 1'b0;
    end else begin
      ctx_valid_q <= select;
      forward_q <= select & forward;
      pick_bank0_q <= select & ~forward & ~select_qid[7];
      pick_bank1_q <= select & ~forward & select_qid[7];
    end
  end

  cpe_clk_gate u_ctx_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx_completion_q <= take_completion;
    ctx_qid_q <= select_qid;
    read_bank_q <= select_qid[7];
    ctx_tag_q <= cp_tag;
    {ctx_status_q, ctx_cid_q} <= chosen[102:72];
    ctx_low_q <= chosen[63:0];
  end

  // forward the pointers written in the previous cycle, then advance with wrap
  assign head = ({16{forward_q}} & last_head_q)
              | ({16{pick_bank0_q}} & sq_bank0_data[47:32])
              | ({16{pick_bank1_q}} & sq_bank1_data[47:32]);
  assign tail = ({16{forward_q}} & last_tail_q)
              | ({16{pick_bank0_q}} & cq_bank0_data[47:32])
              | ({16{pick_bank1_q}} & cq_bank1_data[47:32]);
  assign phase = (forward_q & last_phase_q)
               | (pick_bank0_q & cq_bank0_data[48])
               | (pick_bank1_q & cq_bank1_data[48]);

  assign sq_last = read_bank_q ? sq_bank1_data[15:0] : sq_bank0_data[15:0];
  assign sqid = read_bank_q ? sq_bank1_data[31:16] : sq_bank0_data[31:16];
  assign cq_last = read_bank_q ? cq_bank1_data[15:0] : cq_bank0_data[15:0];

  assign head_wrap = head == sq_last;
  assign tail_wrap = tail == cq_last;
  assign next_head = head_wrap ? 16'd0 : increment(head);
  assign next_tail = tail_wrap ? 16'd0 : increment(tail);
  assign next_phase = phase ^ tail_wrap;

  always_ff @(posedge clk) begin
    if (ctx_valid_q) begin
      last_head_q <= next_head;
      last_tail_q <= next_tail;
      last_phase_q <= next_phase;
    end
  end

  // context write-back of the pointers, or a register write
  assign sq_write_enable = ctx_valid_q | reg_write_sq;
  assign cq_write_enable = ctx_valid_q | reg_write_cq;
  assign sq_write_queue = reg_finish ? ctx_req_queue : ctx_qid_q;
  assign cq_write_queue = reg_finish ? ctx_req_queue : ctx_qid_q;
  assign sq_write_data = reg_finish ? {ctx_req_wdata, ctx_req_wdata} : {16'd0, next_head, 32'd0};
  assign cq_write_data = reg_finish ? {ctx_req_wdata, ctx_req_wdata} : {15'd0, next_phase, next_tail, 32'd0};
  assign sq_write_mask = reg_finish ? {2{reg_mask}} & {{32{ctx_req_high}}, {32{~ctx_req_high}}} : SQ_POINTER_MASK;
  assign cq_write_mask = reg_finish ? {2{reg_mask}} & {{32{ctx_req_high}}, {32{~ctx_req_high}}} : CQ_POINTER_MASK;

  // completion queue entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= ctx_valid_q;
    end
  end

  cpe_clk_gate u_post_gate (
    .clk         (clk),
    .enable      (ctx_valid_q),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_qid <= ctx_qid_q;
    post_cqe <= {ctx_status_q, ~phase, ctx_cid_q, sqid, next_head, ctx_low_q};
  end

  assign cp_posted = ctx_valid_q & ctx_completion_q;
  assign cp_posted_tag = ctx_tag_q;
  assign cnt_cpl_posted = cp_posted;

endmodule
