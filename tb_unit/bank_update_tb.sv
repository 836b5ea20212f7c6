`timescale 1ns/1ps

module bank_update_tb;

    localparam int BANK = 2;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             clear = 1'b0;
    logic             update_valid = 1'b0;
    logic [6:0]       update_level = '0;
    logic [2:0]       update_phase = '0;
    logic             sweep_read = 1'b0;
    logic [9:0]       sweep_step = '0;
    logic             sweep_clear = 1'b0;
    logic             sweep_valid;
    logic [63:0]      sweep_data;
    logic [1:0]       read_enable;
    logic [6:0]       read_address;
    logic [1:0][63:0] read_data;
    logic [1:0]       write_enable;
    logic [6:0]       write_address;
    logic [63:0]      write_data;
    logic [63:0]      write_mask;

    int unsigned counts [2][128][4];
    int          ignore_until;
    int          now;
    int          errors;
    int          checked;
    logic [63:0] expected [$];

    always #0.5 clk = ~clk;

    bank_update #(.BANK(BANK)) dut (.*);

    for (genvar m = 0; m < 2; m++) begin : ram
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

    // sweep check
    always @(posedge clk) begin
        now <= now + 1;
        if (sweep_valid === 1'b1) begin
            if (expected.size() == 0) begin
                $display("error: unexpected sweep word %h", sweep_data);
                errors++;
            end
            else begin
                if (sweep_data !== expected[0]) begin
                    $display("error: cycle %0d sweep word %h, expected %h", now, sweep_data, expected[0]);
                    errors++;
                end
                checked++;
                void'(expected.pop_front());
            end
        end
    end

    // saturation flag check
    logic [3:0] saturated_expected;

    always @(posedge clk) begin
        saturated_expected <= saturated_expected << 1;
        if (rst_n && dut.result_saturated !== saturated_expected[3]) begin
            $display("error: cycle %0d saturation flag %b, expected %b", now, dut.result_saturated, saturated_expected[3]);
            errors++;
        end
    end

    task automatic idle();
        update_valid = 1'b0;
        sweep_read = 1'b0;
        clear = 1'b0;
        saturated_expected[0] = 1'b0;
        @(posedge clk);
        #0.1;
    endtask

    task automatic hit(input int macro, input int level, input int lane);
        update_valid = 1'b1;
        update_level = 7'(level);
        update_phase = {1'(macro), 2'(lane)};
        sweep_read = 1'b0;
        clear = 1'b0;
        saturated_expected[0] = 1'b0;
        if (now > ignore_until) begin
            if (counts[macro][level][lane] < 65535) begin
                counts[macro][level][lane]++;
            end
            saturated_expected[0] = counts[macro][level][lane] == 65535;
        end
        @(posedge clk);
        #0.1;
    endtask

    task automatic hits(input int number, input int gap, input int macro, input int level, input int lane_step);
        int lane = 0;
        for (int n = 0; n < number; n++) begin
            hit(macro, level, lane);
            lane = (lane + lane_step) % 4;
            for (int g = 1; g < gap; g++) begin
                idle();
            end
        end
    endtask

    task automatic forget();
        for (int macro = 0; macro < 2; macro++) begin
            for (int level = 0; level < 128; level++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    counts[macro][level][lane] = 0;
                end
            end
        end
    endtask

    task automatic pulse_clear();
        update_valid = 1'b0;
        sweep_read = 1'b0;
        clear = 1'b1;
        saturated_expected[0] = 1'b0;
        ignore_until = now + 128;
        forget();
        @(posedge clk);
        #0.1;
        clear = 1'b0;
    endtask

    function automatic logic [63:0] word(input int macro, input int level);
        for (int lane = 0; lane < 4; lane++) begin
            word[16*lane +: 16] = 16'(counts[macro][level][lane]);
        end
    endfunction

    task automatic sweep(input logic with_clear, input int first_level, input int last_level);
        for (int level = first_level; level <= last_level; level++) begin
            for (int macro = 0; macro < 2; macro++) begin
                update_valid = 1'b0;
                sweep_read = 1'b1;
                sweep_clear = with_clear;
                sweep_step = 10'(level * 8 + BANK * 2 + macro);
                saturated_expected[0] = 1'b0;
                expected.push_back(word(macro, level));
                if (with_clear) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        counts[macro][level][lane] = 0;
                    end
                end
                @(posedge clk);
                #0.1;
            end
            // another bank's step is not served
            sweep_step = 10'(level * 8 + ((BANK + 1) % 4) * 2);
            @(posedge clk);
            #0.1;
        end
        sweep_read = 1'b0;
        repeat (8) idle();
    endtask

    initial begin
        now = 0;
        errors = 0;
        checked = 0;
        saturated_expected = '0;
        forget();
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        ignore_until = now + 127;
        repeat (140) idle();

        // one word, hits 1 to 4 cycles apart, one lane and changing lanes
        for (int gap = 1; gap <= 4; gap++) begin
            for (int lane_step = 0; lane_step < 4; lane_step++) begin
                hits(12, gap, 0, 40, lane_step);
                hits(12, gap, 1, 40, lane_step);
            end
        end
        repeat (8) idle();

        // phase steps at a dwell of one
        for (int n = 0; n < 400; n++) begin
            hit((n / 4) % 2, 40 + (n / 97) % 2, n % 4);
        end
        repeat (8) idle();

        // random hits on three neighbouring words
        for (int n = 0; n < 20000; n++) begin
            if ($urandom_range(9) < 7) begin
                hit($urandom_range(1), 39 + $urandom_range(2), $urandom_range(3));
            end
            else begin
                idle();
            end
        end
        repeat (8) idle();
        sweep(1'b0, 0, 127);

        // saturation of one counter beside a counting neighbour
        for (int n = 0; n < 65540; n++) begin
            hit(1, 5, 3);
            if (n % 5 == 0) begin
                hit(1, 5, 2);
            end
        end
        repeat (8) idle();
        sweep(1'b0, 4, 6);

        // sweep with clear leaves zeros
        sweep(1'b1, 0, 127);
        sweep(1'b0, 0, 127);

        // clear in mid traffic
        for (int n = 0; n < 300; n++) begin
            hit($urandom_range(1), $urandom_range(127), $urandom_range(3));
        end
        pulse_clear();
        for (int n = 0; n < 400; n++) begin
            hit($urandom_range(1), $urandom_range(127), $urandom_range(3));
        end
        repeat (8) idle();
        sweep(1'b0, 0, 127);

        // reset in mid traffic
        for (int n = 0; n < 300; n++) begin
            hit($urandom_range(1), 60 + $urandom_range(3), $urandom_range(3));
        end
        rst_n = 1'b0;
        forget();
        repeat (3) idle();
        rst_n = 1'b1;
        ignore_until = now + 127;
        for (int n = 0; n < 400; n++) begin
            hit($urandom_range(1), 60 + $urandom_range(3), $urandom_range(3));
        end
        repeat (8) idle();
        sweep(1'b0, 0, 127);

        if (expected.size() != 0) begin
            $display("error: %0d sweep words missing", expected.size());
            errors++;
        end
        $display("%0d sweep words checked, %0d errors", checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
