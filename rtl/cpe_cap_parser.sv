module cpe_cap_parser
  import cpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cap_in_valid,
  output logic         cap_in_ready,
  input  logic [255:0] cap_in_data,
  input  logic         cap_in_last,
  input  logic [7:0]   cap_in_qid,

  input  logic         cfg_enable,
  input  logic         tbl_init_done,
  input  logic         ctx_init_done,
  input  logic         st_room,
  input  logic         lk_room,
  input  logic         rp_room,

  output logic         lk_req_valid,
  output logic [7:0]   lk_req_qid,
  output logic [15:0]  lk_req_cid,
  output logic [31:0]  lk_req_sig,
  output logic [1:0]   lk_req_err,

  output logic         sqe_valid,
  output logic         sqe_half,
  output logic [255:0] sqe_data,

  output logic         cnt_digest_err,
  output logic         cnt_malformed
);

  localparam logic [1:0] ERR_NONE = 2'd0;
  localparam logic [1:0] ERR_HEADER = 2'd1;
  localparam logic [1:0] ERR_DIGEST = 2'd2;

  logic         accept;
  logic [1:0]   beat_count_q;
  logic         beat_valid_q;
  logic         beat_last_q;
  logic [1:0]   beat_index_q;
  logic [255:0] beat_q;
  logic [191:0] previous_q;
  logic         previous_clk;
  logic [7:0]   qid_q;
  logic [15:0]  cid_q;
  logic         header_ok_q;
  logic [31:0]  crc_q;
  logic         beat_clk;
  logic         sqe_clk;
  logic         load_low;
  logic         load_high;
  logic         three_beats;
  logic [31:0]  signature;
  logic         header_ok;

  assign accept = cap_in_valid & cap_in_ready;

  // ready from registered room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_in_ready <= 1'b0;
    end else begin
      cap_in_ready <= cfg_enable & tbl_init_done & ctx_init_done & st_room & lk_room & rp_room;
    end
  end

  // beat position within the capsule, saturating at 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= 2'd0;
    end else if (accept) begin
      if (cap_in_last) begin
        beat_count_q <= 2'd0;
      end else if (beat_count_q != 2'd3) begin
        beat_count_q <= beat_count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_index_q <= 2'd0;
    end else begin
      beat_valid_q <= accept;
      if (accept) begin
        beat_last_q <= cap_in_last;
        beat_index_q <= beat_count_q;
      end
    end
  end

  // beat register: it takes the port in every cycle with cap_in_ready high, and beat_valid_q
  // says whether a beat was accepted, so cap_in_valid reaches no clock gate's enable
  cpe_clk_gate u_beat_gate (
    .clk         (clk),
    .enable      (cap_in_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    qid_q <= cap_in_qid;
    beat_q <= cap_in_data;
  end

  // bytes 8 to 31 of the previous beat, which start each SQE half
  cpe_clk_gate u_previous_gate (
    .clk         (clk),
    .enable      (beat_valid_q),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_q <= beat_q[255:64];
  end

  // header check and cid from the first beat
  assign header_ok = (beat_q[7:0] == 8'h04)
                   & beat_q[8]
                   & (beat_q[23:16] == 8'd72)
                   & (beat_q[31:24] == 8'd0)
                   & (beat_q[63:32] == 32'd76);

  always_ff @(posedge clk) begin
    if (beat_valid_q && beat_index_q == 2'd0) begin
      header_ok_q <= header_ok;
      cid_q <= beat_q[95:80];
    end
  end

  // crc32c, one beat a cycle
  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      if (beat_index_q == 2'd0) begin
        crc_q <= crc32c_step32(CRC32C_INIT, beat_q);
      end else if (beat_index_q == 2'd1) begin
        crc_q <= crc32c_step32(crc_q, beat_q);
      end
    end
  end

  // bytes 64 to 71 finish the digest, and bytes 72 to 75 of the third beat hold it
  assign three_beats = beat_valid_q & beat_last_q & (beat_index_q == 2'd2);
  assign signature = ~crc32c_step8(crc_q, beat_q[63:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_req_valid <= 1'b0;
      cnt_malformed <= 1'b0;
      cnt_digest_err <= 1'b0;
    end else begin
      lk_req_valid <= three_beats;
      cnt_malformed <= beat_valid_q & beat_last_q & ((beat_index_q != 2'd2) | ~header_ok_q);
      cnt_digest_err <= three_beats & header_ok_q & (signature != beat_q[95:64]);
    end
  end

  always_ff @(posedge clk) begin
    if (three_beats) begin
      lk_req_qid <= qid_q;
      lk_req_cid <= cid_q;
      lk_req_sig <= signature;
      if (!header_ok_q) begin
        lk_req_err <= ERR_HEADER;
      end else if (signature != beat_q[95:64]) begin
        lk_req_err <= ERR_DIGEST;
      end else begin
        lk_req_err <= ERR_NONE;
      end
    end
  end

  // sqe low half after the second beat, high half after the third; each half is the last 24
  // bytes of the previous beat and the first 8 bytes of this one
  assign load_low = beat_valid_q & (beat_index_q == 2'd1);
  assign load_high = three_beats;

  cpe_clk_gate u_sqe_gate (
    .clk         (clk),
    .enable      (load_low | load_high),
    .test_enable (scan_en),
    .gated_clk   (sqe_clk)
  );

  always_ff @(posedge sqe_clk) begin
    sqe_data <= {beat_q[63:0], previous_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sqe_valid <= 1'b0;
      sqe_half <= 1'b0;
    end else begin
      sqe_valid <= (accept & cap_in_last & (beat_count_q == 2'd2)) | load_high;
      sqe_half <= load_high;
    end
  end

endmodule
