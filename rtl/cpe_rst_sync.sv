module cpe_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  // the pin is asynchronous and these flops sample it, because no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_pin_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n = sync_stage2;

endmodule
