module lnk_out (
  input  logic        lnk_clk,
  input  logic        link_reset,
  input  logic        available,
  input  logic [64:0] read_data,
  input  logic        core_down,
  output logic        read_enable,
  output logic [63:0] lnk_data,
  output logic        lnk_valid,
  output logic        lnk_last,
  input  logic        lnk_ready,
  output logic        trailer_toggle
);

  logic take;
  logic free;
  logic frame_open;
  logic open_after;
  logic abort_pending;
  logic load_abort;
  logic reported;

  assign take = lnk_valid & lnk_ready;
  assign free = !lnk_valid | take;
  assign open_after = take ? !lnk_last : frame_open;
  assign load_abort = abort_pending & free & open_after;
  assign read_enable = free & !abort_pending & available;

  // a beat once offered stays until taken, also through a core reset
  always_ff @(posedge lnk_clk) begin
    if (link_reset) begin
      lnk_valid <= 1'b0;
      lnk_last <= 1'b0;
      frame_open <= 1'b0;
      abort_pending <= 1'b0;
      reported <= 1'b0;
    end else begin
      frame_open <= open_after;
      if (load_abort) begin
        lnk_valid <= 1'b1;
        lnk_data <= '1;
        lnk_last <= 1'b1;
        reported <= 1'b0;
      end else if (read_enable) begin
        lnk_valid <= 1'b1;
        lnk_data <= read_data[63:0];
        lnk_last <= read_data[64];
        reported <= 1'b1;
      end else if (take) begin
        lnk_valid <= 1'b0;
      end

      // a core reset closes an open frame with one abort beat, and its held beat ends nothing
      if (core_down) begin
        abort_pending <= 1'b1;
        reported <= 1'b0;
      end else if (free) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // trailer taken, returned to the core as a toggle
  logic [1:0] reset_delay;

  always_ff @(posedge lnk_clk) begin
    reset_delay <= {reset_delay[0], link_reset};
  end

  // cleared two cycles late so that the core sees the link reset before any edge it causes
  always_ff @(posedge lnk_clk) begin
    if (reset_delay[1]) begin
      trailer_toggle <= 1'b0;
    end else if (take && lnk_last && reported && !link_reset) begin
      trailer_toggle <= !trailer_toggle;
    end
  end

endmodule
