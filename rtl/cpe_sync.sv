module cpe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  // no reset, so the output follows the source while this domain alone is in reset
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
