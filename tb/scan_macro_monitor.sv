module scan_macro_monitor (
  input logic clk,
  input logic enable
);

  logic reported = 1'b0;

  always @(posedge clk) begin
    if (enable && !reported) begin
      $display("FAIL macro %m enabled during scan shift");
      reported <= 1'b1;
    end
  end

endmodule
