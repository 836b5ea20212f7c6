`timescale 1ps / 100fs

module control_monitor #(
  parameter string NAME = "output",
  parameter bit STAYS_LOW = 1'b0
) (
  input logic clk,
  input logic active,
  input logic value
);

  int samples = 0;
  int unknown_samples = 0;
  int high_samples = 0;
  int unknown_events = 0;
  int rises = 0;
  int falls = 0;
  realtime first_unknown = -1;
  logic previous = 1'bx;

  // mid-cycle sample, away from the edge on which the output flop loads
  always @(negedge clk) begin
    if (active) begin
      samples++;
      if ($isunknown(value)) begin
        unknown_samples++;
        if (first_unknown < 0) begin
          first_unknown = $realtime;
        end
      end
      else if (value) begin
        high_samples++;
      end
    end
  end

  // every change in the window, so that an unknown between samples is counted too
  always @(value) begin
    if (active) begin
      if ($isunknown(value)) begin
        unknown_events++;
        if (first_unknown < 0) begin
          first_unknown = $realtime;
        end
      end
      else if (previous === 1'b0 && value === 1'b1) begin
        rises++;
      end
      else if (previous === 1'b1 && value === 1'b0) begin
        falls++;
      end
    end
    previous = value;
  end

  // an output that never rises was not exercised, so it cannot pass, unless the run must leave it low
  task automatic report(output bit pass);
    string verdict;
    pass = samples > 0 && unknown_samples == 0 && unknown_events == 0 && (STAYS_LOW ? high_samples == 0 : rises > 0);
    if (pass) begin
      verdict = "PASS";
    end
    else if (samples == 0) begin
      verdict = "FAIL no samples";
    end
    else if (unknown_samples > 0 || unknown_events > 0) begin
      verdict = $sformatf("FAIL first unknown at %0.3f ns", first_unknown / 1000.0);
    end
    else if (STAYS_LOW) begin
      verdict = $sformatf("FAIL high in %0d samples", high_samples);
    end
    else begin
      verdict = "FAIL never rose";
    end
    $display("OUTPUT %-14s samples %6d unknown %6d changes to unknown %4d rises %4d falls %4d %s",
             NAME, samples, unknown_samples, unknown_events, rises, falls, verdict);
  endtask

endmodule
