module eye_slice #(
    parameter int TAPS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      win_valid,
    input  logic [10*(TAPS+5)-1:0]    win_data,
    input  logic [4:0]                win_frac,
    input  logic [7:0]                win_len,
    input  logic [2:0]                win_phase,

    input  logic                      ctl_clear,
    input  logic                      ctl_swp_read,
    input  logic [9:0]                ctl_swp_addr,
    input  logic                      ctl_swp_clear,
    input  logic [9:0]                ctl_offset,

    output logic                      swp_valid,
    output logic [63:0]               swp_data,

    // scan is inserted after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                      test_mode,
    input  logic                      scan_en,
    input  logic [1:0]                scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]                scan_out
);

    localparam int WIDTH = 10 * (TAPS + 5);

    logic                         reset_n;

    logic                         window_valid;
    logic [WIDTH-1:0]             window;
    logic [4:0]                   fraction;
    logic [7:0]                   length;
    logic [2:0]                   phase;
    logic                         clear;
    logic                         sweep_read;
    logic [9:0]                   sweep_step;
    logic                         sweep_clear;
    logic signed [9:0]            offset;

    logic                         position_valid;
    logic [WIDTH-1:0]             position_window;
    logic [2:0]                   position_phase;
    logic [3:0][2:0]              position_offset;
    logic [3:0][4:0]              position_fraction;

    logic                         tap_valid;
    logic [2:0]                   tap_phase;
    logic [3:0][10*TAPS-1:0]      tap_samples;
    logic [3:0][4:0]              tap_fraction;

    logic [3:0]                   bank_valid;
    logic [3:0][63:0]             bank_data;

    // s1 port registers
    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            window_valid <= 1'b0;
            clear <= 1'b0;
            sweep_read <= 1'b0;
        end
        else begin
            window_valid <= win_valid;
            clear <= ctl_clear;
            sweep_read <= ctl_swp_read;
        end
    end

    always_ff @(posedge clk) begin
        window <= win_data;
        fraction <= win_frac;
        length <= win_len;
        phase <= win_phase;
        sweep_step <= ctl_swp_addr;
        sweep_clear <= ctl_swp_clear;
        offset <= ctl_offset;
    end

    // s2 point positions
    point_pos #(
        .WIDTH(WIDTH)
    ) positions (
        .clk(clk),
        .rst_n(reset_n),
        .in_valid(window_valid),
        .in_window(window),
        .in_fraction(fraction),
        .in_length(length),
        .in_phase(phase),
        .out_valid(position_valid),
        .out_window(position_window),
        .out_phase(position_phase),
        .out_offset(position_offset),
        .out_fraction(position_fraction)
    );

    // s3 taps of each point
    tap_select #(
        .TAPS(TAPS)
    ) taps (
        .clk(clk),
        .rst_n(reset_n),
        .in_valid(position_valid),
        .in_window(position_window),
        .in_phase(position_phase),
        .in_offset(position_offset),
        .in_fraction(position_fraction),
        .out_valid(tap_valid),
        .out_phase(tap_phase),
        .out_samples(tap_samples),
        .out_fraction(tap_fraction)
    );

    // s4 to u4 lane of point k in row k
    for (genvar k = 0; k < 4; k++) begin : point
        logic                     transport_valid;
        logic [2:0]               transport_phase;
        logic [10*TAPS-1:0]       transport_samples;
        logic [4:0]               transport_fraction;

        logic                     rom_valid;
        logic [2:0]               rom_phase;
        logic [10*TAPS-1:0]       rom_samples;
        logic [10*TAPS-1:0]       rom_coefficients;

        logic                     fir_valid;
        logic [2:0]               fir_phase;
        logic signed [14:0]       fir_value;

        logic                     level_valid;
        logic [2:0]               level_phase;
        logic [6:0]               level;

        logic [1:0]               read_enable;
        logic [6:0]               read_address;
        logic [1:0][63:0]         read_data;
        logic [1:0]               write_enable;
        logic [6:0]               write_address;
        logic [63:0]              write_data;
        logic [63:0]              write_mask;

        point_transport #(
            .TAPS(TAPS)
        ) transport (
            .clk(clk),
            .rst_n(reset_n),
            .in_valid(tap_valid),
            .in_phase(tap_phase),
            .in_samples(tap_samples[k]),
            .in_fraction(tap_fraction[k]),
            .out_valid(transport_valid),
            .out_phase(transport_phase),
            .out_samples(transport_samples),
            .out_fraction(transport_fraction)
        );

        coef_rom #(
            .TAPS(TAPS)
        ) rom (
            .clk(clk),
            .rst_n(reset_n),
            .in_valid(transport_valid),
            .in_phase(transport_phase),
            .in_samples(transport_samples),
            .in_fraction(transport_fraction),
            .out_valid(rom_valid),
            .out_phase(rom_phase),
            .out_samples(rom_samples),
            .out_coefficients(rom_coefficients)
        );

        interp_fir #(
            .TAPS(TAPS)
        ) fir (
            .clk(clk),
            .rst_n(reset_n),
            .in_valid(rom_valid),
            .in_phase(rom_phase),
            .in_samples(rom_samples),
            .in_coefficients(rom_coefficients),
            .out_valid(fir_valid),
            .out_phase(fir_phase),
            .out_value(fir_value)
        );

        level_quant quant (
            .clk(clk),
            .rst_n(reset_n),
            .in_valid(fir_valid),
            .in_phase(fir_phase),
            .in_value(fir_value),
            .offset(offset),
            .out_valid(level_valid),
            .out_phase(level_phase),
            .out_level(level)
        );

        bank_update #(
            .BANK(k)
        ) update (
            .clk(clk),
            .rst_n(reset_n),
            .clear(clear),
            .update_valid(level_valid),
            .update_level(level),
            .update_phase(level_phase),
            .sweep_read(sweep_read),
            .sweep_step(sweep_step),
            .sweep_clear(sweep_clear),
            .sweep_valid(bank_valid[k]),
            .sweep_data(bank_data[k]),
            .read_enable(read_enable),
            .read_address(read_address),
            .read_data(read_data),
            .write_enable(write_enable),
            .write_address(write_address),
            .write_data(write_data),
            .write_mask(write_mask)
        );

        for (genvar m = 0; m < 2; m++) begin : macro
            bank_ram ram (
                .clk(clk),
                .read_enable(read_enable[m]),
                .read_address(read_address),
                .read_data(read_data[m]),
                .write_enable(write_enable[m]),
                .write_address(write_address),
                .write_data(write_data),
                .write_mask(write_mask)
            );
        end
    end

    // sweep word
    sweep_mux sweep (
        .clk(clk),
        .rst_n(reset_n),
        .bank_valid(bank_valid),
        .bank_data(bank_data),
        .swp_valid(swp_valid),
        .swp_data(swp_data)
    );

    assign scan_out = '0;

endmodule
