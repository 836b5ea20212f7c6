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

  always_ff @(posedge clk) begin
    low <= band_low;
    high <= band_high;
  end

  // step s updates bins 4(s mod 8) to 4(s mod 8)+3 while its level is in the band
  logic [6:0]    level;
  logic [2:0]    group;
  logic          update;
  logic [1023:0] totals;
  logic [2:0]    selected_group;
  logic [127:0]  selected;
  logic [127:0]  totals_next;

  assign level = step[9:3];
  assign group = step[2:0];
  assign update = step_valid && level >= low && level <= high;

  // the crossing beats are read after the last step, so updates and reads share one select
  assign selected_group = step_valid ? group : read_index[3:1];
  assign selected = totals[128*selected_group +: 128];

  // the first level of the band starts each bin from zero, so the bins need no clear
  for (genvar j = 0; j < 4; j++) begin : lane
    assign totals_next[32*j +: 32] = (level == low ? 32'd0 : selected[32*j +: 32]) + {13'b0, sums[j]};
  end

  for (genvar g = 0; g < 8; g++) begin : bin_group
    logic         gated_clk;
    logic [127:0] stored;

    clock_gate gate (
      .clk(clk),
      .enable(update && group == 3'(g)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= totals_next;
    end

    assign totals[128*g +: 128] = stored;
  end

  // crossing beat m carries bins 2m and 2m+1, zero for an empty band
  assign read_pair = low > high ? 64'd0 : selected[64*read_index[0] +: 64];

endmodule
