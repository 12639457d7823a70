// clock gate for one memory clock pin
// The gate alone drives the macro's clock pin, about 26 fF with its wire. The ICGx1 of
// cpe_clk_gate gives 188 ps and a 371 ps slew into it at the slow corner, over the 320 ps
// limit; the ICGx4 gives about 74 ps and 99 ps, close to the clock buffer that it replaces.
// The test enable is held low: the memories take no clock edge in scan shift, where their
// enables are forced off anyway.
module cpe_mem_clk_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
