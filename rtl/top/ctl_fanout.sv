module ctl_fanout #(
  parameter int WIDTH = 24
) (
  input  logic                  clk,
  input  logic [WIDTH-1:0]      bundle,
  output logic [7:0][WIDTH-1:0] slice_bundle
);

  logic [WIDTH-1:0] root;

  always_ff @(posedge clk) begin
    root <= bundle;
  end

  // one copy under each slice, kept so that synthesis does not merge the copies
  for (genvar i = 0; i < 8; i++) begin : leaf
    (* keep *)
    always_ff @(posedge clk) begin
      slice_bundle[i] <= root;
    end
  end

endmodule
