module cpe_cpl_store
  import cpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         replay_valid,
  input  logic [10:0]  replay_tag,
  input  logic [7:0]   replay_qid,
  input  logic [15:0]  replay_cid,

  input  logic         record_valid,
  input  logic [10:0]  record_tag,
  input  logic [127:0] record_data,
  output logic         record_ready,

  output logic         rp_valid,
  output logic [7:0]   rp_qid,
  output logic [15:0]  rp_cid,
  output logic [127:0] rp_cqe
);

  logic [2:0]         replay_macro;
  logic [2:0]         record_macro;
  logic [7:0][127:0]  read_data;
  logic               read_pending;
  logic [2:0]         read_macro;
  logic [7:0]         read_qid;
  logic [15:0]        read_cid;
  logic               record_clock;

  assign replay_macro = tag_macro(replay_tag);
  assign record_macro = tag_macro(record_tag);

  // a replay read goes ahead of a record write
  assign record_ready = !(replay_valid & (replay_macro == record_macro));

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam logic [2:0] MACRO = 3'(m);

    logic       replay_win;
    logic       record_win;
    logic [7:0] port_address;

    assign replay_win = replay_valid & (replay_macro == MACRO);
    assign record_win = !replay_win & record_valid & (record_macro == MACRO);
    assign port_address = replay_win ? tag_addr(replay_tag) : tag_addr(record_tag);

    cpe_sram_256x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (replay_win | record_win),
      .write      (record_win),
      .address    (port_address),
      .write_data (record_data),
      .read_data  (read_data[m])
    );
  end

  // record to the posting unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rp_valid <= 1'b0;
    end else begin
      read_pending <= replay_valid;
      rp_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_valid) begin
      read_macro <= replay_macro;
      read_qid <= replay_qid;
      read_cid <= replay_cid;
    end
    if (read_pending) begin
      rp_qid <= read_qid;
      rp_cid <= read_cid;
    end
  end

  cpe_clk_gate u_record_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    rp_cqe <= read_data[read_macro];
  end

endmodule
