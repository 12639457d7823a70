module fatsia_cpe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         cap_in_valid,
  output logic         cap_in_ready,
  input  logic [255:0] cap_in_data,
  input  logic         cap_in_last,
  input  logic [7:0]   cap_in_qid,

  output logic         rsp_out_valid,
  input  logic         rsp_out_ready,
  output logic [255:0] rsp_out_data,
  output logic         rsp_out_last,
  output logic [7:0]   rsp_out_qid,

  output logic         cmd_out_valid,
  input  logic         cmd_out_ready,
  output logic [511:0] cmd_out_data,
  output logic [10:0]  cmd_out_tag,
  output logic [7:0]   cmd_out_qid,

  input  logic         cpl_in_valid,
  output logic         cpl_in_ready,
  input  logic [127:0] cpl_in_data,
  input  logic [10:0]  cpl_in_tag,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // resets
  logic             core_rst_n;
  logic             reg_side_rst_n;

  // configuration and status
  logic             cfg_enable;
  logic             cfg_enabled_since_reset;
  logic [4:0]       cfg_window;
  logic [4:0]       window_next;
  logic [4:0]       epoch;
  logic [4:0]       epoch_next;
  logic             tbl_init_done;
  logic             ctx_init_done;

  // parser to lookup and staging
  logic             lk_req_valid;
  logic [7:0]       lk_req_qid;
  logic [15:0]      lk_req_cid;
  logic [31:0]      lk_req_sig;
  logic [1:0]       lk_req_err;
  logic             lk_room;
  logic             sqe_valid;
  logic             sqe_half;
  logic [255:0]     sqe_data;
  logic             st_room;

  // lookup to tag table
  logic             lookup_read;
  logic             lookup_bank;
  logic [7:0]       lookup_address;
  logic [7:0][63:0] entry_data;
  logic [7:0]       compare_qid;
  logic [15:0]      compare_cid;
  logic [31:0]      compare_sig;
  logic [7:0]       entry_match;
  logic [7:0]       entry_same_sig;
  logic [7:0][7:0]  entry_state;
  logic             alloc_valid;
  logic [2:0]       alloc_macro;
  logic [7:0]       alloc_address;
  logic [63:0]      alloc_data;
  logic             alloc_grant;
  logic [10:0]      alloc_tag;

  // decisions and replays
  logic             dec_valid;
  logic             dec_send;
  logic [10:0]      dec_tag;
  logic [7:0]       dec_qid;
  logic             replay_valid;
  logic [10:0]      replay_tag;
  logic [7:0]       replay_qid;
  logic [15:0]      replay_cid;

  // sweeper to tag table
  logic [7:0]       sweep_valid;
  logic [7:0]       sweep_write;
  logic [7:0]       sweep_starved;
  logic [7:0][7:0]  sweep_address;
  logic [7:0]       sweep_grant;
  logic [7:0]       write_notice;
  logic [7:0][7:0]  write_notice_address;

  // completion path
  logic             done_valid;
  logic [2:0]       done_macro;
  logic [7:0]       done_address;
  logic [63:0]      done_data;
  logic             done_grant;
  logic [7:0]       queued_valid;
  logic [7:0][10:0] queued_tag;
  logic [7:0]       queued_retry;
  logic [7:0][4:0]  queued_stamp;
  logic             check_valid;
  logic [2:0]       check_macro;
  logic [7:0]       check_address;
  logic             check_grant;
  logic             record_valid;
  logic [10:0]      record_tag;
  logic [127:0]     record_data;
  logic             record_ready;

  // postings
  logic             rp_valid;
  logic [7:0]       rp_qid;
  logic [15:0]      rp_cid;
  logic [127:0]     rp_cqe;
  logic             rp_room;
  logic             cp_valid;
  logic             cp_ready;
  logic [7:0]       cp_qid;
  logic [15:0]      cp_cid;
  logic [10:0]      cp_tag;
  logic [127:0]     cp_cqe;
  logic             cp_posted;
  logic [10:0]      cp_posted_tag;
  logic             rsp_room;
  logic             post_select;
  logic             post_valid;
  logic [7:0]       post_qid;
  logic [127:0]     post_cqe;

  // queue contexts
  logic             sq_read_enable;
  logic [7:0]       sq_read_queue;
  logic [63:0]      sq_bank0_data;
  logic [63:0]      sq_bank1_data;
  logic             sq_write_enable;
  logic [7:0]       sq_write_queue;
  logic [63:0]      sq_write_data;
  logic [63:0]      sq_write_mask;
  logic             cq_read_enable;
  logic [7:0]       cq_read_queue;
  logic [63:0]      cq_bank0_data;
  logic [63:0]      cq_bank1_data;
  logic             cq_write_enable;
  logic [7:0]       cq_write_queue;
  logic [63:0]      cq_write_data;
  logic [63:0]      cq_write_mask;

  // register access
  logic             request_level;
  logic             request_write;
  logic [13:0]      request_address;
  logic [31:0]      request_wdata;
  logic             core_ack_level;
  logic [31:0]      core_read_data;
  logic             ctx_req_valid;
  logic             ctx_req_write;
  logic             ctx_req_cq;
  logic [7:0]       ctx_req_queue;
  logic             ctx_req_high;
  logic [31:0]      ctx_req_wdata;
  logic             ctx_rsp_valid;
  logic [31:0]      ctx_rsp_rdata;

  // counter pulses
  logic             cnt_cmd_sent;
  logic             cnt_replay;
  logic             cnt_dup_drop;
  logic             cnt_cid_conflict;
  logic             cnt_digest_err;
  logic             cnt_malformed;
  logic             cnt_cpl_posted;
  logic             cnt_cpl_stray;
  logic             cnt_cpl_discard;
  logic             cnt_retry_hit;
  logic [3:0]       cnt_freed_n;
  logic             cnt_set_full;

  assign scan_out = 8'd0;

  cpe_rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n)
  );

  cpe_rst_sync u_rst_sync_reg (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .rst_n     (reg_side_rst_n)
  );

  cpe_cap_parser u_cap_parser (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cap_in_valid   (cap_in_valid),
    .cap_in_ready   (cap_in_ready),
    .cap_in_data    (cap_in_data),
    .cap_in_last    (cap_in_last),
    .cap_in_qid     (cap_in_qid),
    .cfg_enable     (cfg_enable),
    .tbl_init_done  (tbl_init_done),
    .ctx_init_done  (ctx_init_done),
    .st_room        (st_room),
    .lk_room        (lk_room),
    .rp_room        (rp_room),
    .lk_req_valid   (lk_req_valid),
    .lk_req_qid     (lk_req_qid),
    .lk_req_cid     (lk_req_cid),
    .lk_req_sig     (lk_req_sig),
    .lk_req_err     (lk_req_err),
    .sqe_valid      (sqe_valid),
    .sqe_half       (sqe_half),
    .sqe_data       (sqe_data),
    .cnt_digest_err (cnt_digest_err),
    .cnt_malformed  (cnt_malformed)
  );

  cpe_lookup u_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lk_req_valid     (lk_req_valid),
    .lk_req_qid       (lk_req_qid),
    .lk_req_cid       (lk_req_cid),
    .lk_req_sig       (lk_req_sig),
    .lk_req_err       (lk_req_err),
    .lk_room          (lk_room),
    .window_next      (window_next),
    .epoch_next       (epoch_next),
    .lookup_read      (lookup_read),
    .lookup_bank      (lookup_bank),
    .lookup_address   (lookup_address),
    .compare_qid      (compare_qid),
    .compare_cid      (compare_cid),
    .compare_sig      (compare_sig),
    .entry_match      (entry_match),
    .entry_same_sig   (entry_same_sig),
    .entry_state      (entry_state),
    .queued_valid     (queued_valid),
    .queued_tag       (queued_tag),
    .queued_retry     (queued_retry),
    .queued_stamp     (queued_stamp),
    .alloc_valid      (alloc_valid),
    .alloc_macro      (alloc_macro),
    .alloc_address    (alloc_address),
    .alloc_data       (alloc_data),
    .alloc_grant      (alloc_grant),
    .alloc_tag        (alloc_tag),
    .dec_valid        (dec_valid),
    .dec_send         (dec_send),
    .dec_tag          (dec_tag),
    .dec_qid          (dec_qid),
    .replay_valid     (replay_valid),
    .replay_tag       (replay_tag),
    .replay_qid       (replay_qid),
    .replay_cid       (replay_cid),
    .cnt_replay       (cnt_replay),
    .cnt_dup_drop     (cnt_dup_drop),
    .cnt_cid_conflict (cnt_cid_conflict),
    .cnt_retry_hit    (cnt_retry_hit),
    .cnt_set_full     (cnt_set_full)
  );

  cpe_tag_table u_tag_table (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .tbl_init_done        (tbl_init_done),
    .lookup_read          (lookup_read),
    .lookup_bank          (lookup_bank),
    .lookup_address       (lookup_address),
    .alloc_valid          (alloc_valid),
    .alloc_macro          (alloc_macro),
    .alloc_address        (alloc_address),
    .alloc_data           (alloc_data),
    .alloc_grant          (alloc_grant),
    .done_valid           (done_valid),
    .done_macro           (done_macro),
    .done_address         (done_address),
    .done_data            (done_data),
    .done_grant           (done_grant),
    .check_valid          (check_valid),
    .check_macro          (check_macro),
    .check_address        (check_address),
    .check_grant          (check_grant),
    .sweep_valid          (sweep_valid),
    .sweep_write          (sweep_write),
    .sweep_starved        (sweep_starved),
    .sweep_address        (sweep_address),
    .sweep_grant          (sweep_grant),
    .compare_qid          (compare_qid),
    .compare_cid          (compare_cid),
    .compare_sig          (compare_sig),
    .entry_match          (entry_match),
    .entry_same_sig       (entry_same_sig),
    .entry_state          (entry_state),
    .write_notice         (write_notice),
    .write_notice_address (write_notice_address),
    .entry_data           (entry_data)
  );

  cpe_sweeper u_sweeper (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .tbl_init_done        (tbl_init_done),
    .cfg_window           (cfg_window),
    .epoch                (epoch),
    .sweep_valid          (sweep_valid),
    .sweep_write          (sweep_write),
    .sweep_starved        (sweep_starved),
    .sweep_address        (sweep_address),
    .sweep_grant          (sweep_grant),
    .write_notice         (write_notice),
    .write_notice_address (write_notice_address),
    .entry_data           (entry_data),
    .cnt_freed_n          (cnt_freed_n)
  );

  cpe_stage_buf u_stage_buf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sqe_valid     (sqe_valid),
    .sqe_half      (sqe_half),
    .sqe_data      (sqe_data),
    .st_room       (st_room),
    .dec_valid     (dec_valid),
    .dec_send      (dec_send),
    .dec_tag       (dec_tag),
    .dec_qid       (dec_qid),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_ready (cmd_out_ready),
    .cmd_out_data  (cmd_out_data),
    .cmd_out_tag   (cmd_out_tag),
    .cmd_out_qid   (cmd_out_qid),
    .cnt_cmd_sent  (cnt_cmd_sent)
  );

  cpe_cpl_rx u_cpl_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cpl_in_valid    (cpl_in_valid),
    .cpl_in_ready    (cpl_in_ready),
    .cpl_in_data     (cpl_in_data),
    .cpl_in_tag      (cpl_in_tag),
    .tbl_init_done   (tbl_init_done),
    .ctx_init_done   (ctx_init_done),
    .cfg_enabled_since_reset (cfg_enabled_since_reset),
    .epoch           (epoch),
    .done_valid      (done_valid),
    .done_macro      (done_macro),
    .done_address    (done_address),
    .done_data       (done_data),
    .done_grant      (done_grant),
    .alloc_valid     (alloc_valid),
    .alloc_grant     (alloc_grant),
    .alloc_tag       (alloc_tag),
    .queued_valid    (queued_valid),
    .queued_tag      (queued_tag),
    .queued_retry    (queued_retry),
    .queued_stamp    (queued_stamp),
    .check_valid     (check_valid),
    .check_macro     (check_macro),
    .check_address   (check_address),
    .check_grant     (check_grant),
    .entry_data      (entry_data),
    .record_valid    (record_valid),
    .record_tag      (record_tag),
    .record_data     (record_data),
    .record_ready    (record_ready),
    .cp_valid        (cp_valid),
    .cp_ready        (cp_ready),
    .cp_qid          (cp_qid),
    .cp_cid          (cp_cid),
    .cp_tag          (cp_tag),
    .cp_cqe          (cp_cqe),
    .cp_posted       (cp_posted),
    .cp_posted_tag   (cp_posted_tag),
    .cnt_cpl_stray   (cnt_cpl_stray),
    .cnt_cpl_discard (cnt_cpl_discard)
  );

  cpe_cpl_store u_cpl_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .replay_valid (replay_valid),
    .replay_tag   (replay_tag),
    .replay_qid   (replay_qid),
    .replay_cid   (replay_cid),
    .record_valid (record_valid),
    .record_tag   (record_tag),
    .record_data  (record_data),
    .record_ready (record_ready),
    .rp_valid     (rp_valid),
    .rp_qid       (rp_qid),
    .rp_cid       (rp_cid),
    .rp_cqe       (rp_cqe)
  );

  cpe_post u_post (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rp_valid        (rp_valid),
    .rp_qid          (rp_qid),
    .rp_cid          (rp_cid),
    .rp_cqe          (rp_cqe),
    .rp_room         (rp_room),
    .cp_valid        (cp_valid),
    .cp_ready        (cp_ready),
    .cp_qid          (cp_qid),
    .cp_cid          (cp_cid),
    .cp_tag          (cp_tag),
    .cp_cqe          (cp_cqe),
    .cp_posted       (cp_posted),
    .cp_posted_tag   (cp_posted_tag),
    .cnt_cpl_posted  (cnt_cpl_posted),
    .rsp_room        (rsp_room),
    .post_select     (post_select),
    .post_valid      (post_valid),
    .post_qid        (post_qid),
    .post_cqe        (post_cqe),
    .sq_read_enable  (sq_read_enable),
    .sq_read_queue   (sq_read_queue),
    .sq_bank0_data   (sq_bank0_data),
    .sq_bank1_data   (sq_bank1_data),
    .sq_write_enable (sq_write_enable),
    .sq_write_queue  (sq_write_queue),
    .sq_write_data   (sq_write_data),
    .sq_write_mask   (sq_write_mask),
    .cq_read_enable  (cq_read_enable),
    .cq_read_queue   (cq_read_queue),
    .cq_bank0_data   (cq_bank0_data),
    .cq_bank1_data   (cq_bank1_data),
    .cq_write_enable (cq_write_enable),
    .cq_write_queue  (cq_write_queue),
    .cq_write_data   (cq_write_data),
    .cq_write_mask   (cq_write_mask),
    .ctx_req_valid   (ctx_req_valid),
    .ctx_req_write   (ctx_req_write),
    .ctx_req_cq      (ctx_req_cq),
    .ctx_req_queue   (ctx_req_queue),
    .ctx_req_high    (ctx_req_high),
    .ctx_req_wdata   (ctx_req_wdata),
    .ctx_rsp_valid   (ctx_rsp_valid),
    .ctx_rsp_rdata   (ctx_rsp_rdata)
  );

  cpe_ctx_store u_ctx_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sq_read_enable  (sq_read_enable),
    .sq_read_queue   (sq_read_queue),
    .sq_bank0_data   (sq_bank0_data),
    .sq_bank1_data   (sq_bank1_data),
    .sq_write_enable (sq_write_enable),
    .sq_write_queue  (sq_write_queue),
    .sq_write_data   (sq_write_data),
    .sq_write_mask   (sq_write_mask),
    .cq_read_enable  (cq_read_enable),
    .cq_read_queue   (cq_read_queue),
    .cq_bank0_data   (cq_bank0_data),
    .cq_bank1_data   (cq_bank1_data),
    .cq_write_enable (cq_write_enable),
    .cq_write_queue  (cq_write_queue),
    .cq_write_data   (cq_write_data),
    .cq_write_mask   (cq_write_mask),
    .ctx_init_done   (ctx_init_done)
  );

  cpe_rsp_builder u_rsp_builder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .post_select   (post_select),
    .post_valid    (post_valid),
    .post_qid      (post_qid),
    .post_cqe      (post_cqe),
    .rsp_room      (rsp_room),
    .rsp_out_valid (rsp_out_valid),
    .rsp_out_ready (rsp_out_ready),
    .rsp_out_data  (rsp_out_data),
    .rsp_out_last  (rsp_out_last),
    .rsp_out_qid   (rsp_out_qid)
  );

  cpe_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request_level    (request_level),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .core_ack_level   (core_ack_level),
    .core_read_data   (core_read_data),
    .tbl_init_done    (tbl_init_done),
    .ctx_init_done    (ctx_init_done),
    .cfg_enable       (cfg_enable),
    .cfg_enabled_since_reset (cfg_enabled_since_reset),
    .cfg_window       (cfg_window),
    .window_next      (window_next),
    .epoch            (epoch),
    .epoch_next       (epoch_next),
    .ctx_req_valid    (ctx_req_valid),
    .ctx_req_write    (ctx_req_write),
    .ctx_req_cq       (ctx_req_cq),
    .ctx_req_queue    (ctx_req_queue),
    .ctx_req_high     (ctx_req_high),
    .ctx_req_wdata    (ctx_req_wdata),
    .ctx_rsp_valid    (ctx_rsp_valid),
    .ctx_rsp_rdata    (ctx_rsp_rdata),
    .cnt_cmd_sent     (cnt_cmd_sent),
    .cnt_replay       (cnt_replay),
    .cnt_dup_drop     (cnt_dup_drop),
    .cnt_cid_conflict (cnt_cid_conflict),
    .cnt_digest_err   (cnt_digest_err),
    .cnt_malformed    (cnt_malformed),
    .cnt_cpl_posted   (cnt_cpl_posted),
    .cnt_cpl_stray    (cnt_cpl_stray),
    .cnt_cpl_discard  (cnt_cpl_discard),
    .cnt_retry_hit    (cnt_retry_hit),
    .cnt_freed_n      (cnt_freed_n),
    .cnt_set_full     (cnt_set_full)
  );

  cpe_reg_if u_reg_if (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_side_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .core_ack_level  (core_ack_level),
    .core_read_data  (core_read_data)
  );

endmodule
