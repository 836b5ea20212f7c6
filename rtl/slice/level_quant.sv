module level_quant (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  in_valid,
    input  logic [2:0]            in_phase,
    input  logic signed [14:0]    in_value,
    input  logic signed [9:0]     offset,

    output logic                  out_valid,
    output logic [2:0]            out_phase,
    output logic [6:0]            out_level
);

    logic signed [15:0] shifted;
    logic signed [12:0] scaled;
    logic signed [13:0] level;

    // offset, scale to 8 codes a level, centre at 64
    assign shifted = 16'(in_value) + 16'(offset);
    assign scaled = 13'(shifted >>> 3);
    assign level = 14'(scaled) + 14'sd64;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end
        else begin
            out_valid <= in_valid;
        end
    end

    // clip
    always_ff @(posedge clk) begin
        out_phase <= in_phase;
        if (level < 0) begin
            out_level <= 7'd0;
        end
        else if (level > 14'sd127) begin
            out_level <= 7'd127;
        end
        else begin
            out_level <= level[6:0];
        end
    end

endmodule
