`timescale 1ns/1ps

module eye_slice_tb;

    localparam int TAPS = 4;
    localparam int WIDTH = 10 * (TAPS + 5);
    localparam int LATENCY = 4;
    localparam int REFUSED_AFTER = 8;
    localparam int LEVEL_30_SAMPLE = -272;
    localparam int CYCLES = 40000;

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

    string       test_name = "random";
    real         period_ns = 1.0;
    int unsigned counts [32][128];
    int          now = 0;
    int          counted_from;
    int          served_from;
    int          errors = 0;
    int          checked = 0;
    int          windows_offered = 0;
    int          reads_offered = 0;
    int          reads_refused = 0;
    int          read_cycle [$];
    logic [63:0] expected [$];
    bit          offered_in [CYCLES];
    bit          answered_in [CYCLES];
    logic [63:0] answer_in [CYCLES];

    // A window is offered in cycle t, and its counts are seen by the sweep
    // reads from t + REFUSED_AFTER + 1 on. The model holds them until then.
    int          pending_cycle [$];
    int          pending_phase [$];
    logic [27:0] pending_levels [$];
    logic [27:0] last_levels;
    int          recent_step [$];

    eye_slice dut (.*);

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // sweep word check
    always @(posedge clk) begin
        now <= now + 1;
        if (rst_n && swp_valid === 1'bx) begin
            fail($sformatf("cycle %0d sweep valid unknown", now));
        end
        if (swp_valid === 1'b1) begin
            answered_in[now] = 1'b1;
            answer_in[now] = swp_data;
            if (expected.size() == 0) begin
                fail($sformatf("cycle %0d unexpected sweep word %h", now, swp_data));
            end
            else begin
                if (swp_data !== expected[0] || now != read_cycle[0] + LATENCY) begin
                    fail($sformatf("cycle %0d sweep word %h, expected %h in cycle %0d",
                                   now, swp_data, expected[0], read_cycle[0] + LATENCY));
                end
                checked++;
                void'(expected.pop_front());
                void'(read_cycle.pop_front());
            end
        end
    end

    function automatic void fail(input string message);
        $display("error: %s", message);
        errors++;
    endfunction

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

    // model
    function automatic void land_windows();
        int bin;
        int level;
        logic [27:0] levels;
        while (pending_cycle.size() != 0 && pending_cycle[0] + REFUSED_AFTER < now) begin
            levels = pending_levels[0];
            for (int k = 0; k < 4; k++) begin
                bin = 8 * k + pending_phase[0];
                level = int'(levels[7*k +: 7]);
                if (counts[bin][level] < 65535) begin
                    counts[bin][level]++;
                end
            end
            void'(pending_cycle.pop_front());
            void'(pending_phase.pop_front());
            void'(pending_levels.pop_front());
        end
    endfunction

    function automatic void forget();
        for (int b = 0; b < 32; b++) begin
            for (int l = 0; l < 128; l++) begin
                counts[b][l] = 0;
            end
        end
        pending_cycle.delete();
        pending_phase.delete();
        pending_levels.delete();
    endfunction

    function automatic logic [63:0] model_word(input int step);
        logic [63:0] word;
        for (int j = 0; j < 4; j++) begin
            word[16*j +: 16] = 16'(counts[8 * ((step / 2) % 4) + 4 * (step % 2) + j][step / 8]);
        end
        return word;
    endfunction

    function automatic bit answered(input int cycle);
        return cycle >= served_from && !offered_in[cycle - REFUSED_AFTER];
    endfunction

    // port drive, for the cycle in progress
    function automatic void offer_window(input int phase, input int fraction, input int length);
        logic [27:0] levels;
        win_valid = 1'b1;
        win_frac = 5'(fraction);
        win_len = 8'(length);
        win_phase = 3'(phase);
        for (int k = 0; k < 4; k++) begin
            levels[7*k +: 7] = 7'(point_level(win_data, fraction, length, phase, k, int'(signed'(ctl_offset))));
        end
        last_levels = levels;
        offered_in[now] = 1'b1;
        windows_offered++;
        if (now >= counted_from) begin
            pending_cycle.push_back(now);
            pending_phase.push_back(phase);
            pending_levels.push_back(levels);
        end
    endfunction

    function automatic void offer_random_window(input int phase, input int spread);
        for (int m = 0; m < TAPS + 5; m++) begin
            win_data[10*m +: 10] = 10'($signed($urandom_range(2 * spread)) - spread);
        end
        offer_window(phase, $urandom_range(31), $urandom_range(160, 112));
    endfunction

    // every sample at one value, fraction 0 and length 128
    function automatic void offer_flat_window(input int sample, input int phase);
        for (int m = 0; m < TAPS + 5; m++) begin
            win_data[10*m +: 10] = 10'(sample);
        end
        offer_window(phase, 0, 128);
    endfunction

    function automatic void offer_read(input int step, input logic with_clear);
        ctl_swp_read = 1'b1;
        ctl_swp_clear = with_clear;
        ctl_swp_addr = 10'(step);
        land_windows();
        reads_offered++;
        if (now >= served_from && !answered(now)) begin
            reads_refused++;
        end
        if (answered(now)) begin
            expected.push_back(model_word(step));
            read_cycle.push_back(now);
            if (with_clear) begin
                for (int j = 0; j < 4; j++) begin
                    counts[8 * ((step / 2) % 4) + 4 * (step % 2) + j][step / 8] = 0;
                end
            end
        end
    endfunction

    task automatic next_cycle();
        @(posedge clk);
        #0.1;
        win_valid = 1'b0;
        ctl_swp_read = 1'b0;
        ctl_swp_clear = 1'b0;
        ctl_clear = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) next_cycle();
    endtask

    task automatic window(input int phase, input int spread);
        offer_random_window(phase, spread);
        next_cycle();
    endtask

    task automatic flat_window(input int sample, input int phase);
        offer_flat_window(sample, phase);
        next_cycle();
    endtask

    task automatic read_step(input int step, input logic with_clear);
        offer_read(step, with_clear);
        next_cycle();
    endtask

    task automatic sweep(input logic with_clear);
        for (int step = 0; step < 1024; step++) begin
            read_step(step, with_clear);
        end
        idle(8);
    endtask

    // zeroing ignores windows and sweep reads
    task automatic pulse_clear();
        ctl_clear = 1'b1;
        forget();
        counted_from = now + 121;
        served_from = now + 129;
        next_cycle();
    endtask

    task automatic pulse_reset();
        rst_n = 1'b0;
        forget();
        idle(4);
        rst_n = 1'b1;
        counted_from = now + 120;
        served_from = now + 128;
    endtask

    task automatic wait_zeroed();
        idle(served_from - now);
    endtask

    // answers of the reads in the given cycles
    function automatic logic [63:0] answer_to(input int cycle);
        if (!answered_in[cycle + LATENCY]) begin
            fail($sformatf("read of cycle %0d not answered", cycle));
            return 'x;
        end
        return answer_in[cycle + LATENCY];
    endfunction

    function automatic void check_count(input string what, input int cycle, input int lane, input int count);
        logic [63:0] word;
        word = answer_to(cycle);
        $display("%s reads %0d, expected %0d", what, word[16*lane +: 16], count);
        if (word[16*lane +: 16] !== 16'(count)) begin
            fail($sformatf("%s reads %0d, expected %0d", what, word[16*lane +: 16], count));
        end
    endfunction

    // Five windows at phase 0 and seven at phase 4 with every sample at
    // LEVEL_30_SAMPLE, so bank 0 holds 5 in bin 0 and 7 in bin 4 of level 30.
    task automatic fill_level_30();
        for (int n = 0; n < 12; n++) begin
            flat_window(LEVEL_30_SAMPLE, (n < 5) ? 0 : 4);
        end
        idle(40);
    endtask

    // levels 30 and 64 of bank 0, after a window at level 64 met a sweep read
    task automatic check_met(input string what);
        int read_at;
        idle(40);
        read_at = now;
        read_step(512, 1'b0);
        read_step(513, 1'b0);
        read_step(240, 1'b0);
        read_step(241, 1'b0);
        idle(LATENCY + 1);
        check_count({what, ", level 64 bin 0"}, read_at, 0, 1);
        check_count({what, ", level 64 bin 4"}, read_at + 1, 0, 0);
        check_count({what, ", level 30 bin 0"}, read_at + 2, 0, 5);
        check_count({what, ", level 30 bin 4"}, read_at + 3, 0, 7);
    endtask

    task automatic test_random();
        // windows in the zeroing after reset are ignored
        ctl_offset = 10'(-37);
        for (int n = 0; n < 300; n++) begin
            window(n % 8, 300);
        end
        idle(24);
        sweep(1'b0);

        // random windows at every phase and offsets of both signs
        for (int n = 0; n < 6000; n++) begin
            if ($urandom_range(3) != 0) begin
                window((n / 16) % 8, 400);
            end
            else begin
                idle(1);
            end
        end

        // the offset is read at the quantizer, so the pipeline is drained first
        idle(24);
        ctl_offset = 10'(90);
        for (int n = 0; n < 2000; n++) begin
            window(n % 8, 500);
        end
        idle(24);
        sweep(1'b1);
        sweep(1'b0);

        // the counters of a window read 12 cycles after it enters
        ctl_offset = '0;
        idle(24);
        for (int n = 0; n < 8; n++) begin
            int levels [4];
            offer_random_window(n, 300);
            for (int k = 0; k < 4; k++) begin
                levels[k] = int'(last_levels[7*k +: 7]);
            end
            next_cycle();
            idle(11);
            for (int k = 0; k < 4; k++) begin
                read_step(levels[k] * 8 + k * 2 + n / 4, 1'b0);
            end
            idle(8);
        end

        // windows in the zeroing after a clear are ignored
        for (int n = 0; n < 500; n++) begin
            window(n % 8, 200);
        end
        pulse_clear();
        for (int n = 0; n < 300; n++) begin
            window(n % 8, 200);
        end
        idle(24);
        sweep(1'b0);

        // sweep reads in the zeroing after a clear are ignored
        pulse_clear();
        for (int n = 0; n < 140; n++) begin
            read_step(n, 1'b0);
        end
        idle(8);
    endtask

    // An update takes its bank's read port, so a sweep read in the cycle
    // REFUSED_AFTER after a window is refused, with no answer and no clear.
    task automatic test_sweep_meets_update();
        int window_at;
        int refused = 0;
        int refused_offset = -1;
        string offsets = " none";

        // plain read of the word of bin 0, after reset
        wait_zeroed();
        fill_level_30();
        flat_window(0, 0);
        idle(REFUSED_AFTER - 1);
        read_step(240, 1'b0);
        check_met("read of step 240 in t + 8");

        // plain read of the word of bin 4, after a clear
        pulse_clear();
        wait_zeroed();
        fill_level_30();
        flat_window(0, 0);
        idle(REFUSED_AFTER - 1);
        read_step(241, 1'b0);
        check_met("read of step 241 in t + 8");

        // clearing read whose zero falls with the update's write, after reset
        pulse_reset();
        wait_zeroed();
        fill_level_30();
        flat_window(0, 0);
        idle(REFUSED_AFTER + 1);
        read_step(248, 1'b1);
        check_met("clearing read of step 248 in t + 10");

        // reads of level 30 at each offset from a window at level 64
        pulse_clear();
        wait_zeroed();
        fill_level_30();
        for (int offset = 0; offset < 16; offset++) begin
            window_at = now;
            offer_flat_window(0, 0);
            idle(offset);
            read_step(240 + offset % 2, 1'b0);
            idle(40);
            if (!answered_in[window_at + offset + LATENCY]) begin
                if (refused == 0) begin
                    offsets = "";
                end
                offsets = {offsets, $sformatf(" %0d", offset)};
                refused++;
                refused_offset = offset;
            end
        end
        $display("sweep reads refused at offsets%s after a window", offsets);
        if (refused != 1 || refused_offset != REFUSED_AFTER) begin
            fail($sformatf("sweep reads refused at offsets%s, expected %0d alone", offsets, REFUSED_AFTER));
        end

        // reads either side of a refused clearing read, which zeroes nothing
        window_at = now;
        flat_window(0, 0);
        idle(REFUSED_AFTER - 2);
        read_step(240, 1'b0);
        read_step(240, 1'b1);
        read_step(241, 1'b0);
        idle(LATENCY + 1);
        check_count("read of step 240 in t + 7, bin 0", window_at + REFUSED_AFTER - 1, 0, 5);
        check_count("read of step 241 in t + 9, bin 4", window_at + REFUSED_AFTER + 1, 0, 7);
        if (answered_in[window_at + REFUSED_AFTER + LATENCY]) begin
            fail("clearing read in t + 8 answered");
        end
        idle(40);
        window_at = now;
        read_step(240, 1'b0);
        read_step(512, 1'b0);
        idle(LATENCY + 1);
        check_count("level 30 bin 0 after a refused clearing read", window_at, 0, 5);
        check_count("level 64 bin 0 after 17 windows", window_at + 1, 0, 17);
        sweep(1'b0);
    endtask

    // A read right after a clearing read of the same word finds it zero, and
    // updates right after the clearing read count from zero.
    task automatic test_clear_reread();
        int read_at;

        wait_zeroed();
        for (int n = 0; n < 5; n++) begin
            flat_window(LEVEL_30_SAMPLE, 1);
        end
        idle(40);
        read_at = now;
        read_step(240, 1'b1);
        for (int n = 0; n < 3; n++) begin
            read_step(240, 1'b0);
        end
        idle(LATENCY + 1);
        check_count("clearing read of step 240, bin 1", read_at, 1, 5);
        for (int n = 1; n < 4; n++) begin
            check_count($sformatf("read of step 240 in r + %0d, bin 1", n), read_at + n, 1, 0);
        end
        idle(40);

        // The last window before the clearing read is seen by it, the two
        // after it count from zero, and the one between is not offered.
        pulse_clear();
        wait_zeroed();
        for (int n = 0; n < 5; n++) begin
            flat_window(LEVEL_30_SAMPLE, 1);
        end
        idle(1);
        flat_window(LEVEL_30_SAMPLE, 1);
        flat_window(LEVEL_30_SAMPLE, 1);
        idle(REFUSED_AFTER - 3);
        read_at = now;
        read_step(240, 1'b1);
        idle(40);
        read_step(240, 1'b0);
        idle(LATENCY + 1);
        check_count("clearing read of step 240 behind five windows, bin 1", read_at, 1, 5);
        check_count("read of step 240 after two more windows, bin 1", read_at + 41, 1, 2);
        sweep(1'b1);
        sweep(1'b0);
    endtask

    // Windows and sweep reads come together at random, with the reads often
    // at the words of recent windows, so each window must be counted once
    // whatever reads come near it.
    task automatic test_sweep_traffic();
        int density;
        int level;
        int phase;
        int step;

        wait_zeroed();
        for (int n = 0; n < 3000; n++) begin
            density = (n / 500) % 3 == 0 ? 100 : ((n / 500) % 3 == 1 ? 50 : 15);
            if ($urandom_range(99) < density) begin
                phase = $urandom_range(7);
                if ($urandom_range(1) == 0) begin
                    offer_flat_window($urandom_range(1) == 0 ? LEVEL_30_SAMPLE : 0, phase);
                end
                else begin
                    offer_random_window(phase, 300);
                end
                for (int k = 0; k < 4; k++) begin
                    level = int'(last_levels[7*k +: 7]);
                    recent_step.push_back(level * 8 + 2 * k + phase / 4);
                end
                while (recent_step.size() > 48) begin
                    void'(recent_step.pop_front());
                end
            end
            if ($urandom_range(1) == 0) begin
                if (recent_step.size() != 0 && $urandom_range(3) != 0) begin
                    step = recent_step[$urandom_range(recent_step.size() - 1)];
                end
                else begin
                    step = $urandom_range(1023);
                end
                offer_read(step, $urandom_range(2) == 0);
            end
            next_cycle();
        end
        $display("%0d windows and %0d sweep reads offered together, %0d reads refused",
                 windows_offered, reads_offered, reads_refused);
        idle(24);
        sweep(1'b0);
        sweep(1'b1);
        sweep(1'b0);
    endtask

    initial begin
        int limit;
        void'($value$plusargs("test=%s", test_name));
        forget();
        idle(4);
        rst_n = 1'b1;
        counted_from = now + 120;
        served_from = now + 128;

        limit = (test_name == "random") ? 20000 : 10000;
        fork
            begin
                repeat (limit) @(posedge clk);
                fail($sformatf("watchdog, test %s still running after %0d cycles", test_name, limit));
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        $display("test %s", test_name);
        if (test_name == "random") begin
            test_random();
        end
        else if (test_name == "sweep_meets_update") begin
            test_sweep_meets_update();
        end
        else if (test_name == "clear_reread") begin
            test_clear_reread();
        end
        else if (test_name == "sweep_traffic") begin
            test_sweep_traffic();
        end
        else begin
            fail($sformatf("unknown test %s", test_name));
        end

        if (expected.size() != 0) begin
            fail($sformatf("%0d sweep words missing", expected.size()));
        end
        $display("test %s, %0d sweep words checked, %0d errors", test_name, checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
