module cpe_sram_256x64 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [63:0]    write_data,
  output logic [63:0]    read_data
);

  // the chip enable and write enable are forced off in scan shift, so that shift leaves the
  // contents unchanged; the macro's clock runs only in a cycle with an access
  logic macro_enable;
  logic macro_write;
  logic macro_clk;

  assign macro_enable = enable & ~scan_en;
  assign macro_write = write & ~scan_en;

  cpe_mem_clk_gate u_clk_gate (
    .clk       (clk),
    .enable    (macro_enable),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
