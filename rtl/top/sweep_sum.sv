module sweep_sum (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       slice_valid,
  input  logic [7:0][63:0] slice_data,
  output logic             sum_valid,
  output logic [3:0][18:0] sums
);

  // adder tree along the spine: slice words, pairs, halves, total, east copy
  logic [7:0][63:0]      word;
  logic [3:0][3:0][16:0] pair;
  logic [1:0][3:0][17:0] half;
  logic [3:0][18:0]      total;

  always_ff @(posedge clk) begin
    word <= slice_data;
    sums <= total;
  end

  for (genvar j = 0; j < 4; j++) begin : lane
    for (genvar p = 0; p < 4; p++) begin : pairs
      always_ff @(posedge clk) begin
        pair[p][j] <= {1'b0, word[2*p][16*j +: 16]} + {1'b0, word[2*p+1][16*j +: 16]};
      end
    end

    for (genvar q = 0; q < 2; q++) begin : halves
      always_ff @(posedge clk) begin
        half[q][j] <= {1'b0, pair[2*q][j]} + {1'b0, pair[2*q+1][j]};
      end
    end

    always_ff @(posedge clk) begin
      total[j] <= {1'b0, half[0][j]} + {1'b0, half[1][j]};
    end
  end

  // valid beside the tree
  logic [7:0] word_valid;
  logic [3:0] pair_valid;
  logic [1:0] half_valid;
  logic       total_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
      pair_valid <= '0;
      half_valid <= '0;
      total_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      word_valid <= slice_valid;
      pair_valid <= {word_valid[7] & word_valid[6], word_valid[5] & word_valid[4], word_valid[3] & word_valid[2], word_valid[1] & word_valid[0]};
      half_valid <= {pair_valid[3] & pair_valid[2], pair_valid[1] & pair_valid[0]};
      total_valid <= half_valid[1] & half_valid[0];
      sum_valid <= total_valid;
    end
  end

endmodule
