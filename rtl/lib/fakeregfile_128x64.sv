module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [63:0] wdata_in,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic [63:0] wmask_in,
    input  logic        wclk
);

    logic [63:0] memory [128];

    // masked write
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // synchronous read
    // The read clock and write clock are tied together in this design, so the
    // write pins sampled here belong to the same edge. A read of the word being
    // written on that edge is undefined in the macro and returns unknown data.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= 'x;
            end
            else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
