`timescale 1ps / 1ps

module port_player;

    logic         clk;
    logic         rst_n;
    logic [319:0] smp_in_data;
    logic         smp_in_valid;
    logic [191:0] rec_in_data;
    logic [7:0]   rec_in_valid;
    logic [319:0] smp_out_data;
    logic         smp_out_valid;
    logic         lnk_clk;
    logic         lnk_rst_n;
    logic [63:0]  lnk_data;
    logic         lnk_valid;
    logic         lnk_last;
    logic         lnk_ready;
    logic         test_mode;
    logic         scan_en;
    logic [19:0]  scan_in;
    logic [19:0]  scan_out;

    // Inputs stay unknown until the replay's first step sets them, as in the
    // bench, where they start from their declarations.
    skomer_eye dut (.*);

    port_recorder recorder (.*);

    // inputs replayed at the times the bench set them
    initial begin
        string path;
        string line;
        string name;
        int file;
        int fields;
        int events;
        longint time_ps;
        logic [319:0] value;

        if (!$value$plusargs("port_replay=%s", path)) begin
            $fatal(1, "port replay: no +port_replay=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "port replay: cannot read %s", path);
        end
        events = 0;

        while ($fgets(line, file) > 0) begin
            if (line.substr(0, 0) == "#") begin
                continue;
            end
            fields = $sscanf(line, "%d %s %h", time_ps, name, value);
            if (fields != 3) begin
                $fatal(1, "port replay: unreadable line %s", line);
            end
            if (time_ps < $time) begin
                $fatal(1, "port replay: time %0d before %0d", time_ps, $time);
            end
            if (time_ps > $time) begin
                #(time_ps - $time);
            end
            events++;
            // a case on a string is not supported by Icarus Verilog
            if (name == "clk") begin
                clk = value[0];
            end
            else if (name == "rst_n") begin
                rst_n = value[0];
            end
            else if (name == "smp_in_data") begin
                smp_in_data = value;
            end
            else if (name == "smp_in_valid") begin
                smp_in_valid = value[0];
            end
            else if (name == "rec_in_data") begin
                rec_in_data = value[191:0];
            end
            else if (name == "rec_in_valid") begin
                rec_in_valid = value[7:0];
            end
            else if (name == "lnk_clk") begin
                lnk_clk = value[0];
            end
            else if (name == "lnk_rst_n") begin
                lnk_rst_n = value[0];
            end
            else if (name == "lnk_ready") begin
                lnk_ready = value[0];
            end
            else if (name == "test_mode") begin
                test_mode = value[0];
            end
            else if (name == "scan_en") begin
                scan_en = value[0];
            end
            else if (name == "scan_in") begin
                scan_in = value[19:0];
            end
            else if (name == "finish") begin
                $display("PORT REPLAY END %0d events, %0d clk and %0d lnk_clk cycles at %0d ps",
                         events, recorder.clk_cycle, recorder.lnk_clk_cycle, $time);
                $finish;
            end
            else begin
                $fatal(1, "port replay: unknown port %s", name);
            end
        end
        $fatal(1, "port replay: %s ends without its finish line", path);
    end

endmodule
