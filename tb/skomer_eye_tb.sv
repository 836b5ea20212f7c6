`timescale 1ns / 1ps

module skomer_eye_tb;

    import eye_model_pkg::*;

    logic clk = 0;
    logic lnk_clk = 0;
    logic rst_n = 1;
    logic lnk_rst_n = 1;
    logic [319:0] smp_in_data = '0;
    logic smp_in_valid = 0;
    logic [191:0] rec_in_data = '0;
    logic [7:0] rec_in_valid = '0;
    logic [319:0] smp_out_data;
    logic smp_out_valid;
    logic [63:0] lnk_data;
    logic lnk_valid;
    logic lnk_last;
    logic lnk_ready = 0;
    logic test_mode = 0;
    logic scan_en = 0;
    logic [19:0] scan_in = '0;
    logic [19:0] scan_out;

    skomer_eye dut (
        .clk(clk),
        .rst_n(rst_n),
        .smp_in_data(smp_in_data),
        .smp_in_valid(smp_in_valid),
        .rec_in_data(rec_in_data),
        .rec_in_valid(rec_in_valid),
        .smp_out_data(smp_out_data),
        .smp_out_valid(smp_out_valid),
        .lnk_clk(lnk_clk),
        .lnk_rst_n(lnk_rst_n),
        .lnk_data(lnk_data),
        .lnk_valid(lnk_valid),
        .lnk_last(lnk_last),
        .lnk_ready(lnk_ready),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    eye_model model = new();
    link_checker receiver = new(model);

    string test_name = "workload";
    int seed = 1;
    real period_ns = 0.941;
    real link_period_ns = 2.0;
    int period_ps = 941;
    realtime clk_rise = 0.0;
    realtime lnk_rise = 0.0;

    // clocks
    initial begin
        int high_ps;
        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        forever begin
            #(real'(high_ps) / 1000.0) clk = 1;
            #(real'(period_ps - high_ps) / 1000.0) clk = 0;
        end
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        #(0.31 + 0.137 * (seed % 7));
        forever begin
            #(link_period_ns / 2.0) lnk_clk = ~lnk_clk;
        end
    end

    // core edges
    int unsigned cycle = 0;
    int core_high = 0;
    bit core_active [16];
    bit core_seen_reset = 0;
    int unsigned core_release_edge = 0;
    int unsigned link_reset_cycle = 0;

    always @(posedge clk) begin
        cycle++;
        clk_rise = $realtime;
        core_high = rst_n ? core_high + 1 : 0;
        core_active[cycle % 16] = (core_high >= 3);
        if (!rst_n) begin
            core_seen_reset = 1;
        end
    end

    function automatic bit active_at(int unsigned edge_number);
        return core_active[edge_number % 16];
    endfunction

    function automatic bit near_edge(realtime t, realtime last_rise, real period);
        real r = t - last_rise;
        r = r - period * $floor(r / period);
        return (r < 0.06) || (r > period - 0.06);
    endfunction

    // stimulus state
    typedef enum int {
        TRAFFIC_NONE,
        TRAFFIC_WORKLOAD,
        TRAFFIC_RANDOM,
        TRAFFIC_REGIONS
    } traffic_t;

    typedef enum int {
        SAMPLES_NRZ,
        SAMPLES_RANDOM,
        SAMPLES_REGIONS,
        SAMPLES_MIXED
    } samples_t;

    typedef struct {
        int unsigned target;
        int lane;
        logic [23:0] record;
    } scheduled_t;

    traffic_t traffic = TRAFFIC_NONE;
    samples_t samples = SAMPLES_NRZ;
    int record_percent = 50;
    int bad_length_percent = 0;
    int invalid_percent = 0;
    int lane_period [8] = '{1, 1, 1, 1, 1, 1, 1, 1};
    int region_percent [8] = '{100, 100, 100, 100, 100, 100, 100, 100};
    int region_values [$];
    int region_value_a = 0;
    int region_value_b = 0;
    bit lanes_enabled [8] = '{1, 1, 1, 1, 1, 1, 1, 1};
    bit lanes_rejected [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    bit lanes_unknown [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int forced_invalid = 0;
    bit invalid_at [int unsigned];
    scheduled_t scheduled [$];
    int unsigned driven_up_to = 0;
    int unsigned traffic_count = 0;

    logic [319:0] driven_data [16];
    bit driven_valid [16];
    event cycle_done;

    // nrz source
    bit prbs [127];
    int drift = 0;
    int drift_direction = 1;

    initial begin
        logic [6:0] state;
        state = 7'h5a;
        for (int i = 0; i < 127; i++) begin
            prbs[i] = state[6];
            state = {state[5:0], state[6] ^ state[5]};
        end
        for (int i = 0; i < 16; i++) begin
            core_active[i] = 0;
            driven_data[i] = '0;
            driven_valid[i] = 0;
        end
    end

    function automatic int clip_sample(int value);
        if (value > 511) return 511;
        if (value < -512) return -512;
        return value;
    endfunction

    function automatic real nrz_level(int unsigned bit_index);
        return prbs[bit_index % 127] ? 285.0 : -270.0;
    endfunction

    // UI boundaries sit at the start positions of the workload records.
    function automatic logic [319:0] nrz_word(int unsigned target);
        logic [319:0] word;
        real pi = 3.14159265358979;
        for (int j = 0; j < 32; j++) begin
            real x = real'(j) - real'(drift) / 32.0;
            int slot = $rtoi($floor(x / 4.0));
            real d = x - 4.0 * slot;
            int unsigned index = 8 * target + slot + 8;
            real here = nrz_level(index);
            real value = here;
            int noise = int'($urandom % 13) - 6;
            if (d < 0.8) begin
                real previous = nrz_level(index - 1);
                value = previous + (here - previous) * (0.5 + 0.5 * $sin(pi / 2.0 * d / 0.8));
            end
            else if (d > 3.2) begin
                real next = nrz_level(index + 1);
                value = here + (next - here) * (0.5 + 0.5 * $sin(pi / 2.0 * (d - 4.0) / 0.8));
            end
            word[10 * j +: 10] = 10'(clip_sample($rtoi(value) + noise));
        end
        return word;
    endfunction

    function automatic logic [319:0] random_word();
        logic [319:0] word;
        for (int j = 0; j < 32; j++) begin
            word[10 * j +: 10] = 10'($urandom);
        end
        return word;
    endfunction

    function automatic logic [319:0] region_word();
        logic [319:0] word;
        if (region_values.size() > 0) begin
            region_value_a = region_values[$urandom % region_values.size()];
            region_value_b = region_values[$urandom % region_values.size()];
        end
        for (int j = 0; j < 32; j++) begin
            word[10 * j +: 10] = 10'((j < 16) ? region_value_a : region_value_b);
        end
        return word;
    endfunction

    function automatic int random_length();
        int bad [7] = '{0, 1, 100, 111, 161, 170, 255};
        if (bad_length_percent > 0 && ($urandom % 100) < bad_length_percent) begin
            return bad[$urandom % 7];
        end
        return 112 + int'($urandom % 49);
    endfunction

    function automatic void generate_cycle(int unsigned target, output logic [319:0] word, output bit word_valid,
                                           output logic [191:0] records, output logic [7:0] lanes);
        records = '0;
        lanes = '0;
        word_valid = 1;
        if (invalid_at.exists(target)) begin
            word_valid = 0;
            invalid_at.delete(target);
        end
        else if (forced_invalid > 0) begin
            word_valid = 0;
            forced_invalid--;
        end
        else if (invalid_percent > 0 && ($urandom % 100) < invalid_percent) begin
            word_valid = 0;
        end
        if ((traffic_count % 24) == 0) begin
            if (drift == 31) drift_direction = -1;
            if (drift == 0) drift_direction = 1;
            drift += drift_direction;
        end
        case (samples)
            SAMPLES_RANDOM: word = random_word();
            SAMPLES_REGIONS: word = region_word();
            SAMPLES_MIXED: word = ($urandom % 4 == 0) ? random_word() : nrz_word(target);
            default: word = nrz_word(target);
        endcase
        for (int lane = 0; lane < 8; lane++) begin
            logic [23:0] record;
            bit present = 0;
            case (traffic)
                TRAFFIC_WORKLOAD: begin
                    present = 1;
                    record = ui_record(128 * lane + drift, 128);
                end
                TRAFFIC_RANDOM: begin
                    present = ($urandom % 100) < record_percent;
                    record = ui_record(int'($urandom % 1024), random_length());
                end
                TRAFFIC_REGIONS: begin
                    present = (traffic_count % lane_period[lane]) == 0 && ($urandom % 100) < region_percent[lane];
                    record = ui_record(((lane < 4) ? 4 : 20) * 32 + int'($urandom % 32), 112 + int'($urandom % 49));
                end
                default: begin
                end
            endcase
            if (lanes_rejected[lane]) begin
                present = 1;
                record = ui_record(int'($urandom % 1024), 200);
            end
            if (lanes_unknown[lane]) begin
                present = 1;
                record = command_record(7, 0, 0);
            end
            if (present && lanes_enabled[lane]) begin
                records[24 * lane +: 24] = record;
                lanes[lane] = 1;
            end
        end
        if (traffic != TRAFFIC_NONE) begin
            traffic_count++;
        end
    endfunction

    // pass-through, checked in every port cycle
    int unsigned pass_checked = 0;

    function automatic void check_pass_through();
        int unsigned e = cycle;
        bit all_active;
        if (e < 4 || !core_seen_reset) begin
            return;
        end
        all_active = active_at(e - 3) && active_at(e - 2) && active_at(e - 1) && active_at(e);
        if (!all_active) begin
            if (smp_out_valid !== 1'b0) begin
                fail($sformatf("smp_out_valid is 1 in port cycle %0d, within reset or the 4 cycles after it", e + 1));
            end
        end
        else if (rst_n) begin
            pass_checked++;
            if (smp_out_valid !== driven_valid[(e - 3) % 16] || smp_out_data !== driven_data[(e - 3) % 16]) begin
                fail($sformatf("pass-through in port cycle %0d: valid %b data %h, expected valid %b data %h of cycle %0d",
                               e + 1, smp_out_valid, smp_out_data, driven_valid[(e - 3) % 16],
                               driven_data[(e - 3) % 16], e - 3));
            end
        end
    endfunction

    // core driver
    logic [191:0] last_records = '0;
    logic [7:0] last_lanes = '0;

    always @(negedge clk) begin
        int unsigned target;
        logic [319:0] word;
        bit word_valid;
        logic [191:0] records;
        logic [7:0] lanes;

        if (cycle > 0) begin
            model.core_cycle(cycle, active_at(cycle), driven_data[cycle % 16], driven_valid[cycle % 16],
                             last_records, last_lanes);
        end
        check_pass_through();

        target = cycle + 1;
        generate_cycle(target, word, word_valid, records, lanes);
        for (int i = scheduled.size() - 1; i >= 0; i--) begin
            if (scheduled[i].target == target) begin
                records[24 * scheduled[i].lane +: 24] = scheduled[i].record;
                lanes[scheduled[i].lane] = 1;
                scheduled.delete(i);
            end
            else if (scheduled[i].target < target) begin
                fail($sformatf("stimulus: record for cycle %0d scheduled too late", scheduled[i].target));
                scheduled.delete(i);
            end
        end
        smp_in_data = word;
        smp_in_valid = word_valid;
        rec_in_data = records;
        rec_in_valid = lanes;
        driven_data[target % 16] = word;
        driven_valid[target % 16] = word_valid;
        last_records = records;
        last_lanes = lanes;
        driven_up_to = target;
        -> cycle_done;
    end

    // link side
    typedef enum int {
        READY_ALWAYS,
        READY_RANDOM,
        READY_STALL,
        READY_BEFORE_TRAILER,
        READY_ONE
    } ready_t;

    ready_t ready_mode = READY_ALWAYS;
    int ready_percent = 70;
    int unsigned link_cycle = 0;
    int link_high = 0;
    bit link_active = 0;
    bit link_seen_reset = 0;
    bit observed_valid = 0;
    logic [63:0] observed_data = '0;
    bit observed_last = 0;
    realtime observed_time = 0.0;
    bit pending = 0;
    logic [63:0] pending_data = '0;
    bit pending_last = 0;
    realtime offered_at = 0.0;
    int unsigned takes = 0;
    realtime last_take_time = 0.0;
    int stall_cycles = 0;

    always @(negedge lnk_clk) begin
        observed_valid = (lnk_valid === 1'b1);
        observed_data = lnk_data;
        observed_last = (lnk_last === 1'b1);
        observed_time = $realtime;
        case (ready_mode)
            READY_ALWAYS: lnk_ready = 1;
            READY_RANDOM: lnk_ready = ($urandom % 100) < ready_percent;
            READY_BEFORE_TRAILER: lnk_ready = !(observed_valid && observed_last);
            READY_ONE: lnk_ready = 1;
            default: lnk_ready = 0;
        endcase
    end

    always @(posedge lnk_clk) begin
        bit was_active;
        was_active = link_active;
        link_cycle++;
        lnk_rise = $realtime;
        link_high = lnk_rst_n ? link_high + 1 : 0;
        link_active = (link_high >= 3);
        if (!lnk_rst_n) begin
            link_seen_reset = 1;
        end
        if (!link_active) begin
            if (observed_valid && was_active == 0 && link_seen_reset && link_cycle > 2) begin
                fail($sformatf("lnk_valid is 1 in link cycle %0d while the link side is in reset", link_cycle));
            end
            pending = 0;
        end
        else if (link_seen_reset) begin
            if (pending && (!observed_valid || observed_data !== pending_data || observed_last != pending_last)) begin
                fail($sformatf("offered beat %h last %b changed to valid %b data %h last %b before it was taken",
                               pending_data, pending_last, observed_valid, observed_data, observed_last));
            end
            if (observed_valid && !pending) begin
                offered_at = observed_time;
            end
            if (observed_valid) begin
                receiver.offered();
            end

            // a frame in progress is offered without waiting for lnk_ready
            if (!lnk_ready && !observed_valid && receiver.frame != null && receiver.residual == null) begin
                stall_cycles++;
                if (stall_cycles == 40) begin
                    fail($sformatf("no beat offered for 40 link cycles of a stall after beat %0d of frame %0d",
                                   receiver.index, receiver.frame.sequence_number));
                end
            end
            else begin
                stall_cycles = 0;
            end
            if (observed_valid && lnk_ready) begin
                receiver.taken(observed_data, observed_last, offered_at, cycle);
                takes++;
                last_take_time = $realtime;
                pending = 0;
                if (ready_mode == READY_ONE) begin
                    ready_mode = READY_STALL;
                end
            end
            else begin
                pending = observed_valid;
                pending_data = observed_data;
                pending_last = observed_last;
            end
        end
    end

    function automatic bit link_in_reset();
        return !lnk_rst_n || link_high < 3;
    endfunction

    // scenario helpers
    task automatic cycles(int n);
        repeat (n) @(cycle_done);
    endtask

    function automatic int unsigned next_cycle();
        return driven_up_to + 1;
    endfunction

    function automatic void schedule(int unsigned target, int lane, logic [23:0] record);
        scheduled_t entry;
        entry.target = target;
        entry.lane = lane;
        entry.record = record;
        scheduled.push_back(entry);
    endfunction

    function automatic void schedule_command(int unsigned target, int op, int address = 0, int data = 0, int lane = 0);
        schedule(target, lane, command_record(op, address, data));
    endfunction

    // one command in the next driven cycle
    task automatic command(int op, int address = 0, int data = 0, int lane = 0);
        schedule_command(next_cycle(), op, address, data, lane);
        cycles(1);
    endtask

    task automatic write_register(int address, int data);
        command(OP_WRITE, address, data);
    endtask

    // wait until the model has processed a cycle in the given state
    task automatic wait_state(control_state_t wanted, int limit = 20000);
        int waited = 0;
        while (model.state != wanted || model.end_known || model.in_reset) begin
            cycles(1);
            waited++;
            if (waited > limit) begin
                fail($sformatf("timeout waiting for state %s, model is in %s", state_name(wanted), state_name(model.state)));
                finish();
            end
        end
    endtask

    // stop a running block and wait for stopped from any state
    task automatic settle(int limit = 15000);
        cycles(2);
        if (model.state == RUNNING && !model.in_reset) begin
            command(OP_STOP);
        end
        wait_state(STOPPED, limit);
    endtask

    task automatic wait_frames(int unsigned count, int limit = 30000);
        int waited = 0;
        while (receiver.frames_done < count) begin
            cycles(1);
            waited++;
            if (waited > limit) begin
                fail($sformatf("timeout waiting for frame %0d, %0d beats of frame %0d taken",
                               count, receiver.index, count));
                finish();
            end
        end
    endtask

    task automatic wait_beats(int count, int limit = 30000);
        int waited = 0;
        while (receiver.index < count) begin
            cycles(1);
            waited++;
            if (waited > limit) begin
                fail($sformatf("timeout waiting for beat %0d of the frame", count));
                finish();
            end
        end
    endtask

    task automatic wait_offered_trailer(int limit = 30000);
        int waited = 0;
        while (!(receiver.index == FRAME_BEATS - 1 && pending)) begin
            cycles(1);
            waited++;
            if (waited > limit) begin
                fail("timeout waiting for the trailer to be offered");
                finish();
            end
        end
    endtask

    // wait until the model has processed this many running cycles
    task automatic wait_running(int unsigned count);
        while (model.running_count < count) begin
            cycles(1);
        end
    endtask

    // sweep and read the whole frame
    task automatic sweep_frame(bit clear);
        int unsigned done = receiver.frames_done;
        command(clear ? OP_SWEEP_CLEAR : OP_SWEEP);
        wait_frames(done + 1);
        wait_state(STOPPED);
    endtask

    // resets keep both ends off the rising edges of the clocks they reset
    task automatic reset_pulse(bit core, bit link, realtime length);
        while ((core && (near_edge($realtime, clk_rise, period_ps / 1000.0)
                         || near_edge($realtime + length, clk_rise, period_ps / 1000.0)))
               || (link && (near_edge($realtime, lnk_rise, link_period_ns)
                            || near_edge($realtime + length, lnk_rise, link_period_ns)))) begin
            #0.013;
        end
        if (link) begin
            link_reset_cycle = cycle;
            lnk_rst_n = 0;
            receiver.link_reset(cycle, core);
        end
        if (core) begin
            rst_n = 0;
            receiver.core_reset($realtime, link_period_ns, link_in_reset());
        end
        #(length);
        if (core) begin
            rst_n = 1;
            core_release_edge = cycle + 1;
        end
        if (link) begin
            lnk_rst_n = 1;
            model.link_released(cycle);
        end
    endtask

    // link reset held from one call to the next, off the edges of lnk_clk
    task automatic hold_link(bit held);
        while (near_edge($realtime, lnk_rise, link_period_ns)) begin
            #0.013;
        end
        if (held) begin
            link_reset_cycle = cycle;
            lnk_rst_n = 0;
            receiver.link_reset(cycle, 0);
        end
        else begin
            lnk_rst_n = 1;
            model.link_released(cycle);
        end
    endtask

    // An aborted sweep stays sweeping for 32 cycles after the abort, so a
    // start just before then must be ignored.
    task automatic probe_abort();
        int unsigned target = link_reset_cycle + DRAIN_CYCLES - 2;
        if (next_cycle() > target) begin
            fail("stimulus: the abort probe comes too late");
        end
        schedule_command(target, OP_START);
    endtask

    task automatic power_up();
        #0.2;
        reset_pulse(1, 1, 30.0);
        wait_state(STOPPED);
    endtask

    function automatic void set_random_registers();
        int dwell = 1 + int'($urandom % 9);
        int offset = int'($urandom % 161) - 80;
        int low = int'($urandom % 100);
        int first = int'($urandom % 24);
        schedule_command(next_cycle(), OP_WRITE, 0, dwell, 0);
        schedule_command(next_cycle() + 1, OP_WRITE, 1, offset & 'h03ff, 1);
        schedule_command(next_cycle() + 2, OP_WRITE, 2, ((low + int'($urandom % 28)) << 8) | low, 2);
        schedule_command(next_cycle() + 3, OP_WRITE, 3, ((first + int'($urandom % 8)) << 8) | first, 3);
    endfunction

    task automatic finish();
        if (scheduled.size() != 0) begin
            fail($sformatf("%0d scheduled records never driven", scheduled.size()));
        end
        $display("latest beat of a frame open at a core reset first offered %0.3f ns after it", receiver.residual_latest);
        $display("summary: %0d frames, %0d beats taken, %0d abort beats, %0d UIs dispatched in %0d running cycles, %0d pass-through cycles checked",
                 receiver.frames_done, receiver.beats_taken, receiver.aborts_seen, model.dispatched,
                 model.running_cycles, pass_checked);
        if (failures == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL (%0d failures)", failures);
        end
        $finish;
    endtask

    // sustained 8.5 Gb/s, eight UIs of 4.0 samples a cycle
    task automatic test_workload();
        longint unsigned figure;
        traffic = TRAFFIC_WORKLOAD;
        samples = SAMPLES_NRZ;
        ready_mode = READY_ALWAYS;
        power_up();
        command(OP_START);
        cycles(8192);
        sweep_frame(0);
        if (model.dispatched != 8 * model.running_cycles - 1) begin
            fail($sformatf("workload: %0d UIs dispatched in %0d running cycles", model.dispatched, model.running_cycles));
        end
        // The sweep command takes one lane of the last running cycle, so one UI
        // of the stream is not sent and the figure is rounded to the nearest.
        figure = (longint'(receiver.last_trailer[31:0]) * 1000 + 2 * longint'(model.running_cycles))
                 / (4 * longint'(model.running_cycles));
        $display("FIGURE ui_per_kcycle %0d", figure);
    endtask

    // update-loop hazards
    task automatic test_hazard();
        int differences = check_coefficients();
        int dwells [5] = '{2, 3, 5, 7, 8};
        $display("coefficient table of %0d taps: %0d entries differ from the rule", TAPS, differences);
        print_directed_case();
        ready_mode = READY_ALWAYS;
        power_up();

        // dwell 1 steps the phase every cycle, so four lanes of one word are
        // updated in consecutive cycles
        traffic = TRAFFIC_REGIONS;
        samples = SAMPLES_REGIONS;
        region_values = '{-200, -197, -192, 100, 300};
        lane_period = '{1, 1, 1, 1, 1, 1, 1, 1};
        write_register(0, 1);
        command(OP_START);
        cycles(400);
        command(OP_STOP);
        wait_state(STOPPED);

        // hits 1 to 4 cycles apart, across every phase step
        lane_period = '{1, 2, 3, 4, 1, 2, 3, 4};
        foreach (dwells[i]) begin
            write_register(0, dwells[i]);
            command(OP_START);
            cycles(8 * dwells[i] * 5 + int'($urandom % 16));
            command(OP_STOP);
            wait_state(STOPPED);
        end
        region_values = '{-200};
        write_register(0, 4);
        command(OP_START);
        cycles(200);
        command(OP_STOP);
        wait_state(STOPPED);
        sweep_frame(1);

        // random samples and UIs at every position, phase and length
        traffic = TRAFFIC_RANDOM;
        samples = SAMPLES_MIXED;
        record_percent = 85;
        write_register(0, 2);
        write_register(1, 'h03f6);
        command(OP_START);
        cycles(700);
        sweep_frame(0);
    endtask

    // every lane of every bank of slice 0 driven past 65,535, a counter of
    // each other slice past it, and the three header counts past theirs
    task automatic test_saturate();
        int saturate_dwell = 52000;
        int periods [4][8] = '{'{1, 7, 1, 1, 5, 1, 1, 1},
                               '{1, 1, 1, 1, 2, 2, 2, 2},
                               '{1, 2, 2, 2, 1, 1, 2, 2},
                               '{1, 2, 2, 2, 2, 2, 1, 1}};
        int least_hits = COUNT_MAX;
        ready_mode = READY_ALWAYS;
        power_up();
        traffic = TRAFFIC_RANDOM;
        record_percent = 100;
        cycles(8200);

        // every counter of six slices past 16,384, with varied low bits and
        // sums of the eight slices past 98,304
        traffic = TRAFFIC_REGIONS;
        samples = SAMPLES_REGIONS;
        region_values = '{-120};
        region_percent = '{99, 99, 99, 99, 99, 99, 88, 85};
        write_register(0, 17000);
        command(OP_START);
        cycles(8 * 17000);
        command(OP_STOP);
        wait_state(STOPPED);

        // The bins of p = 0 to 3 are lanes 0 to 3 of the four banks. Slice 0
        // takes a UI in every cycle and passes 65,535 in each phase, the other
        // slices in the one phase where their period is 1, and the sums of
        // p = 1 to 3 pass 393,216. Lanes 2, 3 and 5 to 7 drive the rejected
        // and ignored counts past theirs in p = 0.
        region_percent = '{100, 100, 100, 100, 100, 100, 100, 100};
        write_register(0, saturate_dwell);
        command(OP_START);
        wait_state(RUNNING);
        for (int phase = 0; phase < 4; phase++) begin
            lane_period = periods[phase];
            lanes_rejected = '{0, 0, phase == 0, phase == 0, 0, 0, 0, 0};
            lanes_unknown = '{0, 0, 0, 0, 0, phase == 0, phase == 0, phase == 0};

            // hits 4 to 1 cycles apart on the saturated counters of slice 0
            wait_running((phase + 1) * saturate_dwell - 1210);
            for (int period = 4; period >= 1; period--) begin
                lane_period[0] = period;
                cycles(300);
            end
        end
        command(OP_STOP);
        wait_state(STOPPED);
        lane_period = periods[0];
        lanes_enabled = '{1, 1, 0, 0, 1, 0, 0, 0};

        // the saturated counter keeps 65,535 under hits 1 to 4 cycles apart
        // from the start of a run
        for (int period = 4; period >= 1; period--) begin
            lane_period[0] = period;
            command(OP_START);
            cycles(40);
            command(OP_STOP);
            wait_state(STOPPED);
        end
        sweep_frame(0);
        $display("saturate: bin 0 level 49 holds %0d in slice 0 and %0d summed, header %h",
                 model.count[0][0][49], model.bin_sum(0, 49), receiver.last_header);
        if (model.count[0][0][49] != COUNT_MAX || receiver.last_header[47:0] != 48'hffff_ffff_ffff) begin
            fail("saturate: the stimulus did not saturate the counter and the counts");
        end

        // lanes at 65,535 and hit again, of the 16 in bins of p = 0 to 3
        for (int slice = 0; slice < SLICES; slice++) begin
            int held = 0;
            for (int phase = 0; phase < 4; phase++) begin
                for (int bank = 0; bank < 4; bank++) begin
                    int bin = 8 * bank + phase;
                    if (model.count[slice][bin][49] == COUNT_MAX && model.saturated_hits[slice][bin] > 0) begin
                        held++;
                        if (slice == 0 && model.saturated_hits[slice][bin] < least_hits) begin
                            least_hits = model.saturated_hits[slice][bin];
                        end
                    end
                end
            end
            $display("saturate: slice %0d holds 65,535 in %0d lanes", slice, held);
            if ((slice == 0) ? (held != 16) : (held == 0)) begin
                fail($sformatf("saturate: slice %0d holds 65,535 in %0d lanes", slice, held));
            end
        end
        $display("saturate: each lane of slice 0 hit at least %0d times at 65,535, bin 4 level 49 sums to %0d",
                 least_hits, model.bin_sum(4, 49));
    endtask

    // every command in every state
    task automatic test_commands();
        int unsigned t;
        traffic = TRAFFIC_RANDOM;
        samples = SAMPLES_MIXED;
        record_percent = 40;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        #0.2;
        reset_pulse(1, 1, 30.0);
        while (model.in_reset) begin
            cycles(1);
        end

        // clearing after reset accepts nothing
        cycles(5);
        for (int op = 0; op < 8; op++) begin
            command(op, 1, 'h0020);
        end
        t = next_cycle();
        for (int lane = 0; lane < 8; lane++) begin
            schedule_command(t, lane + 1, 0, 0, lane);
        end
        wait_state(STOPPED);

        // stopped ignores unknown opcodes, unknown addresses and stop
        command(0);
        command(7, 2, 'h1234);
        command(OP_STOP);
        for (int address = 4; address < 16; address++) begin
            command(OP_WRITE, address, 'hffff);
        end

        // several commands in one cycle, where only the lowest lane counts
        t = next_cycle();
        schedule_command(t, OP_WRITE, 0, 3, 2);
        schedule_command(t, OP_START, 0, 0, 5);
        schedule(t, 0, ui_record(10 * 32, 130));
        schedule_command(t + 1, 7, 0, 0, 0);
        schedule_command(t + 1, OP_START, 0, 0, 1);
        schedule_command(t + 1, OP_CLEAR, 0, 0, 6);
        schedule_command(t + 2, OP_WRITE, 1, 'hfc28, 0);
        for (int lane = 1; lane < 8; lane++) begin
            schedule_command(t + 2, (lane % 5) + 1, 1, 0, lane);
        end
        cycles(4);

        // unused data bits are ignored
        write_register(2, 'h8000 | (90 << 8) | 'h0080 | 20);
        write_register(3, 'he000 | (20 << 8) | 'h00e0 | 5);

        // start, with records in its own cycle still dropped
        t = next_cycle();
        schedule_command(t, OP_START, 0, 0, 3);
        schedule(t, 0, ui_record(2 * 32, 130));
        schedule(t, 7, ui_record(20 * 32 + 5, 150));
        cycles(1);

        // running accepts only stop and sweep
        cycles(100);
        command(OP_START);
        command(OP_CLEAR);
        command(OP_WRITE, 1, 'h0100);
        command(0);
        command(7);
        command(OP_WRITE, 12, 0);
        cycles(100);

        // stop in the lower lane wins over sweep, and the register write in
        // the next cycle finds the block draining
        t = next_cycle();
        schedule_command(t, OP_STOP, 0, 0, 3);
        schedule_command(t, OP_SWEEP, 0, 0, 4);
        schedule_command(t + 1, OP_WRITE, 1, 'h0300);
        for (int op = 0; op < 8; op++) begin
            schedule_command(t + 2 + 3 * op, op, 1, 'h0010);
        end
        schedule_command(t + 32, OP_START);
        schedule_command(t + 33, OP_WRITE, 1, (-100) & 'h03ff);
        schedule_command(t + 34, OP_START);
        cycles(300);

        // sweep with clear from running, commands in draining and sweeping,
        // and a stalled link
        t = next_cycle();
        schedule_command(t, OP_SWEEP_CLEAR);
        for (int op = 0; op < 8; op++) begin
            schedule_command(t + 1 + 3 * op, op, 1, 'h0040);
        end
        schedule_command(t + 32, OP_START);
        schedule_command(t + 33, OP_START);
        for (int lane = 0; lane < 4; lane++) begin
            schedule_command(t + 34, lane + 3, 2, 'h0101, lane);
        end
        cycles(40);
        wait_beats(300);
        ready_mode = READY_STALL;
        for (int op = 0; op < 8; op++) begin
            cycles(120);
            command(op, 0, 'h0001);
        end
        ready_mode = READY_RANDOM;
        wait_frames(1);
        wait_state(STOPPED);

        // empty band and window, the offset at its negative end, dwell 0
        write_register(2, (10 << 8) | 100);
        write_register(3, (3 << 8) | 25);
        write_register(1, 'h0200);
        write_register(0, 0);
        samples = SAMPLES_RANDOM;
        command(OP_START);
        cycles(300);
        command(OP_STOP);
        wait_state(STOPPED);
        sweep_frame(0);

        // clear, with commands in the last clearing cycle and the first stopped one
        t = next_cycle();
        schedule_command(t, OP_CLEAR);
        schedule_command(t + 1, OP_START);
        schedule_command(t + 160, OP_START);
        schedule_command(t + 161, OP_WRITE, 1, 'h01ff);
        schedule_command(t + 162, OP_WRITE, 2, (127 << 8));
        schedule_command(t + 163, OP_WRITE, 3, (31 << 8));
        schedule_command(t + 164, OP_START);
        cycles(170);
        samples = SAMPLES_MIXED;
        cycles(300);

        // the block is sweeping until the link takes the trailer, however
        // long the link stalls before it
        begin
            int unsigned done = receiver.frames_done;
            command(OP_SWEEP);
            wait_beats(FRAME_BEATS - 20);
            ready_mode = READY_STALL;
            cycles(150);
            command(OP_START);
            cycles(40);
            command(OP_WRITE, 1, 'h0050);
            cycles(40);
            command(OP_CLEAR);
            ready_mode = READY_RANDOM;
            wait_frames(done + 1);
            wait_state(STOPPED);
        end
    endtask

    // windows that touch an invalid word
    task automatic test_invalid();
        int unsigned u;
        traffic = TRAFFIC_RANDOM;
        samples = SAMPLES_MIXED;
        record_percent = 70;
        bad_length_percent = 15;
        invalid_percent = 8;
        ready_mode = READY_ALWAYS;
        power_up();
        command(OP_START);
        repeat (10) begin
            cycles(100);
            forced_invalid = 1 + int'($urandom % 3);
        end

        // every start sample against an invalid previous, current and next word
        traffic = TRAFFIC_NONE;
        invalid_percent = 0;
        for (int round = 0; round < 4; round++) begin
            u = next_cycle() + 2;
            invalid_at[u] = 1;
            for (int lane = 0; lane < 8; lane++) begin
                int start = (8 * round + lane) * 32 + int'($urandom % 32);
                schedule(u - 1, lane, ui_record(start, 112 + int'($urandom % 49)));
                schedule(u, lane, ui_record(start, 112 + int'($urandom % 49)));
                schedule(u + 1, lane, ui_record(start, 112 + int'($urandom % 49)));
            end
            cycles(6);
        end

        // both lengths at the limits
        for (int lane = 0; lane < 8; lane++) begin
            schedule(next_cycle(), lane, ui_record(12 * 32, (lane < 4) ? 111 + lane : 157 + lane));
        end
        cycles(10);
        command(OP_STOP);
        wait_state(STOPPED);
        sweep_frame(0);
    endtask

    // core reset alone, in mid-traffic and mid-sweep
    task automatic test_reset_core();
        int unsigned first;
        int unsigned aborts;
        traffic = TRAFFIC_RANDOM;
        samples = SAMPLES_MIXED;
        record_percent = 50;
        ready_mode = READY_ALWAYS;
        power_up();
        write_register(0, 5);
        write_register(1, 30);
        write_register(2, (80 << 8) | 40);
        command(OP_START);
        cycles(300);

        // reset in mid-traffic, with accesses at the first cycles after it
        reset_pulse(1, 0, 45.0);
        first = core_release_edge + 2;
        schedule(first - 1, 2, ui_record(5 * 32, 128));
        schedule(first, 3, ui_record(6 * 32, 128));
        schedule_command(first, OP_START, 0, 0, 4);
        schedule_command(first + 159, OP_START, 0, 0, 0);
        schedule_command(first + 160, OP_START, 0, 0, 0);
        schedule(first + 161, 1, ui_record(7 * 32 + 3, 128));
        cycles(600);

        // reset in mid-sweep while the link takes beats
        command(OP_SWEEP);
        wait_beats(500);
        cycles(int'($urandom % 7));
        reset_pulse(1, 0, 30.0);
        wait_state(STOPPED);

        // reset in mid-frame with the link stalled: the offered beat stays,
        // then one abort beat closes the frame
        aborts = receiver.aborts_seen;
        command(OP_START);
        cycles(200);
        command(OP_SWEEP);
        wait_beats(700);
        ready_mode = READY_STALL;
        cycles(200);
        reset_pulse(1, 0, 25.0);
        cycles(400);
        ready_mode = READY_ALWAYS;
        cycles(20);
        if (receiver.aborts_seen != aborts + 1) begin
            fail("no abort beat after the core reset in mid-frame");
        end

        // a clean next frame
        wait_state(STOPPED);
        command(OP_START);
        cycles(300);
        sweep_frame(0);
    endtask

    // link reset alone, in mid-traffic and mid-sweep
    task automatic test_reset_link();
        traffic = TRAFFIC_RANDOM;
        samples = SAMPLES_MIXED;
        record_percent = 50;
        ready_mode = READY_ALWAYS;
        power_up();
        write_register(0, 3);
        write_register(1, 'h03e0);
        command(OP_START);
        cycles(300);

        // in mid-traffic, accumulation goes on
        reset_pulse(0, 1, 30.0);
        cycles(200);

        // in mid-sweep without clear, with the link ready in its first cycle
        command(OP_SWEEP);
        wait_beats(400);
        reset_pulse(0, 1, 25.0);
        probe_abort();
        wait_state(STOPPED);

        // in mid-sweep with clear: the rest is zeroed unsent
        command(OP_START);
        cycles(300);
        command(OP_SWEEP_CLEAR);
        wait_beats(1000);
        reset_pulse(0, 1, 25.0);
        probe_abort();
        wait_state(STOPPED, 5000);

        // after the trailer entered the buffer and before the link took it
        command(OP_START);
        cycles(300);
        ready_mode = READY_BEFORE_TRAILER;
        command(OP_SWEEP_CLEAR);
        wait_offered_trailer();
        cycles(50);
        reset_pulse(0, 1, 25.0);
        probe_abort();
        ready_mode = READY_ALWAYS;
        wait_state(STOPPED, 5000);

        // At the first read a link reset may let the sweep wait and send its
        // whole frame or abort it. Either way the block is still sweeping 30
        // cycles later. The latest resets come first, so a sweep that a reset
        // meets at its first read follows an aborted sweep and not a whole
        // frame, and a sweep without clear comes second, so that what it
        // leaves shows in the next frame instead of being zeroed.
        for (int delay = 5; delay >= -4; delay--) begin
            for (int clear = 1; clear >= 0; clear--) begin
                int unsigned t;
                command(OP_START);
                cycles(100);
                command(OP_STOP);
                wait_state(STOPPED);
                t = next_cycle() + 6;
                schedule_command(t, clear ? OP_SWEEP_CLEAR : OP_SWEEP);
                while (int'(cycle) < int'(t) + delay) begin
                    @(posedge clk);
                end
                #(real'($urandom % period_ps) / 1000.0);
                reset_pulse(0, 1, 25.0);
                probe_abort();
                begin
                    int unsigned waits = model.waits_decided;
                    string kind = clear ? "sweep with clear" : "sweep";
                    string outcome;
                    while (model.undecided()) begin
                        cycles(1);
                    end
                    outcome = (model.waits_decided != waits) ? "waited" : "aborted";
                    $display("link reset %0d cycles after a %s command: %s", delay, kind, outcome);
                end
                wait_state(STOPPED);
            end
        end
        $display("link reset at the first read: %0d sweeps waited, %0d aborted", model.waits_decided, model.aborts_decided);

        // Sweeps commanded while the link is held in reset wait and send their
        // whole frame after the release, which moves over consecutive cycles
        // around the command and, for the last four, some 300 cycles after it.
        // A reset lasts at least 20 ns, so the shortest begins 26 cycles
        // before the command.
        for (int step = 0; step < 20; step++) begin
            int lead [4] = '{26, 60, 170, 400};
            int release_delay = (step < 16) ? step / 2 - 3 : step + 280;
            bit clear = step % 2;
            int unsigned done = receiver.frames_done;
            int unsigned t;
            command(OP_START);
            cycles(100 + step * 7);
            command(OP_STOP);
            wait_state(STOPPED);

            // reset, command, release
            hold_link(1);
            t = next_cycle() + lead[(step + step / 4) % 4];
            schedule_command(t, clear ? OP_SWEEP_CLEAR : OP_SWEEP);
            while (int'(cycle) < int'(t) + release_delay) begin
                @(posedge clk);
            end
            #(real'($urandom % period_ps) / 1000.0);
            hold_link(0);

            // the whole frame, and with clear zeroed counters in the next one
            wait_frames(done + 1);
            wait_state(STOPPED);
        end

        // and the counters were cleared behind the last
        command(OP_START);
        cycles(200);
        sweep_frame(0);
    endtask

    // a random action that the model's state allows
    task automatic random_action();
        int pick = int'($urandom % 100);
        cycles(20 + int'($urandom % 300));
        if (model.in_reset || model.in_end_window() || (model.state == SWEEPING && receiver.index > FRAME_BEATS - 200)) begin
            return;
        end
        case (model.state)
            STOPPED: begin
                if (pick < 55) command(OP_START);
                else if (pick < 62) command(OP_SWEEP);
                else if (pick < 66) command(OP_SWEEP_CLEAR);
                else if (pick < 80) command(OP_CLEAR);
                else set_random_registers();
            end
            RUNNING: begin
                if (pick < 45) command(OP_STOP);
                else if (pick < 55) command(OP_SWEEP);
                else command(int'($urandom % 8), int'($urandom % 6), int'($urandom));
            end
            default: command(int'($urandom % 8), int'($urandom % 6), int'($urandom));
        endcase
    endtask

    task automatic kind_reset(int kind, realtime length);
        while ((kind != 0) && model.link_reset_hazard(cycle + 1)) begin
            cycles(1);
        end
        reset_pulse(kind != 1, kind != 0, length);
    endtask

    // minimum-length resets
    task automatic test_reset_min();
        traffic = TRAFFIC_RANDOM;
        samples = SAMPLES_MIXED;
        record_percent = 50;
        ready_mode = READY_RANDOM;
        ready_percent = 75;
        power_up();
        set_random_registers();
        cycles(5);

        // from random start states
        for (int kind = 0; kind < 3; kind++) begin
            repeat (2 + int'($urandom % 3)) begin
                random_action();
            end
            #(real'($urandom % 941) / 1000.0);
            kind_reset((kind + seed) % 3, 20.0);
        end

        // in each cycle of a transfer through the readout buffer, with the
        // seed choosing the even or the odd delays
        for (int step = 0; step < 36; step++) begin
            int delay = 2 * (step / 3) + (seed + 1) % 2;
            int kind = step % 3;
            bit clear = (step % 17) == 8;
            int unsigned takes_before;
            settle();
            if (($urandom % 2) == 0) begin
                set_random_registers();
                cycles(5);
            end
            command(OP_START);
            cycles(60 + int'($urandom % 40));
            command(clear ? OP_SWEEP_CLEAR : OP_SWEEP);
            ready_mode = READY_ALWAYS;
            wait_beats(4);

            // Every other core reset meets a link that takes a beat every
            // cycle, so the last beats read before the read side resets show.
            if (kind == 0 && (step / 3) % 2 == 1) begin
                wait_beats(40);
            end
            else begin
                ready_mode = READY_STALL;
                cycles(60);
                takes_before = takes;
                ready_mode = READY_ONE;
                while (takes == takes_before) begin
                    cycles(1);
                end
            end
            cycles(delay);
            #(real'($urandom % period_ps) / 1000.0);
            reset_pulse(kind != 1, kind != 0, 20.0);
            if (kind == 1) begin
                probe_abort();
            end
            ready_mode = READY_RANDOM;
        end

        settle();
        command(OP_START);
        cycles(200);
        sweep_frame(0);
    endtask

    // expected beats of a small directed case, to check the model by hand
    task automatic print_directed_case();
        eye_model directed = new();
        logic [319:0] word;
        logic [191:0] records = '0;
        for (int j = 0; j < 32; j++) begin
            word[10 * j +: 10] = 10'(j * 8 - 100);
        end
        for (int c = 0; c < 162; c++) begin
            directed.core_cycle(c + 1, 1, word, 1, '0, '0);
        end
        directed.core_cycle(163, 1, word, 1, 192'(command_record(OP_START, 0, 0)), 8'h01);
        records[23:0] = ui_record(10 * 32 + 8, 128);
        directed.core_cycle(164, 1, word, 1, records, 8'h01);
        directed.core_cycle(165, 1, word, 1, '0, '0);
        directed.core_cycle(166, 1, word, 1, 192'(command_record(OP_SWEEP, 0, 0)), 8'h01);
        directed.core_cycle(167, 1, word, 1, '0, '0);
        $display("directed: samples 8j - 100, one UI at sample 10 + 8/32, length 128, p = 0");
        for (int k = 0; k < 4; k++) begin
            $display("directed: point %0d level %0d", k, directed.point_level(10, 8, 128, 0, k, word, word, word));
        end
        $display("directed: header  %h", directed.frames[0].beats[0]);
        for (int l = 0; l < LEVELS; l++) begin
            for (int m = 0; m < 16; m++) begin
                logic [63:0] beat = directed.frames[0].beats[1 + (l / 2) * 33 + (l % 2) * 16 + m];
                if (beat != 0) begin
                    $display("directed: level %0d bins %0d,%0d beat %h", l, 2 * m, 2 * m + 1, beat);
                end
            end
        end
        for (int pair = 0; pair < 64; pair++) begin
            logic [63:0] beat = directed.frames[0].beats[1 + pair * 33 + 32];
            if (beat != 0) begin
                $display("directed: level beat of levels %0d,%0d %h", 2 * pair, 2 * pair + 1, beat);
            end
        end
        $display("directed: crossing beats 0 to 2 %h %h %h", directed.frames[0].beats[2113],
                 directed.frames[0].beats[2114], directed.frames[0].beats[2115]);
        $display("directed: trailer %h", directed.frames[0].beats[FRAME_BEATS - 1]);
    endtask

    initial begin
        int watchdog_us;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        case (test_name)
            "saturate": watchdog_us = 420;
            "workload": watchdog_us = 40;
            "reset_link": watchdog_us = 250;
            default: watchdog_us = 60;
        endcase
        fork
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
                finish();
            end
        join_none
        $display("test %s seed %0d, clk %0d ps", test_name, seed, period_ps);
        case (test_name)
            "workload": test_workload();
            "hazard": test_hazard();
            "saturate": test_saturate();
            "commands": test_commands();
            "invalid": test_invalid();
            "reset_core": test_reset_core();
            "reset_link": test_reset_link();
            "reset_min": test_reset_min();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        if (receiver.residual != null && receiver.residual_open) begin
            fail("a frame open at a core reset was never closed by an abort beat");
        end
        if (receiver.frame != null) begin
            fail($sformatf("frame %0d left open after %0d beats", receiver.frame.sequence_number, receiver.index));
        end
        if (model.frames.size() != 0) begin
            fail($sformatf("%0d frames expected but never sent", model.frames.size()));
        end
        finish();
    end

endmodule
