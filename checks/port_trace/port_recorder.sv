`timescale 1ps / 1ps

module port_recorder (
    input logic         clk,
    input logic         rst_n,
    input logic [319:0] smp_in_data,
    input logic         smp_in_valid,
    input logic [191:0] rec_in_data,
    input logic [7:0]   rec_in_valid,
    input logic [319:0] smp_out_data,
    input logic         smp_out_valid,
    input logic         lnk_clk,
    input logic         lnk_rst_n,
    input logic [63:0]  lnk_data,
    input logic         lnk_valid,
    input logic         lnk_last,
    input logic         lnk_ready,
    input logic         test_mode,
    input logic         scan_en,
    input logic [19:0]  scan_in,
    input logic [19:0]  scan_out
);

    int trace = 0;
    int inputs = 0;
    string path;
    longint unsigned clk_cycle = 0;
    longint unsigned lnk_clk_cycle = 0;

    // Every port is sampled at the end of the time step of each rising edge,
    // when all of that step's events have settled. A sample taken on the edge
    // itself could race with an input that the other clock's side changes in
    // the same step.
    `define PORT_VALUES clk, rst_n, smp_in_data, smp_in_valid, rec_in_data, rec_in_valid, smp_out_data, smp_out_valid, \
        lnk_clk, lnk_rst_n, lnk_data, lnk_valid, lnk_last, lnk_ready, test_mode, scan_en, scan_in, scan_out

    initial begin
        if ($value$plusargs("port_trace=%s", path)) begin
            trace = $fopen(path, "w");
            if (trace == 0) begin
                $fatal(1, "port trace: cannot write %s", path);
            end
            $fdisplay(trace, "clock cycle time_ps clk rst_n smp_in_data smp_in_valid rec_in_data rec_in_valid smp_out_data smp_out_valid lnk_clk lnk_rst_n lnk_data lnk_valid lnk_last lnk_ready test_mode scan_en scan_in scan_out");
        end
        // starting values, then every change, for the replay
        if ($value$plusargs("port_inputs=%s", path)) begin
            inputs = $fopen(path, "w");
            if (inputs == 0) begin
                $fatal(1, "port trace: cannot write %s", path);
            end
            $fstrobe(inputs, "%0d clk %h\n%0d rst_n %h\n%0d smp_in_data %h\n%0d smp_in_valid %h\n%0d rec_in_data %h\n%0d rec_in_valid %h",
                     $time, clk, $time, rst_n, $time, smp_in_data, $time, smp_in_valid, $time, rec_in_data, $time, rec_in_valid);
            $fstrobe(inputs, "%0d lnk_clk %h\n%0d lnk_rst_n %h\n%0d lnk_ready %h\n%0d test_mode %h\n%0d scan_en %h\n%0d scan_in %h",
                     $time, lnk_clk, $time, lnk_rst_n, $time, lnk_ready, $time, test_mode, $time, scan_en, $time, scan_in);
        end
    end

    // one line a rising edge
    always @(posedge clk) begin
        clk_cycle++;
        if (trace != 0) begin
            $fstrobe(trace, "clk %0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", clk_cycle, $time, `PORT_VALUES);
        end
    end

    always @(posedge lnk_clk) begin
        lnk_clk_cycle++;
        if (trace != 0) begin
            $fstrobe(trace, "lnk_clk %0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", lnk_clk_cycle, $time, `PORT_VALUES);
        end
    end

    // input changes
    always @(clk) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d clk %h", $time, clk);
        end
    end

    always @(rst_n) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d rst_n %h", $time, rst_n);
        end
    end

    always @(smp_in_data) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d smp_in_data %h", $time, smp_in_data);
        end
    end

    always @(smp_in_valid) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d smp_in_valid %h", $time, smp_in_valid);
        end
    end

    always @(rec_in_data) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d rec_in_data %h", $time, rec_in_data);
        end
    end

    always @(rec_in_valid) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d rec_in_valid %h", $time, rec_in_valid);
        end
    end

    always @(lnk_clk) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d lnk_clk %h", $time, lnk_clk);
        end
    end

    always @(lnk_rst_n) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d lnk_rst_n %h", $time, lnk_rst_n);
        end
    end

    always @(lnk_ready) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d lnk_ready %h", $time, lnk_ready);
        end
    end

    always @(test_mode) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d test_mode %h", $time, test_mode);
        end
    end

    always @(scan_en) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d scan_en %h", $time, scan_en);
        end
    end

    always @(scan_in) begin
        if (inputs != 0) begin
            $fstrobe(inputs, "%0d scan_in %h", $time, scan_in);
        end
    end

    // the bench's end, at which the replay stops
    final begin
        if (inputs != 0) begin
            $fdisplay(inputs, "%0d finish 0", $time);
            $fclose(inputs);
        end
        if (trace != 0) begin
            $fclose(trace);
        end
    end

    `undef PORT_VALUES

endmodule
