module cfg_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [1:0]  write_addr,
  input  logic [15:0] write_data,
  output logic [15:0] dwell,
  output logic [9:0]  offset,
  output logic [6:0]  band_low,
  output logic [6:0]  band_high,
  output logic [4:0]  window_first,
  output logic [4:0]  window_last
);

  always_ff @(posedge clk) begin
    if (reset) begin
      dwell <= 16'd64;
      offset <= 10'd0;
      band_low <= 7'd60;
      band_high <= 7'd67;
      window_first <= 5'd0;
      window_last <= 5'd31;
    end else if (write_enable) begin
      case (write_addr)
        2'd0: begin
          dwell <= write_data;
        end
        2'd1: begin
          offset <= write_data[9:0];
        end
        2'd2: begin
          band_low <= write_data[6:0];
          band_high <= write_data[14:8];
        end
        default: begin
          window_first <= write_data[4:0];
          window_last <= write_data[12:8];
        end
      endcase
    end
  end

endmodule
