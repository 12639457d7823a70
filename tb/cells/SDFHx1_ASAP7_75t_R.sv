// the kit's model updates QN in the active region, so flops on a later clock leaf
// see their neighbour's new value in a zero-delay run; this one updates nonblocking
module SDFHx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= SE ? ~SI : ~D;
  end

endmodule
