module phase_seq (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        running,
  input  logic [15:0] dwell,
  output logic [2:0]  phase
);

  logic [15:0] dwell_count;
  logic [15:0] dwell_last;

  // a dwell of 0 acts as 1
  assign dwell_last = dwell == 16'd0 ? 16'd0 : dwell - 16'd1;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      dwell_count <= '0;
      phase <= '0;
    end else if (running) begin
      if (dwell_count == dwell_last) begin
        dwell_count <= '0;
        phase <= phase + 3'd1;
      end else begin
        dwell_count <= dwell_count + 16'd1;
      end
    end
  end

endmodule
