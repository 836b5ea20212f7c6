module hist_cross (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             step_valid,
  input  logic [9:0]       step,
  input  logic [3:0][18:0] sums,
  input  logic [6:0]       band_low,
  input  logic [6:0]       band_high,
  input  logic [3:0]       read_index,
  output logic [63:0]      read_pair
);

  // local copy of the band, written only while stopped
  logic [6:0] low;
  logic [6:0] high;
  logic       band_empty;

  always_ff @(posedge clk) begin
    low <= band_low;
    high <= band_high;
    band_empty <= band_low > band_high;
  end

  // step s updates bins 4(s mod 8) to 4(s mod 8)+3 while its level is in the band
  logic [6:0]    level;
  logic [2:0]    group;
  logic [831:0]  totals;
  logic [2:0]    selected_group;

  assign level = step[9:3];
  assign group = step[2:0];

  // the crossing beats are read after the last step, so updates and reads share one select
  assign selected_group = step_valid ? group : read_index[3:1];

  // read the group a cycle ahead of its sum, with both upper parts ready for the carry
  // a bin holds 26 bits, enough for 128 levels of eight saturated counters
  logic [103:0]     old;
  logic [3:0][18:0] base_low;
  logic [3:0][6:0]  base_high;
  logic [3:0][6:0]  base_high_carry;
  logic [3:0][18:0] increment;
  logic             write;
  logic [2:0]       write_group;
  logic             read_half;
  logic             restart;

  assign old = totals[104*selected_group +: 104];

  // the first level of the band starts each bin from zero, so the bins need no clear
  assign restart = step_valid && level == low;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      base_low[j] <= restart ? 19'd0 : old[26*j +: 19];
      base_high[j] <= restart ? 7'd0 : old[26*j+19 +: 7];
      base_high_carry[j] <= restart ? 7'd1 : old[26*j+19 +: 7] + 7'd1;
    end
    increment <= sums;
    write <= step_valid && level >= low && level <= high;
    write_group <= group;
    read_half <= read_index[0];
  end

  logic [103:0] totals_next;

  for (genvar j = 0; j < 4; j++) begin : lane
    logic [19:0] low_sum;

    assign low_sum = {1'b0, base_low[j]} + {1'b0, increment[j]};
    assign totals_next[26*j +: 26] = {low_sum[19] ? base_high_carry[j] : base_high[j], low_sum[18:0]};
  end

  for (genvar g = 0; g < 8; g++) begin : bin_group
    logic         gated_clk;
    logic [103:0] stored;

    clock_gate gate (
      .clk(clk),
      .enable(write && write_group == 3'(g)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= totals_next;
    end

    assign totals[104*g +: 104] = stored;
  end

  // crossing beat m carries bins 2m and 2m+1, zero for an empty band, a cycle after its index
  logic [1:0][25:0] read_bins;

  for (genvar q = 0; q < 2; q++) begin : read_bin
    assign read_bins[q] = read_half ? {base_high[2+q], base_low[2+q]} : {base_high[q], base_low[q]};
  end

  assign read_pair = band_empty ? 64'd0 : {6'b0, read_bins[1], 6'b0, read_bins[0]};

endmodule
