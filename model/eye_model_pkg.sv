`timescale 1ns / 1ps

package eye_model_pkg;

    // The filter size follows the default of the top's TAPS parameter, which
    // the bench cannot read.
    localparam int TAPS = 4;
    localparam int HALF = TAPS / 2;

    localparam int SLICES = 8;
    localparam int BINS = 32;
    localparam int LEVELS = 128;
    localparam int FRAME_BEATS = 2130;
    localparam int CLEAR_CYCLES = 160;
    localparam int DRAIN_CYCLES = 32;
    localparam int COUNT_MAX = 65535;
    localparam logic [63:0] ABORT_BEAT = '1;

    // Windows in core cycles where the specification leaves the timing open.
    // Stimulus must keep commands out of them.
    localparam int SWEEP_END_WINDOW = 10;
    localparam int ABORT_WINDOW = 160;
    localparam int ABORT_CLEAR_WINDOW = 2400;
    localparam int LINK_RESET_MARGIN = 12;
    localparam int DECIDE_CYCLES = 300;

    typedef enum int {
        CLEARING,
        STOPPED,
        RUNNING,
        DRAINING,
        SWEEPING
    } control_state_t;

    typedef enum int {
        OP_START = 1,
        OP_STOP = 2,
        OP_CLEAR = 3,
        OP_SWEEP = 4,
        OP_SWEEP_CLEAR = 5,
        OP_WRITE = 6
    } opcode_t;

    int unsigned failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 40) begin
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    function automatic string state_name(control_state_t state);
        case (state)
            CLEARING: return "clearing";
            STOPPED: return "stopped";
            RUNNING: return "running";
            DRAINING: return "draining";
            default: return "sweeping";
        endcase
    endfunction

    // record fields
    function automatic logic [23:0] ui_record(int start, int length);
        return {1'b0, 5'd0, length[7:0], start[9:0]};
    endfunction

    function automatic logic [23:0] command_record(int op, int address, int data);
        return {1'b1, op[2:0], address[3:0], data[15:0]};
    endfunction

    function automatic int coefficient(int f, int j);
        return int'(coef_pkg::coef(TAPS, f, j));
    endfunction

    // Independent table from the rule in the plan, with ties for the largest
    // tap going to the lower tap. Returns the number of differing entries.
    function automatic int check_coefficients();
        real pi = 3.14159265358979323846;
        int differences = 0;
        for (int f = 0; f < 32; f++) begin
            real weights [TAPS];
            int values [TAPS];
            real total = 0.0;
            int sum = 0;
            int largest = 0;
            for (int j = 0; j < TAPS; j++) begin
                real x = real'(j - (HALF - 1)) - real'(f) / 32.0;
                real s = (x == 0.0) ? 1.0 : $sin(pi * x) / (pi * x);
                real half_width = real'(TAPS) / 2.0;
                real w = (x >= half_width || x <= -half_width) ? 0.0 : 0.5 + 0.5 * $cos(pi * x / half_width);
                weights[j] = s * w;
                total += weights[j];
            end
            for (int j = 0; j < TAPS; j++) begin
                real scaled = 256.0 * weights[j] / total;
                values[j] = (scaled >= 0.0) ? $rtoi(scaled + 0.5) : -$rtoi(-scaled + 0.5);
                sum += values[j];
                if (weights[j] > weights[largest] + 1.0e-9) begin
                    largest = j;
                end
            end
            values[largest] += 256 - sum;
            for (int j = 0; j < TAPS; j++) begin
                if (values[j] != coefficient(f, j)) begin
                    differences++;
                    fail($sformatf("coefficient f=%0d j=%0d is %0d, the rule gives %0d", f, j, coefficient(f, j), values[j]));
                end
            end
        end
        return differences;
    endfunction

    function automatic int sample_of(logic [319:0] word, int index);
        return int'($signed(word[10 * index +: 10]));
    endfunction

    // one readout frame as sent
    class eye_frame;
        logic [63:0] beats [FRAME_BEATS];
        int sequence_number;
        bit clear;
        int unsigned sweep_cycle;
        int unsigned sweeping_from;
        bit eye_offered;
        int unsigned total;

        // a link reset near the first read leaves the outcome open until the
        // frame is offered or the link has been out of reset for a while
        bit undecided;
        bit released;
        int unsigned undecided_from;
        int unsigned decide_at;
    endclass

    class eye_model;

        // counters and registers
        int unsigned count [SLICES][BINS][LEVELS];
        int unsigned saturated_hits [SLICES][BINS];
        int dwell;
        int offset;
        int band_low;
        int band_high;
        int window_first;
        int window_last;

        // control
        control_state_t state;
        int remaining;
        control_state_t after_drain;
        int unsigned running_count;
        bit end_known;
        int unsigned end_hazard_from;
        int unsigned end_stopped_from;

        // header counts and flags
        int unsigned dropped;
        int unsigned rejected;
        int unsigned ignored;
        int sequence_number;
        bit abort_flag;

        // frames the link must still send, oldest first
        eye_frame frames [$];
        eye_frame sweep_frame;

        // records of the previous cycle wait for the next word
        bit have_previous;
        int unsigned previous_cycle;
        logic [319:0] previous_word;
        bit previous_valid;
        logic [191:0] previous_records;
        logic [7:0] previous_lanes;
        logic [319:0] older_word;
        bit older_valid;

        // statistics for the bench
        int unsigned dispatched;
        int unsigned running_cycles;
        int unsigned accepted_commands;
        bit in_reset;
        bit check_stimulus = 1;
        int unsigned aborts_decided;
        int unsigned waits_decided;
        bit link_seen;
        bit link_down;
        int unsigned link_reset_at;
        int unsigned link_release_at;

        function new();
            reset();
        endfunction

        function void reset();
            foreach (count[i, b, l]) begin
                count[i][b][l] = 0;
            end
            foreach (saturated_hits[i, b]) begin
                saturated_hits[i][b] = 0;
            end
            dwell = 64;
            offset = 0;
            band_low = 60;
            band_high = 67;
            window_first = 0;
            window_last = 31;
            state = CLEARING;
            remaining = CLEAR_CYCLES;
            after_drain = STOPPED;
            running_count = 0;
            end_known = 0;
            dropped = 0;
            rejected = 0;
            ignored = 0;
            sequence_number = 0;
            abort_flag = 0;
            frames.delete();
            sweep_frame = null;
            have_previous = 0;
            previous_valid = 0;
            older_valid = 0;
            in_reset = 1;
        endfunction

        function int unsigned saturate_count(int unsigned value);
            return (value < COUNT_MAX) ? value + 1 : COUNT_MAX;
        endfunction

        // one core port cycle as driven, called after its edge
        function void core_cycle(int unsigned cycle, bit active, logic [319:0] word, bit word_valid,
                                 logic [191:0] records, logic [7:0] lanes);
            if (have_previous) begin
                process(previous_cycle, older_word, older_valid, previous_word, previous_valid,
                        word, active && word_valid, previous_records, previous_lanes);
            end
            if (!active) begin
                if (!in_reset) begin
                    reset();
                end
                return;
            end
            in_reset = 0;
            older_word = previous_word;
            older_valid = have_previous && previous_valid;
            have_previous = 1;
            previous_cycle = cycle;
            previous_word = word;
            previous_valid = word_valid;
            previous_records = records;
            previous_lanes = lanes;
        endfunction

        // state of the cycle being processed
        function control_state_t current_state(int unsigned cycle, output bit hazard);
            hazard = 0;
            if (sweep_frame != null) begin
                if (sweep_frame.undecided && sweep_frame.released && cycle >= sweep_frame.decide_at) begin
                    int unsigned stopped_from = sweep_frame.undecided_from
                                                + (sweep_frame.clear ? ABORT_CLEAR_WINDOW : ABORT_WINDOW);
                    abort_flag = 1;
                    end_known = 1;
                    end_hazard_from = cycle;
                    end_stopped_from = (stopped_from > cycle) ? stopped_from : cycle;
                    frames.delete(0);
                    sweep_frame = null;
                    aborts_decided++;
                end
                else if (sweep_frame.undecided && cycle >= sweep_frame.undecided_from + DRAIN_CYCLES) begin
                    hazard = 1;
                end
            end
            if (state == SWEEPING && end_known) begin
                if (cycle >= end_stopped_from) begin
                    state = STOPPED;
                    end_known = 0;
                end
                else if (cycle >= end_hazard_from) begin
                    hazard = 1;
                end
            end
            return state;
        endfunction

        function void process(int unsigned cycle, logic [319:0] earlier, bit earlier_valid,
                              logic [319:0] word, bit word_valid, logic [319:0] later, bit later_valid,
                              logic [191:0] records, logic [7:0] lanes);
            bit hazard;
            control_state_t now = current_state(cycle, hazard);
            int command_lane = -1;
            int phase = 0;
            if (now == RUNNING) begin
                int effective = (dwell == 0) ? 1 : dwell;
                phase = (running_count / effective) % 8;
            end

            // records of this cycle
            for (int lane = 0; lane < 8; lane++) begin
                logic [23:0] record = records[24 * lane +: 24];
                if (!lanes[lane]) begin
                    continue;
                end
                if (record[23]) begin
                    if (command_lane < 0) begin
                        command_lane = lane;
                    end
                    else begin
                        ignored = saturate_count(ignored);
                    end
                end
                else if (now != RUNNING) begin
                    dropped = saturate_count(dropped);
                end
                else begin
                    dispatch(lane, record, phase, earlier, earlier_valid, word, word_valid, later, later_valid);
                end
            end

            // command of the lowest lane
            if (command_lane >= 0) begin
                logic [23:0] record = records[24 * command_lane +: 24];
                if (hazard && check_stimulus) begin
                    fail($sformatf("stimulus: command in cycle %0d, inside an open window at the end of a sweep", cycle));
                end
                command(cycle, now, int'(record[22:20]), int'(record[19:16]), record[15:0]);
            end
            else begin
                advance(now);
            end
            if (now == RUNNING) begin
                running_count++;
                running_cycles++;
            end
        endfunction

        function void advance(control_state_t now);
            if (now == CLEARING || now == DRAINING) begin
                remaining--;
                if (remaining == 0) begin
                    state = (now == CLEARING) ? STOPPED : after_drain;
                end
            end
        endfunction

        function void command(int unsigned cycle, control_state_t now, int op, int address, logic [15:0] data);
            bit accepted = 0;
            case (op)
                OP_START: begin
                    if (now == STOPPED) begin
                        accepted = 1;
                        state = RUNNING;
                        running_count = 0;
                    end
                end
                OP_STOP: begin
                    if (now == RUNNING) begin
                        accepted = 1;
                        state = DRAINING;
                        remaining = DRAIN_CYCLES;
                        after_drain = STOPPED;
                    end
                end
                OP_CLEAR: begin
                    if (now == STOPPED) begin
                        accepted = 1;
                        clear_counters();
                        state = CLEARING;
                        remaining = CLEAR_CYCLES;
                    end
                end
                OP_SWEEP, OP_SWEEP_CLEAR: begin
                    if (now == STOPPED || now == RUNNING) begin
                        accepted = 1;
                        sweep(cycle, op == OP_SWEEP_CLEAR, now == RUNNING);
                        if (now == RUNNING) begin
                            state = DRAINING;
                            remaining = DRAIN_CYCLES;
                            after_drain = SWEEPING;
                        end
                        else begin
                            state = SWEEPING;
                        end
                    end
                end
                OP_WRITE: begin
                    if (now == STOPPED && address <= 3) begin
                        accepted = 1;
                        write_register(address, data);
                    end
                end
                default: begin
                end
            endcase
            if (accepted) begin
                accepted_commands++;
            end
            else begin
                ignored = saturate_count(ignored);
                advance(now);
            end
        endfunction

        function void write_register(int address, logic [15:0] data);
            case (address)
                0: dwell = int'(data);
                1: offset = int'($signed(data[9:0]));
                2: begin
                    band_low = int'(data[6:0]);
                    band_high = int'(data[14:8]);
                end
                default: begin
                    window_first = int'(data[4:0]);
                    window_last = int'(data[12:8]);
                end
            endcase
        endfunction

        function void clear_counters();
            foreach (count[i, b, l]) begin
                count[i][b][l] = 0;
            end
            foreach (saturated_hits[i, b]) begin
                saturated_hits[i][b] = 0;
            end
        endfunction

        // window check and the four points of one UI
        function void dispatch(int lane, logic [23:0] record, int phase,
                               logic [319:0] earlier, bit earlier_valid, logic [319:0] word, bit word_valid,
                               logic [319:0] later, bit later_valid);
            int start_sample = int'(record[9:5]);
            int fraction = int'(record[4:0]);
            int length = int'(record[17:10]);
            int first = start_sample - (HALF - 1);
            int last = first + TAPS + 4;
            bit valid = word_valid;
            if (first < 0) begin
                valid &= earlier_valid;
            end
            if (last > 31) begin
                valid &= later_valid;
            end
            if (length < 112 || length > 160 || !valid) begin
                rejected = saturate_count(rejected);
                return;
            end
            dispatched++;
            for (int k = 0; k < 4; k++) begin
                int level = point_level(start_sample, fraction, length, phase, k, earlier, word, later);
                int bin = 8 * k + phase;
                if (count[lane][bin][level] == COUNT_MAX) begin
                    saturated_hits[lane][bin]++;
                end
                count[lane][bin][level] = saturate_count(count[lane][bin][level]);
            end
        endfunction

        function int point_level(int start_sample, int fraction, int length, int phase, int k,
                                 logic [319:0] earlier, logic [319:0] word, logic [319:0] later);
            int q = phase + 8 * k;
            int position = fraction + (q * length) / 32;
            int o = position >> 5;
            int f = position & 31;
            int accumulator = 0;
            int y;
            int v;
            int level;
            for (int j = 0; j < TAPS; j++) begin
                int index = start_sample - (HALF - 1) + o + j;
                int sample;
                if (index < 0) begin
                    sample = sample_of(earlier, index + 32);
                end
                else if (index > 31) begin
                    sample = sample_of(later, index - 32);
                end
                else begin
                    sample = sample_of(word, index);
                end
                accumulator += coefficient(f, j) * sample;
            end
            y = (accumulator + 128) >>> 8;
            v = y + offset;
            level = (v >>> 3) + 64;
            if (level < 0) begin
                level = 0;
            end
            if (level > 127) begin
                level = 127;
            end
            return level;
        endfunction

        function int unsigned bin_sum(int bin, int level);
            int unsigned sum = 0;
            for (int i = 0; i < SLICES; i++) begin
                sum += count[i][bin][level];
            end
            return sum;
        endfunction

        // frame at the sweep command
        function void sweep(int unsigned cycle, bit clear, bit from_running);
            eye_frame frame = new();
            int unsigned sums [BINS][LEVELS];
            int unsigned level_sum [LEVELS];
            int unsigned crossing [BINS];
            int unsigned total = 0;
            int beat = 0;
            foreach (sums[b, l]) begin
                sums[b][l] = bin_sum(b, l);
                total += sums[b][l];
            end
            for (int l = 0; l < LEVELS; l++) begin
                level_sum[l] = 0;
                if (window_first <= window_last) begin
                    for (int b = window_first; b <= window_last; b++) begin
                        level_sum[l] += sums[b][l];
                    end
                end
            end
            for (int b = 0; b < BINS; b++) begin
                crossing[b] = 0;
                if (band_low <= band_high) begin
                    for (int l = band_low; l <= band_high; l++) begin
                        crossing[b] += sums[b][l];
                    end
                end
            end

            frame.beats[beat++] = {6'd0, clear, abort_flag, sequence_number[7:0], ignored[15:0], rejected[15:0], dropped[15:0]};
            for (int l = 0; l < LEVELS; l++) begin
                for (int m = 0; m < 16; m++) begin
                    frame.beats[beat++] = {sums[2 * m + 1][l], sums[2 * m][l]};
                end
                if (l % 2 == 1) begin
                    frame.beats[beat++] = {level_sum[l], level_sum[l - 1]};
                end
            end
            for (int m = 0; m < 16; m++) begin
                frame.beats[beat++] = {crossing[2 * m + 1], crossing[2 * m]};
            end
            frame.beats[beat++] = {23'd0, clear, sequence_number[7:0], total};

            frame.sequence_number = sequence_number;
            frame.clear = clear;
            frame.sweep_cycle = cycle;
            frame.sweeping_from = cycle + 1 + (from_running ? DRAIN_CYCLES : 0);
            frame.eye_offered = 0;
            frame.total = total;
            frame.undecided = 0;

            // a link reset shortly before may reach the sweep at its first read
            if (link_seen && link_reset_at + LINK_RESET_MARGIN > frame.sweeping_from) begin
                frame.undecided = 1;
                frame.undecided_from = link_reset_at;
                frame.released = !link_down;
                frame.decide_at = link_release_at + DECIDE_CYCLES;
            end
            frames.push_back(frame);
            sweep_frame = frame;

            sequence_number = (sequence_number + 1) % 256;
            abort_flag = 0;
            dropped = 0;
            rejected = 0;
            ignored = 0;
            if (clear) begin
                clear_counters();
            end
        endfunction

        // the link took the trailer of the oldest frame
        function void trailer_taken(int unsigned cycle);
            if (frames.size() > 0) begin
                if (frames[0] == sweep_frame) begin
                    end_known = 1;
                    end_hazard_from = cycle + 2;
                    end_stopped_from = cycle + SWEEP_END_WINDOW + 1;
                    sweep_frame = null;
                end
                void'(frames.pop_front());
            end
        endfunction

        // The link reset was asserted in core cycle `cycle`. Returns 1 when it
        // aborts the frame in progress, which then leaves the queue.
        function bit link_reset(int unsigned cycle);
            eye_frame frame;
            link_seen = 1;
            link_reset_at = cycle;
            link_down = 1;
            if (in_reset || sweep_frame == null) begin
                return 0;
            end
            frame = sweep_frame;
            if (frame.eye_offered) begin
                abort_flag = 1;
                end_known = 1;
                end_hazard_from = cycle + DRAIN_CYCLES;
                end_stopped_from = cycle + (frame.clear ? ABORT_CLEAR_WINDOW : ABORT_WINDOW);
                sweep_frame = null;
                frames.delete(0);
                return 1;
            end
            if (cycle + LINK_RESET_MARGIN > frame.sweeping_from) begin
                frame.undecided = 1;
                frame.released = 0;
                frame.undecided_from = cycle;
            end
            return 0;
        endfunction

        function void link_released(int unsigned cycle);
            link_down = 0;
            link_release_at = cycle;
            if (sweep_frame != null && sweep_frame.undecided) begin
                sweep_frame.released = 1;
                sweep_frame.decide_at = cycle + DECIDE_CYCLES;
            end
        endfunction

        // the frame of an undecided sweep is offered, so the sweep waited
        function void waited();
            if (sweep_frame != null && sweep_frame.undecided) begin
                sweep_frame.undecided = 0;
                waits_decided++;
            end
        endfunction

        function bit undecided();
            if (sweep_frame == null) begin
                return 0;
            end
            return sweep_frame.undecided;
        endfunction

        // a link reset now would fall between the start of sweeping and the
        // first eye beat, where its outcome depends on the first read
        function bit link_reset_hazard(int unsigned cycle);
            if (in_reset || sweep_frame == null) begin
                return 0;
            end
            return !sweep_frame.eye_offered && cycle + LINK_RESET_MARGIN > sweep_frame.sweeping_from;
        endfunction

        function bit in_end_window();
            return state == SWEEPING && end_known;
        endfunction

        function eye_frame oldest();
            return (frames.size() > 0) ? frames[0] : null;
        endfunction

    endclass

    // Judges every beat taken on the link against the model's frames and
    // the reset rules of the link.
    class link_checker;
        eye_model model;
        eye_frame frame;
        int index;
        bit open;

        // after a core reset
        eye_frame residual;
        int residual_index;
        bit residual_open;
        realtime core_reset_time;
        realtime residual_limit;
        realtime residual_latest;

        int unsigned beats_taken;
        int unsigned frames_done;
        logic [63:0] last_header;
        logic [63:0] last_trailer;
        int unsigned aborts_seen;

        function new(eye_model model);
            this.model = model;
            frame = null;
            index = 0;
            open = 0;
            residual = null;
            residual_open = 0;
            beats_taken = 0;
            residual_latest = 0.0;
            frames_done = 0;
            aborts_seen = 0;
        endfunction

        function void core_reset(realtime now, realtime link_period, bit link_in_reset);
            if (link_in_reset) begin
                residual = null;
                residual_open = 0;
            end
            else if (frame != null) begin
                residual = frame;
                residual_index = index;
                residual_open = open;
            end
            else begin
                residual = model.oldest();
                residual_index = 0;
                residual_open = 0;
            end
            core_reset_time = now;
            // Two link periods through the synchronizer and one for the read
            // side to reset.
            residual_limit = now + 3.0 * link_period;
            frame = null;
            index = 0;
            open = 0;
        endfunction

        // With both resets together the core reset ends the sweep anyway, so
        // the model is not asked whether the link reset aborted it.
        function void link_reset(int unsigned cycle, bit with_core);
            if (!with_core) begin
                void'(model.link_reset(cycle));
            end
            frame = null;
            index = 0;
            open = 0;
            residual = null;
            residual_open = 0;
        endfunction

        // a beat is offered in this link cycle
        function void offered();
            if (residual == null && frame != null && index >= 1) begin
                frame.eye_offered = 1;
            end
            if (residual == null && frame == null) begin
                model.waited();
            end
        endfunction

        function string beat_name(int beat);
            if (beat == 0) return "header";
            if (beat == FRAME_BEATS - 1) return "trailer";
            if (beat >= 2113) return $sformatf("crossing beat %0d", beat - 2113);
            begin
                int position = (beat - 1) % 33;
                int pair = (beat - 1) / 33;
                if (position == 32) return $sformatf("level beat of levels %0d and %0d", 2 * pair, 2 * pair + 1);
                return $sformatf("eye beat of level %0d, bins %0d and %0d", 2 * pair + position / 16, 2 * (position % 16), 2 * (position % 16) + 1);
            end
        endfunction

        // a beat taken, with the time it was first offered
        function void taken(logic [63:0] data, bit last, realtime offered_at, int unsigned cycle);
            beats_taken++;
            if (residual != null) begin
                if (residual_index < FRAME_BEATS && data == residual.beats[residual_index]
                    && last == (residual_index == FRAME_BEATS - 1)) begin
                    if (offered_at > residual_limit) begin
                        fail($sformatf("beat %0d of the frame open at the core reset was offered %0t ps after it",
                                       residual_index, offered_at - core_reset_time));
                    end
                    if (offered_at - core_reset_time > residual_latest) begin
                        residual_latest = offered_at - core_reset_time;
                    end
                    residual_index++;
                    residual_open = (residual_index < FRAME_BEATS);
                    if (!residual_open) begin
                        residual = null;
                    end
                    return;
                end
                if (data == ABORT_BEAT && last) begin
                    if (!residual_open) begin
                        fail("abort beat although no frame was open at the core reset");
                    end
                    aborts_seen++;
                    residual = null;
                    residual_open = 0;
                    return;
                end
                if (residual_open) begin
                    fail($sformatf("expected the abort beat or beat %0d of the open frame after the core reset, got %h last %b",
                                   residual_index, data, last));
                end
                residual = null;
                residual_open = 0;
            end
            if (frame == null) begin
                frame = model.oldest();
                index = 0;
                if (frame == null) begin
                    fail($sformatf("beat %h taken with no frame expected", data));
                    return;
                end
            end
            if (data != frame.beats[index] || last != (index == FRAME_BEATS - 1)) begin
                fail($sformatf("frame %0d %s (beat %0d): got %h last %b, expected %h last %b",
                               frame.sequence_number, beat_name(index), index, data, last,
                               frame.beats[index], index == FRAME_BEATS - 1));
            end
            if (index == 0) begin
                last_header = data;
            end
            index++;
            open = 1;
            if (index == FRAME_BEATS) begin
                frames_done++;
                last_trailer = data;
                model.trailer_taken(cycle);
                frame = null;
                index = 0;
                open = 0;
            end
        endfunction

    endclass

endpackage
