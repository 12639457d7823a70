`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real REG_CLK_HALF_NS = 5.0;
  localparam int SETTLE_CYCLES = 400;
  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic cap_in_valid = 1'b0;
  logic cap_in_ready;
  logic [255:0] cap_in_data = '0;
  logic cap_in_last = 1'b0;
  logic [7:0] cap_in_qid = '0;

  logic rsp_out_valid;
  logic rsp_out_ready = 1'b1;
  logic [255:0] rsp_out_data;
  logic rsp_out_last;
  logic [7:0] rsp_out_qid;

  logic cmd_out_valid;
  logic cmd_out_ready = 1'b1;
  logic [511:0] cmd_out_data;
  logic [10:0] cmd_out_tag;
  logic [7:0] cmd_out_qid;

  logic cpl_in_valid = 1'b0;
  logic cpl_in_ready;
  logic [127:0] cpl_in_data = '0;
  logic [10:0] cpl_in_tag = '0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  int errors = 0;
  bit checking = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;

  fatsia_cpe dut (.*);

  // control outputs must be known once reset has acted
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({cap_in_ready, cpl_in_ready, cmd_out_valid, rsp_out_valid, rsp_out_last})) begin
        errors++;
        if (errors < 10)
          $display("X on a core control output at %0t: cap_in_ready=%b cpl_in_ready=%b cmd_out_valid=%b rsp_out_valid=%b rsp_out_last=%b",
                   $time, cap_in_ready, cpl_in_ready, cmd_out_valid, rsp_out_valid, rsp_out_last);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        errors++;
        if (errors < 10)
          $display("X on reg_ack at %0t", $time);
      end
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    reg_access(1'b1, 16'h0000, 32'h1);
    reg_access(1'b0, 16'h0004, 32'h0);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (errors == 0 && cap_in_ready === 1'b1 && cpl_in_ready === 1'b1)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown samples, cap_in_ready=%b cpl_in_ready=%b", errors, cap_in_ready, cpl_in_ready);
    $finish;
  end

  initial begin
    #50us;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
