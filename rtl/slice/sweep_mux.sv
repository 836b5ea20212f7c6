module sweep_mux (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       bank_valid,
    input  logic [3:0][63:0] bank_data,

    output logic             swp_valid,
    output logic [63:0]      swp_data
);

    logic [63:0] selected;

    // one bank at most answers a sweep step
    always_comb begin
        selected = '0;
        for (int k = 0; k < 4; k++) begin
            selected = selected | ({64{bank_valid[k]}} & bank_data[k]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            swp_valid <= 1'b0;
        end
        else begin
            swp_valid <= |bank_valid;
        end
    end

    always_ff @(posedge clk) begin
        swp_data <= selected;
    end

endmodule
