module cpe_rsp_builder
  import cpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         post_select,
  input  logic         post_valid,
  input  logic [7:0]   post_qid,
  input  logic [127:0] post_cqe,
  output logic         rsp_room,

  output logic         rsp_out_valid,
  input  logic         rsp_out_ready,
  output logic [255:0] rsp_out_data,
  output logic         rsp_out_last,
  output logic [7:0]   rsp_out_qid
);

  // pdu type 0x05, hdgstf, hlen 24, pdo 0, plen 28
  localparam logic [63:0] HEADER = 64'h0000_001C_0018_0105;

  // a posting holds a credit from its select to its transfer at rsp_out, and five sustain one a cycle
  localparam int CREDITS = 5;
  localparam int QUEUE_DEPTH = CREDITS - 1;

  // queue entry of qid, digest and cqe
  localparam int ENTRY_BITS = 168;

  logic [2:0]            credit_count_q;
  logic                  stage_valid_q;
  logic [7:0]            stage_qid_q;
  logic [127:0]          stage_cqe_q;
  logic [31:0]           stage_crc_q;
  logic                  stage_clk;
  logic [31:0]           digest;
  logic [ENTRY_BITS-1:0] built;

  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]            queue_write_q;
  logic [1:0]            queue_read_q;
  logic [2:0]            queue_count_q;
  logic                  queue_waiting;
  logic                  out_load;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  out_offer;
  logic [ENTRY_BITS-1:0] out_next;
  logic                  out_clk;
  logic [ENTRY_BITS-1:0] out_q;
  logic                  out_done;

  // credits
  assign out_done = rsp_out_valid & rsp_out_ready;
  assign rsp_room = credit_count_q < 3'(CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= 3'd0;
    end else if (post_select && !out_done) begin
      credit_count_q <= credit_count_q + 3'd1;
    end else if (out_done && !post_select) begin
      credit_count_q <= credit_count_q - 3'd1;
    end
  end

  // digest stage 1, header and cqe bytes 0 to 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= post_valid;
    end
  end

  cpe_clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (post_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_qid_q <= post_qid;
    stage_cqe_q <= post_cqe;
    stage_crc_q <= crc32c_step8(crc32c_step8(CRC32C_INIT, HEADER), post_cqe[63:0]);
  end

  // digest stage 2, cqe bytes 8 to 15
  assign digest = ~crc32c_step8(stage_crc_q, stage_cqe_q[127:64]);
  assign built = {stage_qid_q, digest, stage_cqe_q};

  // output queue ahead of the output register
  // rsp_out_ready reaches no clock gate's enable: a built response is written to the entry at the
  // write pointer whenever the stage holds one, and ready decides only whether the pointer moves
  // past it. Credits keep that entry free: the stage, the queue and the output register hold five
  // responses at most, and the queue holds one only while the output register does too, so with
  // the stage full the queue holds three at most.
  assign queue_waiting = queue_count_q != 3'd0;
  assign out_load = ~rsp_out_valid | rsp_out_ready;
  assign queue_pop = out_load & queue_waiting;
  assign out_offer = queue_waiting | stage_valid_q;
  assign queue_push = stage_valid_q & ~(out_load & ~queue_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= 2'd0;
      queue_read_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    cpe_clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage_valid_q & (queue_write_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= built;
    end

    assign queue_entry[i] = entry_q;
  end

  // output register
  assign out_next = queue_waiting ? queue_entry[queue_read_q] : built;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
    end else if (out_load) begin
      rsp_out_valid <= queue_waiting | stage_valid_q;
    end
  end

  // the output register is clocked while a response is on offer and keeps its value unless
  // rsp_out_ready or its own empty state lets the next one in
  cpe_clk_gate u_out_gate (
    .clk         (clk),
    .enable      (out_offer),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      out_q <= out_next;
    end
  end

  // constant fields are tied
  assign rsp_out_data = {32'd0, out_q[159:0], HEADER};
  assign rsp_out_qid = out_q[167:160];
  assign rsp_out_last = 1'b1;

endmodule
