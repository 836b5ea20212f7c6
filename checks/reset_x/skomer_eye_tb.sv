`timescale 1ps / 100fs

module skomer_eye_tb;

  localparam realtime CLK_HALF = 470.5;
  localparam realtime LNK_HALF = 1000.0;
  localparam realtime LNK_FIRST_EDGE = 1337.0;
  localparam realtime RESET_LENGTH = 20000.0;
  localparam int LATENCY_LIMIT = 5;
  localparam int LATENCY_SPECIFIED = 4;
  localparam int SEARCH = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [319:0] smp_in_data = '0;
  logic         smp_in_valid = 1'b0;
  logic [191:0] rec_in_data = '0;
  logic [7:0]   rec_in_valid = '0;
  logic [319:0] smp_out_data;
  logic         smp_out_valid;
  logic         lnk_clk = 1'b0;
  logic         lnk_rst_n = 1'b0;
  logic [63:0]  lnk_data;
  logic         lnk_valid;
  logic         lnk_last;
  logic         lnk_ready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  logic         core_checking = 1'b0;
  logic         link_checking = 1'b0;

  skomer_eye dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_in_data(smp_in_data),
    .smp_in_valid(smp_in_valid),
    .rec_in_data(rec_in_data),
    .rec_in_valid(rec_in_valid),
    .smp_out_data(smp_out_data),
    .smp_out_valid(smp_out_valid),
    .lnk_clk(lnk_clk),
    .lnk_rst_n(lnk_rst_n),
    .lnk_data(lnk_data),
    .lnk_valid(lnk_valid),
    .lnk_last(lnk_last),
    .lnk_ready(lnk_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  control_monitor #(.NAME("smp_out_valid")) smp_out_valid_monitor (
    .clk(clk),
    .active(core_checking),
    .value(smp_out_valid)
  );

  control_monitor #(.NAME("lnk_valid")) lnk_valid_monitor (
    .clk(lnk_clk),
    .active(link_checking),
    .value(lnk_valid)
  );

  control_monitor #(.NAME("lnk_last")) lnk_last_monitor (
    .clk(lnk_clk),
    .active(link_checking),
    .value(lnk_last)
  );

  // clocks, asynchronous to each other
  always #(CLK_HALF) clk = !clk;

  initial begin
    #(LNK_FIRST_EDGE - LNK_HALF);
    forever #(LNK_HALF) lnk_clk = !lnk_clk;
  end

  // both resets at their minimum length, released between clock edges
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    core_checking = 1'b1;
    link_checking = 1'b1;
  end

  // edge e ends port cycle e, so port cycle edges + 1 is under way between edges
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // link beats
  int beats = 0;
  int frames = 0;

  always @(posedge lnk_clk) begin
    if (lnk_valid === 1'b1 && lnk_ready === 1'b1) begin
      beats++;
      if (lnk_last === 1'b1) begin
        frames++;
      end
    end
  end

  // pass-through words, one distinct word a cycle for the first cycles of the run
  int max_cycles = 6000;
  int word_cycles = 400;
  int first_cycle = 0;
  logic [319:0] sent [];
  bit sent_valid [];
  bit seen [];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int words = 0;
  int unmatched = 0;

  function automatic logic [319:0] word_of(input int cycle);
    logic [319:0] word;
    for (int j = 0; j < 10; j++) begin
      word[32*j +: 32] = cycle * 32'h9e37_79b1 ^ j * 32'h85eb_ca6b;
    end
    return word;
  endfunction

  always @(negedge clk) begin
    int cycle;
    bit found;
    cycle = edges + 1;

    if (smp_out_valid === 1'b1 && cycle < max_cycles) begin
      found = 1'b0;
      for (int t = cycle; t >= 0 && t >= cycle - SEARCH; t--) begin
        if (!found && sent_valid[t] && smp_out_data === sent[t]) begin
          found = 1'b1;
          seen[t] = 1'b1;
          words++;
          if (cycle - t < latency_min) latency_min = cycle - t;
          if (cycle - t > latency_max) latency_max = cycle - t;
        end
      end
      if (!found) begin
        unmatched++;
      end
    end

    if (first_cycle > 0 && cycle >= first_cycle && cycle < first_cycle + word_cycles && cycle < max_cycles) begin
      smp_in_data = word_of(cycle);
      smp_in_valid = 1'b1;
      sent[cycle] = smp_in_data;
      sent_valid[cycle] = 1'b1;
    end
    else begin
      smp_in_valid = 1'b0;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [23:0] command(input int op);
    return {1'b1, 3'(op), 20'h0};
  endfunction

  function automatic bit unknown_seen();
    return smp_out_valid_monitor.unknown_samples + smp_out_valid_monitor.unknown_events
         + lnk_valid_monitor.unknown_samples + lnk_valid_monitor.unknown_events
         + lnk_last_monitor.unknown_samples + lnk_last_monitor.unknown_events > 0;
  endfunction

  // records and the end of the run, driven mid-cycle
  int end_cycle = 0;

  initial begin
    bit core_pass;
    bit link_valid_pass;
    bit link_last_pass;
    bit latency_pass;
    int missing;

    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("word_cycles=%d", word_cycles));
    sent = new[max_cycles + 1];
    sent_valid = new[max_cycles + 1];
    seen = new[max_cycles + 1];

    // rst_n rises before edge n, and the block samples from edge n + 2
    wait (rst_n);
    first_cycle = edges + 3;
    @(negedge clk);

    // clearing lasts 160 cycles from the first sampled cycle
    while (edges + 1 < first_cycle + 165) begin
      cycles(1);
    end

    // start, then eight UI records a cycle
    rec_in_data[23:0] = command(1);
    rec_in_valid = 8'h01;
    cycles(1);
    for (int i = 0; i < 24; i++) begin
      for (int lane = 0; lane < 8; lane++) begin
        rec_in_data[24*lane +: 24] = {1'b0, 5'h0, 8'(112 + 2 * ((i + lane) % 24)), 5'(4 * lane + 1), 5'((7 * i + 3 * lane) % 32)};
      end
      rec_in_valid = 8'hff;
      cycles(1);
    end

    // sweep from running, then wait for the trailer
    rec_in_data = '0;
    rec_in_data[23:0] = command(4);
    rec_in_valid = 8'h01;
    cycles(1);
    rec_in_data = '0;
    rec_in_valid = '0;
    // a run that has already failed ends soon after its first unknown
    while (frames == 0 && edges + 1 < max_cycles - 100 && !unknown_seen()) begin
      cycles(1);
    end
    cycles(unknown_seen() ? 100 : 40);
    end_cycle = edges + 1;
    core_checking = 1'b0;
    link_checking = 1'b0;

    // every word sent early enough must have come out
    missing = 0;
    for (int t = first_cycle; t < end_cycle - SEARCH; t++) begin
      if (sent_valid[t] && !seen[t]) begin
        missing++;
      end
    end
    latency_pass = words > 0 && unmatched == 0 && missing == 0 && latency_min == latency_max && latency_max <= LATENCY_LIMIT;

    $display("RUN port cycles %0d first sampled cycle %0d link beats %0d frames %0d", end_cycle, first_cycle, beats, frames);
    // a latency that varies gives one figure for each end of its range
    if (words > 0) begin
      if (latency_min != latency_max) begin
        $display("FIGURE pass_through_latency_cycles %0d", latency_min);
      end
      $display("FIGURE pass_through_latency_cycles %0d", latency_max);
    end
    else begin
      $display("FIGURE pass_through_latency_cycles unmeasured");
    end
    $display("PASS_THROUGH LATENCY %s words %0d latency %0d to %0d unmatched %0d missing %0d limit %0d specified %0d",
             latency_pass ? "PASS" : "FAIL", words, words > 0 ? latency_min : -1, latency_max, unmatched, missing,
             LATENCY_LIMIT, LATENCY_SPECIFIED);

    smp_out_valid_monitor.report(core_pass);
    lnk_valid_monitor.report(link_valid_pass);
    lnk_last_monitor.report(link_last_pass);
    if (core_pass && link_valid_pass && link_last_pass) begin
      $display("SIMULATION X CHECK PASS");
    end
    else begin
      $display("SIMULATION X CHECK FAIL");
    end
    if (core_pass && link_valid_pass && link_last_pass && latency_pass) begin
      $finish(0);
    end
    else begin
      $stop(0);
    end
  end

endmodule
