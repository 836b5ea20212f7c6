module point_transport #(
    parameter int TAPS = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  in_valid,
    input  logic [2:0]            in_phase,
    input  logic [10*TAPS-1:0]    in_samples,
    input  logic [4:0]            in_fraction,

    output logic                  out_valid,
    output logic [2:0]            out_phase,
    output logic [10*TAPS-1:0]    out_samples,
    output logic [4:0]            out_fraction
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
        out_phase <= in_phase;
        out_samples <= in_samples;
        out_fraction <= in_fraction;
    end

endmodule
