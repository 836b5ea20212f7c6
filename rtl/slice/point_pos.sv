module point_pos #(
    parameter int WIDTH = 110
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  in_valid,
    input  logic [WIDTH-1:0]      in_window,
    input  logic [4:0]            in_fraction,
    input  logic [7:0]            in_length,
    input  logic [2:0]            in_phase,

    output logic                  out_valid,
    output logic [WIDTH-1:0]      out_window,
    output logic [2:0]            out_phase,
    output logic [3:0][2:0]       out_offset,
    output logic [3:0][4:0]       out_fraction
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end
        else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_window <= in_window;
        out_phase <= in_phase;
    end

    // position of point k at (p + 8k) / 32 of the length
    // Bit 8 of the position is dropped, which only lengths beyond the
    // dispatched range can reach.
    for (genvar k = 0; k < 4; k++) begin : point
        logic [12:0] product;
        logic [7:0]  position;

        assign product = 13'({2'(k), in_phase}) * 13'(in_length);
        assign position = 8'(in_fraction) + 8'(product >> 5);

        always_ff @(posedge clk) begin
            out_offset[k] <= position[7:5];
            out_fraction[k] <= position[4:0];
        end
    end

endmodule
