module cpe_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // enables held off during scan shift so that the contents survive it; each clock pin runs
  // only in a cycle with an access on its port
  logic macro_read_enable;
  logic macro_write_enable;
  logic read_clk;
  logic write_clk;

  assign macro_read_enable = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  cpe_mem_clk_gate u_read_clk_gate (
    .clk       (clk),
    .enable    (macro_read_enable),
    .gated_clk (read_clk)
  );

  cpe_mem_clk_gate u_write_clk_gate (
    .clk       (clk),
    .enable    (macro_write_enable),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
