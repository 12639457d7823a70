`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // both clocks shift at 100 MHz; reg_clk rises 2 ns after clk
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #2.0;
    forever #5.0 reg_clk = ~reg_clk;
  end

  logic scan_en;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic cap_in_ready;
  logic rsp_out_valid;
  logic [255:0] rsp_out_data;
  logic rsp_out_last;
  logic [7:0] rsp_out_qid;
  logic cmd_out_valid;
  logic [511:0] cmd_out_data;
  logic [10:0] cmd_out_tag;
  logic [7:0] cmd_out_qid;
  logic cpl_in_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;

  fatsia_cpe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cap_in_valid  (1'b0),
    .cap_in_ready  (cap_in_ready),
    .cap_in_data   (256'd0),
    .cap_in_last   (1'b0),
    .cap_in_qid    (8'd0),
    .rsp_out_valid (rsp_out_valid),
    .rsp_out_ready (1'b1),
    .rsp_out_data  (rsp_out_data),
    .rsp_out_last  (rsp_out_last),
    .rsp_out_qid   (rsp_out_qid),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_ready (1'b1),
    .cmd_out_data  (cmd_out_data),
    .cmd_out_tag   (cmd_out_tag),
    .cmd_out_qid   (cmd_out_qid),
    .cpl_in_valid  (1'b0),
    .cpl_in_ready  (cpl_in_ready),
    .cpl_in_data   (128'd0),
    .cpl_in_tag    (11'd0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // memories must stay disabled while scan_en is high
  bind fakeram_256x64 scan_macro_monitor monitor (.clk(clk), .enable(ce_in | we_in));
  bind fakeram_256x128 scan_macro_monitor monitor (.clk(clk), .enable(ce_in | we_in));
  bind fakeram7_64x256 scan_macro_monitor monitor (.clk(clk), .enable(ce_in | we_in));
  bind fakeregfile_128x64 scan_macro_monitor read_monitor (.clk(rclk), .enable(ren_in));
  bind fakeregfile_128x64 scan_macro_monitor write_monitor (.clk(wclk), .enable(wen_in));

  // one xorshift sequence per chain
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] sampled;
  int cycles;
  int seed;
  int trace;
  string trace_path;

  initial begin
    scan_en = 1'b1;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      trace_path = "scan_shift_trace.txt";
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %0s", trace_path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = (32'h9e37_79b9 * (i + 1) ^ seed) | 32'd1;
    end

    // sample the outputs, then drive the next inputs, 1 ns after the falling edge of clk
    #11.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sampled = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = state[i] ^ (state[i] << 13);
        state[i] = state[i] ^ (state[i] >> 17);
        state[i] = state[i] ^ (state[i] << 5);
      end
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = state[i][0];
      end
      $fwrite(trace, "%02h %02h\n", scan_in, sampled);
      #10.0;
    end
    $fclose(trace);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
