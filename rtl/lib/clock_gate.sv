module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // simulation model; synthesis takes the ICGx1 instance of the flow instead
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
