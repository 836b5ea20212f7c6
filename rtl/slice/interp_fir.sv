module interp_fir #(
    parameter int TAPS = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  in_valid,
    input  logic [2:0]            in_phase,
    input  logic [10*TAPS-1:0]    in_samples,
    input  logic [10*TAPS-1:0]    in_coefficients,

    output logic                  out_valid,
    output logic [2:0]            out_phase,
    output logic signed [14:0]    out_value
);

    logic [1:0]               valid;
    logic [1:0][2:0]          phase;
    logic signed [14:0]       high [TAPS];
    logic signed [14:0]       low [TAPS];
    logic signed [19:0]       product [TAPS];
    logic signed [22:0]       total;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
            out_valid <= 1'b0;
        end
        else begin
            valid <= {valid[0], in_valid};
            out_valid <= valid[1];
        end
    end

    always_ff @(posedge clk) begin
        phase <= {phase[0], in_phase};
        out_phase <= phase[1];
    end

    // s6 partial products on the upper and lower sample bits
    // The sample is split as 32 x sample[9:5], signed, plus sample[4:0],
    // unsigned, so that each product is 10 x 5 bits.
    for (genvar j = 0; j < TAPS; j++) begin : tap
        logic signed [9:0] coefficient;
        logic signed [4:0] sample_high;
        logic signed [5:0] sample_low;

        assign coefficient = in_coefficients[10*j +: 10];
        assign sample_high = in_samples[10*j+5 +: 5];
        assign sample_low = {1'b0, in_samples[10*j +: 5]};

        always_ff @(posedge clk) begin
            high[j] <= 15'(coefficient * sample_high);
            low[j] <= 15'(coefficient * sample_low);
        end

        // s7 products
        always_ff @(posedge clk) begin
            product[j] <= (20'(high[j]) <<< 5) + 20'(low[j]);
        end
    end

    // s8 sum and rounding
    always_comb begin
        total = 23'sd128;
        for (int j = 0; j < TAPS; j++) begin
            total = total + 23'(product[j]);
        end
    end

    always_ff @(posedge clk) begin
        out_value <= total[22:8];
    end

endmodule
