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

  // bins inside the window, written only while stopped
  logic [31:0] in_window;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      in_window[b] <= 5'(b) >= window_first && 5'(b) <= window_last;
    end
  end

  // bins of this step inside the window, summed in two stages ahead of the level
  logic [3:0]       mask;
  logic [3:0][18:0] masked;
  logic [19:0]      low_pair;
  logic [19:0]      high_pair;
  logic [20:0]      partial_sum;
  logic [1:0]       add;
  logic             level_first;
  logic [1:0]       level_last_even;

  // steps come at least two cycles apart, so the mask of the coming step is ready a cycle early
  always_ff @(posedge clk) begin
    mask <= in_window[4*step[2:0] +: 4];
  end

  for (genvar j = 0; j < 4; j++) begin : lane
    assign masked[j] = mask[j] ? sums[j] : 19'd0;
  end

  always_ff @(posedge clk) begin
    low_pair <= {1'b0, masked[0]} + {1'b0, masked[1]};
    high_pair <= {1'b0, masked[2]} + {1'b0, masked[3]};
    partial_sum <= {1'b0, low_pair} + {1'b0, high_pair};
    add <= {add[0], step_valid};
    level_first <= step[2:0] == 3'd0;
    level_last_even <= {level_last_even[0], step[2:0] == 3'd7 && !step[3]};
  end

  // a level's sum over its eight steps
  logic [23:0] level_sum;
  logic [23:0] level_next;

  assign level_next = level_sum + {3'b0, partial_sum};

  // a level's first step clears the sum a cycle before it adds, when the level beat before is out
  always_ff @(posedge clk) begin
    if (add[1]) begin
      level_sum <= level_next;
      if (level_last_even[1]) begin
        level_even <= level_next;
      end
    end else if (add[0] && level_first) begin
      level_sum <= '0;
    end
  end

  assign level_odd = level_sum;

endmodule
