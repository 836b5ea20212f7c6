module tap_select #(
    parameter int TAPS = 6
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       in_valid,
    input  logic [10*(TAPS+5)-1:0]     in_window,
    input  logic [2:0]                 in_phase,
    input  logic [3:0][2:0]            in_offset,
    input  logic [3:0][4:0]            in_fraction,

    output logic                       out_valid,
    output logic [2:0]                 out_phase,
    output logic [3:0][10*TAPS-1:0]    out_samples,
    output logic [3:0][4:0]            out_fraction
);

    localparam int WIDTH = 10 * (TAPS + 5);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end
        else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_phase <= in_phase;
        out_fraction <= in_fraction;
    end

    // shift the window by the offset in samples
    // Offsets 6 and 7 shift zeros into the last taps.
    for (genvar k = 0; k < 4; k++) begin : point
        logic [WIDTH-1:0]    by_one;
        logic [WIDTH-11:0]   by_two;
        logic [10*TAPS-1:0]  by_four;

        assign by_one = in_offset[k][0] ? in_window >> 10 : in_window;
        assign by_two = in_offset[k][1] ? (WIDTH-10)'(by_one >> 20) : (WIDTH-10)'(by_one);
        assign by_four = in_offset[k][2] ? (10*TAPS)'(by_two >> 40) : (10*TAPS)'(by_two);

        always_ff @(posedge clk) begin
            out_samples[k] <= by_four;
        end
    end

endmodule
