// Kit ICG behind a wrapper; the domain's reset is ORed into the enable so
// that gated registers still see the clock edge of a synchronous reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_enable;

  assign open_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
