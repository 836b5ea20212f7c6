module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // synthesis view of the wrapper, since the flow infers no clock gate from the latch and AND of its model
  ICGx1_ASAP7_75t_L gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
