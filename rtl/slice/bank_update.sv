module bank_update #(
    parameter int BANK = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,

    input  logic             update_valid,
    input  logic [6:0]       update_level,
    input  logic [2:0]       update_phase,

    input  logic             sweep_read,
    input  logic [9:0]       sweep_step,
    input  logic             sweep_clear,
    output logic             sweep_valid,
    output logic [63:0]      sweep_data,

    output logic [1:0]       read_enable,
    output logic [6:0]       read_address,
    input  logic [1:0][63:0] read_data,
    output logic [1:0]       write_enable,
    output logic [6:0]       write_address,
    output logic [63:0]      write_data,
    output logic [63:0]      write_mask
);

    logic        zeroing;
    logic [6:0]  zero_word;

    logic        sweep_hit;
    logic        update_hit;

    logic        u2_valid;
    logic        u2_sweep;
    logic        u2_clear;
    logic        u2_macro;
    logic [6:0]  u2_word;
    logic [1:0]  u2_lane;

    logic        match_u3;
    logic        match_result;
    logic        match_delay1;

    logic        u3_valid;
    logic        u3_clear;
    logic        u3_macro;
    logic [6:0]  u3_word;
    logic [3:0]  u3_lane_hit;
    logic        take_read;
    logic        take_result;
    logic        take_delay1;
    logic        take_delay2;
    logic [63:0] read_word;

    logic [63:0] base;
    logic [63:0] merged;
    logic [3:0]  full;

    logic        result_valid;
    logic [1:0]  clear_write;
    logic        result_macro;
    logic [6:0]  result_word;
    logic [3:0]  result_lane_hit;
    logic [63:0] result_data;
    // The saturation stop of the later revision loads a slice output from
    // this flag, so synthesis keeps it although nothing reads it yet.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *)
    logic        result_saturated;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        delay1_valid;
    logic        delay1_macro;
    logic [6:0]  delay1_word;
    logic [63:0] delay1_data;
    logic [63:0] delay2_data;

    logic        blank;

    // zeroing after reset and clear
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            zeroing <= 1'b1;
            zero_word <= '0;
        end
        else if (zeroing) begin
            zero_word <= zero_word + 7'd1;
            if (zero_word == 7'd127) begin
                zeroing <= 1'b0;
            end
        end
    end

    // u1 read port
    // An update and a sweep read of the bank in one cycle would need two read
    // ports, so the update takes the port and the sweep read is refused.
    assign update_hit = update_valid && !zeroing;
    assign sweep_hit = sweep_read && sweep_step[2:1] == 2'(BANK) && !zeroing && !update_hit;

    assign read_address = update_hit ? update_level : sweep_step[9:3];
    assign read_enable[0] = (update_hit && !update_phase[2]) || (sweep_hit && !sweep_step[0]);
    assign read_enable[1] = (update_hit && update_phase[2]) || (sweep_hit && sweep_step[0]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            u2_valid <= 1'b0;
            u2_sweep <= 1'b0;
            u2_clear <= 1'b0;
        end
        else begin
            u2_valid <= update_hit;
            u2_sweep <= sweep_hit;
            u2_clear <= sweep_hit && sweep_clear;
        end
    end

    always_ff @(posedge clk) begin
        u2_macro <= update_hit ? update_phase[2] : sweep_step[0];
        u2_word <= read_address;
        u2_lane <= update_phase[1:0];
    end

    // u2 forwarding select
    // In u3 the result register and its two copies hold the three writes
    // before this read, which the macro read missed or met on its own edge.
    // Those writes are in u3, the result register and the first copy now, so
    // they are compared here and the newest match is registered. A clearing
    // read's zero travels as such a write, so later reads see it.
    assign match_u3 = (u3_valid || u3_clear) && u3_macro == u2_macro && u3_word == u2_word;
    assign match_result = (result_valid || |clear_write) && result_macro == u2_macro && result_word == u2_word;
    assign match_delay1 = delay1_valid && delay1_macro == u2_macro && delay1_word == u2_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            u3_valid <= 1'b0;
            u3_clear <= 1'b0;
            sweep_valid <= 1'b0;
        end
        else begin
            u3_valid <= u2_valid;
            u3_clear <= u2_clear;
            sweep_valid <= u2_sweep;
        end
    end

    always_ff @(posedge clk) begin
        u3_macro <= u2_macro;
        u3_word <= u2_word;
        u3_lane_hit <= 4'b0001 << u2_lane;
        take_result <= match_u3;
        take_delay1 <= !match_u3 && match_result;
        take_delay2 <= !match_u3 && !match_result && match_delay1;
        take_read <= !match_u3 && !match_result && !match_delay1;
        read_word <= read_data[u2_macro];
    end

    // u3 merge, increment and saturate
    assign base = ({64{take_read}} & read_word)
                | ({64{take_result}} & result_data)
                | ({64{take_delay1}} & delay1_data)
                | ({64{take_delay2}} & delay2_data);

    assign sweep_data = base;

    for (genvar i = 0; i < 4; i++) begin : lane
        logic [15:0] count;
        logic [15:0] incremented;
        logic [15:0] counted;

        assign count = base[16*i +: 16];
        assign incremented = count + 16'd1;
        assign counted = &count ? count : incremented;
        assign merged[16*i +: 16] = u3_lane_hit[i] ? counted : count;
        assign full[i] = u3_lane_hit[i] && &count[15:1];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            clear_write <= '0;
            delay1_valid <= 1'b0;
        end
        else begin
            result_valid <= u3_valid;
            clear_write[0] <= u3_clear && !u3_macro;
            clear_write[1] <= u3_clear && u3_macro;
            delay1_valid <= result_valid || |clear_write;
        end
    end

    always_ff @(posedge clk) begin
        result_macro <= u3_macro;
        result_word <= u3_word;
        result_lane_hit <= u3_lane_hit;
        result_data <= u3_clear ? '0 : merged;
        result_saturated <= u3_valid && |full;
        delay1_macro <= result_macro;
        delay1_word <= result_word;
        delay1_data <= result_data;
        delay2_data <= delay1_data;
    end

    // u4 write port
    // Zeroing and the clear behind a sweep read write whole words of zero. A
    // clearing read writes in the slot of its own read, which no update holds.
    assign blank = zeroing || |clear_write;
    assign write_address = zeroing ? zero_word : result_word;
    assign write_enable[0] = zeroing || clear_write[0] || (result_valid && !result_macro);
    assign write_enable[1] = zeroing || clear_write[1] || (result_valid && result_macro);
    assign write_data = blank ? '0 : result_data;

    for (genvar i = 0; i < 4; i++) begin : mask
        assign write_mask[16*i +: 16] = {16{blank || result_lane_hit[i]}};
    end

endmodule
