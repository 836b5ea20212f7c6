module hist_level (
  input  logic             clk,
  input  logic             step_valid,
  input  logic [3:0]       step,
  input  logic [3:0][18:0] sums,
  input  logic [4:0]       window_first,
  input  logic [4:0]       window_last,
  output logic [23:0]      level_even,
  output logic [23:0]      level_odd
);

  // local copy of the window, written only while stopped
  logic [4:0] first;
  logic [4:0] last;

  always_ff @(posedge clk) begin
    first <= window_first;
    last <= window_last;
  end

  // bins of this step inside the window
  logic [2:0]  group;
  logic [20:0] partial;
  logic [23:0] level_sum;
  logic [23:0] level_next;

  assign group = step[2:0];

  always_comb begin
    partial = '0;
    for (int j = 0; j < 4; j++) begin
      if ({group, 2'(j)} >= first && {group, 2'(j)} <= last) begin
        partial = partial + {2'b0, sums[j]};
      end
    end
  end

  // a level's sum over its eight steps
  assign level_next = (group == 3'd0 ? 24'd0 : level_sum) + {3'b0, partial};

  always_ff @(posedge clk) begin
    if (step_valid) begin
      level_sum <= level_next;
      if (group == 3'd7 && !step[3]) begin
        level_even <= level_next;
      end
    end
  end

  assign level_odd = level_sum;

endmodule
