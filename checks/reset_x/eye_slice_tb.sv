`timescale 1ps / 100fs

module eye_slice_tb;

  localparam int TAPS = 4;
  localparam int WIDTH = 10 * (TAPS + 5);
  localparam realtime CLK_HALF = 470.5;
  localparam realtime RESET_LENGTH = 20000.0;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             win_valid = 1'b0;
  logic [WIDTH-1:0] win_data = '0;
  logic [4:0]       win_frac = '0;
  logic [7:0]       win_len = '0;
  logic [2:0]       win_phase = '0;
  logic             ctl_clear = 1'b0;
  logic             ctl_swp_read = 1'b0;
  logic [9:0]       ctl_swp_addr = '0;
  logic             ctl_swp_clear = 1'b0;
  logic [9:0]       ctl_offset = '0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [1:0]       scan_in = '0;
  logic             swp_valid;
  logic [63:0]      swp_data;
  logic [1:0]       scan_out;
  logic             checking = 1'b0;

  // revision stop's ports, with the stop held low as the top's stop register holds it after reset
`ifdef REVISION_STOP
  logic             ctl_stop = 1'b0;
  logic             upd_saturated;
`endif

  eye_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_valid(win_valid),
    .win_data(win_data),
    .win_frac(win_frac),
    .win_len(win_len),
    .win_phase(win_phase),
    .ctl_clear(ctl_clear),
    .ctl_swp_read(ctl_swp_read),
    .ctl_swp_addr(ctl_swp_addr),
    .ctl_swp_clear(ctl_swp_clear),
    .ctl_offset(ctl_offset),
`ifdef REVISION_STOP
    .ctl_stop(ctl_stop),
    .upd_saturated(upd_saturated),
`endif
    .swp_valid(swp_valid),
    .swp_data(swp_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  control_monitor #(.NAME("swp_valid")) swp_valid_monitor (
    .clk(clk),
    .active(checking),
    .value(swp_valid)
  );

  // no counter comes near saturation here, so the flag must be known and stay low
`ifdef REVISION_STOP
  control_monitor #(.NAME("upd_saturated"), .STAYS_LOW(1'b1)) upd_saturated_monitor (
    .clk(clk),
    .active(checking),
    .value(upd_saturated)
  );
`endif

  always #(CLK_HALF) clk = !clk;

  // reset and window
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    checking = 1'b1;
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // stimulus, driven mid-cycle
  initial begin
    bit pass;
`ifdef REVISION_STOP
    bit flag_pass;
`endif

    wait (rst_n);

    // the zeroing of 128 words after reset
    cycles(150);

    for (int i = 0; i < 24; i++) begin
      win_valid = 1'b1;
      for (int m = 0; m < TAPS + 5; m++) begin
        win_data[10*m +: 10] = 10'(i * 37 + m * 113);
      end
      win_frac = 5'(i * 7);
      win_len = 8'(112 + 2 * i);
      win_phase = 3'(i);
      cycles(1);
    end
    win_valid = 1'b0;

    // windows reach the counters within 24 cycles
    cycles(30);

    for (int s = 0; s < 64; s++) begin
      ctl_swp_read = 1'b1;
      ctl_swp_addr = 10'(s);
      ctl_swp_clear = s >= 32;
      cycles(1);
    end
    ctl_swp_read = 1'b0;
    ctl_swp_clear = 1'b0;
    cycles(20);

    checking = 1'b0;
    swp_valid_monitor.report(pass);
`ifdef REVISION_STOP
    upd_saturated_monitor.report(flag_pass);
    pass = pass && flag_pass;
`endif
    if (pass) begin
      $display("SIMULATION X CHECK PASS");
      $finish(0);
    end
    else begin
      $display("SIMULATION X CHECK FAIL");
      $stop(0);
    end
  end

endmodule
