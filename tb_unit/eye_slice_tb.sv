`timescale 1ns/1ps

module eye_slice_tb;

    parameter int TAPS = 6;
    localparam int WIDTH = 10 * (TAPS + 5);

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               win_valid = 1'b0;
    logic [WIDTH-1:0]   win_data = '0;
    logic [4:0]         win_frac = '0;
    logic [7:0]         win_len = '0;
    logic [2:0]         win_phase = '0;
    logic               ctl_clear = 1'b0;
    logic               ctl_swp_read = 1'b0;
    logic [9:0]         ctl_swp_addr = '0;
    logic               ctl_swp_clear = 1'b0;
    logic [9:0]         ctl_offset = '0;
    logic               swp_valid;
    logic [63:0]        swp_data;
    logic               test_mode = 1'b0;
    logic               scan_en = 1'b0;
    logic [1:0]         scan_in = '0;
    logic [1:0]         scan_out;

    int unsigned counts [32][128];
    int          now;
    int          counted_from;
    int          served_from;
    int          errors;
    int          checked;
    int          read_cycle [$];
    logic [63:0] expected [$];

    always #0.5 clk = ~clk;

    eye_slice #(.TAPS(TAPS)) dut (.*);

    always @(posedge clk) begin
        now <= now + 1;
        if (rst_n && swp_valid === 1'bx) begin
            $display("error: cycle %0d sweep valid unknown", now + 1);
            errors++;
        end
        if (swp_valid === 1'b1) begin
            if (expected.size() == 0) begin
                $display("error: unexpected sweep word %h", swp_data);
                errors++;
            end
            else begin
                if (swp_data !== expected[0] || now + 1 != read_cycle[0] + 4) begin
                    $display("error: cycle %0d sweep word %h, expected %h in cycle %0d", now + 1, swp_data, expected[0], read_cycle[0] + 4);
                    errors++;
                end
                checked++;
                void'(expected.pop_front());
                void'(read_cycle.pop_front());
            end
        end
    end

    function automatic int point_level(input logic [WIDTH-1:0] data, input int fraction, input int length, input int phase, input int k, input int offset);
        int position;
        int first;
        int f;
        int accumulator;
        int sample;
        int value;
        position = fraction + ((phase + 8 * k) * length) / 32;
        first = (position / 32) % 8;
        f = position % 32;
        accumulator = 0;
        for (int j = 0; j < TAPS; j++) begin
            sample = 0;
            if (first + j < TAPS + 5) begin
                sample = int'(signed'(data[10*(first+j) +: 10]));
            end
            accumulator += int'(coef_pkg::coef(TAPS, f, j)) * sample;
        end
        value = ((accumulator + 128) >>> 8) + offset;
        value = (value >>> 3) + 64;
        if (value < 0) begin
            value = 0;
        end
        if (value > 127) begin
            value = 127;
        end
        return value;
    endfunction

    task automatic idle();
        win_valid = 1'b0;
        ctl_swp_read = 1'b0;
        ctl_clear = 1'b0;
        @(posedge clk);
        #0.1;
    endtask

    int last_level [4];

    task automatic window(input int phase, input int spread);
        int level;
        win_valid = 1'b1;
        for (int m = 0; m < TAPS + 5; m++) begin
            win_data[10*m +: 10] = 10'($signed($urandom_range(2 * spread)) - spread);
        end
        win_frac = 5'($urandom_range(31));
        win_len = 8'($urandom_range(160, 112));
        win_phase = 3'(phase);
        for (int k = 0; k < 4; k++) begin
            level = point_level(win_data, win_frac, win_len, phase, k, int'(signed'(ctl_offset)));
            last_level[k] = level;
            if (now >= counted_from && counts[8 * k + phase][level] < 65535) begin
                counts[8 * k + phase][level]++;
            end
        end
        @(posedge clk);
        #0.1;
        win_valid = 1'b0;
    endtask

    task automatic read_word(input int step);
        logic [63:0] word;
        ctl_swp_read = 1'b1;
        ctl_swp_clear = 1'b0;
        ctl_swp_addr = 10'(step);
        for (int j = 0; j < 4; j++) begin
            word[16*j +: 16] = 16'(counts[8 * ((step / 2) % 4) + 4 * (step % 2) + j][step / 8]);
        end
        if (now >= served_from) begin
            expected.push_back(word);
            read_cycle.push_back(now + 1);
        end
        @(posedge clk);
        #0.1;
        ctl_swp_read = 1'b0;
    endtask

    task automatic pulse_clear();
        ctl_clear = 1'b1;
        forget();
        counted_from = now + 121;
        served_from = now + 129;
        @(posedge clk);
        #0.1;
        ctl_clear = 1'b0;
    endtask

    task automatic sweep(input logic with_clear);
        logic [63:0] word;
        for (int step = 0; step < 1024; step++) begin
            ctl_swp_read = 1'b1;
            ctl_swp_clear = with_clear;
            ctl_swp_addr = 10'(step);
            for (int j = 0; j < 4; j++) begin
                word[16*j +: 16] = 16'(counts[8 * ((step / 2) % 4) + 4 * (step % 2) + j][step / 8]);
                if (with_clear) begin
                    counts[8 * ((step / 2) % 4) + 4 * (step % 2) + j][step / 8] = 0;
                end
            end
            expected.push_back(word);
            read_cycle.push_back(now + 1);
            @(posedge clk);
            #0.1;
        end
        ctl_swp_read = 1'b0;
        repeat (8) idle();
    endtask

    task automatic forget();
        for (int b = 0; b < 32; b++) begin
            for (int l = 0; l < 128; l++) begin
                counts[b][l] = 0;
            end
        end
    endtask

    initial begin
        now = 0;
        errors = 0;
        checked = 0;
        forget();
        repeat (4) @(posedge clk);
        #0.1;

        // windows in the zeroing after reset are ignored
        rst_n = 1'b1;
        counted_from = now + 120;
        served_from = now + 128;
        ctl_offset = 10'(-37);
        for (int n = 0; n < 300; n++) begin
            window(n % 8, 300);
        end
        repeat (24) idle();
        sweep(1'b0);

        // random windows at every phase and offsets of both signs
        for (int n = 0; n < 6000; n++) begin
            if ($urandom_range(3) != 0) begin
                window((n / 16) % 8, 400);
            end
            else begin
                idle();
            end
        end
        // the offset is read at the quantizer, so the pipeline is drained first
        repeat (24) idle();
        ctl_offset = 10'(90);
        for (int n = 0; n < 2000; n++) begin
            window(n % 8, 500);
        end
        repeat (24) idle();
        sweep(1'b1);
        sweep(1'b0);

        // the counters of a window can be read 12 cycles after it enters
        ctl_offset = '0;
        repeat (24) idle();
        for (int n = 0; n < 8; n++) begin
            window(n, 300);
            repeat (11) idle();
            for (int k = 0; k < 4; k++) begin
                read_word(last_level[k] * 8 + k * 2 + n / 4);
            end
            repeat (8) idle();
        end

        // windows in the zeroing after a clear are ignored
        for (int n = 0; n < 500; n++) begin
            window(n % 8, 200);
        end
        pulse_clear();
        for (int n = 0; n < 300; n++) begin
            window(n % 8, 200);
        end
        repeat (24) idle();
        sweep(1'b0);

        // sweep reads in the zeroing after a clear are ignored
        pulse_clear();
        for (int n = 0; n < 140; n++) begin
            read_word(n);
        end
        repeat (8) idle();

        if (expected.size() != 0) begin
            $display("error: %0d sweep words missing", expected.size());
            errors++;
        end
        $display("TAPS %0d, %0d sweep words checked, %0d errors", TAPS, checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
