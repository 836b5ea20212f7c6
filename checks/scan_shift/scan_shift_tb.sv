`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  // a chain of up to SEARCH flops is found, and every sequence is longer than twice that
  localparam int SEARCH = `SCAN_SEARCH;
  localparam int CYCLES = 2 * SEARCH + 200;

  logic clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];
  bit unknown [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];

  scan_shift_dut dut (
    .clk(clk),
    .lnk_clk(lnk_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 100 MHz
  always #5 clk = ~clk;
  always #5 lnk_clk = ~lnk_clk;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // stimulus and response, one bit a chain per cycle
  // scan_in changes at the falling edge and scan_out is sampled 1 ns later, so a
  // chain of L flops gives response[t] = stimulus[t - L], inverted or not
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h2545f491 ^ (32'h9e3779b9 * (k + 1));
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = next_state(state[k]);
        stimulus[k][t] = state[k][16];
        scan_in[k] = state[k][16];
      end
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        response[k][t] = scan_out[k] === 1'b1;
        unknown[k][t] = scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1;
      end
    end

    // delay and polarity of each chain
    for (int k = 0; k < CHAINS; k++) begin
      int found;
      bit inverted;
      found = -1;
      inverted = 1'b0;
      for (int length = 0; length <= SEARCH && found < 0; length++) begin
        bit polarity;
        int t;
        polarity = response[k][length] ^ stimulus[k][0];
        t = length;
        while (t < CYCLES && !unknown[k][t] && response[k][t] == (stimulus[k][t - length] ^ polarity)) begin
          t++;
        end
        if (t == CYCLES) begin
          found = length;
          inverted = polarity;
        end
      end
      if (found < 0) begin
        $display("CHAIN %0d NONE", k);
      end
      else begin
        $display("CHAIN %0d LENGTH %0d INVERTED %0d", k, found, inverted);
      end
    end
    $display("SIMULATION DONE %0d", CYCLES);
    $finish;
  end

endmodule
