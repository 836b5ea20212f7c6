--- a/tb/skomer_eye_tb.sv
+++ b/tb/skomer_eye_tb.sv
@@ -48,6 +48,7 @@
     link_checker receiver = new(model);
 
     string test_name = "workload";
+    string revision_name = "base";
     int seed = 1;
     real period_ns = 0.941;
     real link_period_ns = 2.0;
@@ -108,7 +109,8 @@
         TRAFFIC_NONE,
         TRAFFIC_WORKLOAD,
         TRAFFIC_RANDOM,
-        TRAFFIC_REGIONS
+        TRAFFIC_REGIONS,
+        TRAFFIC_FILL
     } traffic_t;
 
     typedef enum int {
@@ -143,6 +145,30 @@
     int unsigned driven_up_to = 0;
     int unsigned traffic_count = 0;
 
+    // Saturation fills. Each lane sends fill_count UIs, one a cycle, after
+    // fill_wait cycles. Witness lanes send a UI a cycle from witness_from on,
+    // each cycle at the next level from WITNESS_LEVEL.
+    localparam int FILL_LEVEL = 49;
+    localparam int WITNESS_LEVEL = 70;
+    localparam int FILL_FIRST = 40000;
+    localparam int SATURATING = 65535;
+    localparam int PHASE_DWELL = 32769;
+
+    int fill_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    int fill_wait [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    int fill_sample [8] = '{4, 4, 4, 4, 4, 4, 4, 4};
+    int unsigned fill_end [8];
+    bit witness_lanes [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    int unsigned witness_from = 0;
+    int witness_cycles = 0;
+
+    // With island set, region a keeps its value only at ISLAND_SAMPLE and is
+    // random elsewhere. A UI at start sample ISLAND_SAMPLE - k with fraction 0
+    // and length 128 takes point k from that sample alone, so only bank k
+    // counts at FILL_LEVEL every time.
+    localparam int ISLAND_SAMPLE = 8;
+    bit island = 0;
+
     logic [319:0] driven_data [16];
     bit driven_valid [16];
     event cycle_done;
@@ -217,6 +243,9 @@
         end
         for (int j = 0; j < 32; j++) begin
             word[10 * j +: 10] = 10'((j < 16) ? region_value_a : region_value_b);
+            if (island && j < 16 && j != ISLAND_SAMPLE) begin
+                word[10 * j +: 10] = 10'(int'($urandom % 801) - 400);
+            end
         end
         return word;
     endfunction
@@ -245,6 +274,9 @@
         else if (invalid_percent > 0 && ($urandom % 100) < invalid_percent) begin
             word_valid = 0;
         end
+        if (traffic == TRAFFIC_FILL && target >= witness_from && target < witness_from + witness_cycles) begin
+            region_value_b = level_value(WITNESS_LEVEL + int'(target - witness_from));
+        end
         if ((traffic_count % 24) == 0) begin
             if (drift == 31) drift_direction = -1;
             if (drift == 0) drift_direction = 1;
@@ -272,6 +304,19 @@
                     present = (traffic_count % lane_period[lane]) == 0 && ($urandom % 100) < region_percent[lane];
                     record = ui_record(((lane < 4) ? 4 : 20) * 32 + int'($urandom % 32), 112 + int'($urandom % 49));
                 end
+                TRAFFIC_FILL: begin
+                    if (fill_wait[lane] > 0) begin
+                        fill_wait[lane]--;
+                    end
+                    else if (fill_count[lane] > 0) begin
+                        present = 1;
+                        fill_count[lane]--;
+                    end
+                    if (witness_lanes[lane] && target >= witness_from && target < witness_from + witness_cycles) begin
+                        present = 1;
+                    end
+                    record = ui_record(fill_sample[lane] * 32, 128);
+                end
                 default: begin
                 end
             endcase
@@ -791,6 +836,20 @@
         if (model.count[0][0][49] != COUNT_MAX || receiver.last_header[47:0] != 48'hffff_ffff_ffff) begin
             fail("saturate: the stimulus did not saturate the counter and the counts");
         end
+        if (receiver.last_header[58] != (model.revision == REVISION_STOP)) begin
+            fail($sformatf("saturate: header status bit %b", receiver.last_header[58]));
+        end
+
+        // In revision stop every write ends three cycles after the first
+        // saturation, so only the lanes hit in those cycles hold 65,535.
+        if (model.revision == REVISION_STOP) begin
+            $display("saturate: first saturating write at the end of cycle %0d, %0d saturating writes, the stop held back %0d updates",
+                     model.first_saturation, model.saturations, model.gated);
+            if (model.gated == 0) begin
+                fail("saturate: the stop held back no update");
+            end
+            return;
+        end
 
         // lanes at 65,535 and hit again, of the 16 in bins of p = 0 to 3
         for (int slice = 0; slice < SLICES; slice++) begin
@@ -1277,6 +1336,496 @@
         sweep_frame(0);
     endtask
 
+    // a sample value that every point of a window in one region quantizes
+    // to this level, with the offset at 0
+    function automatic int level_value(int level);
+        return 8 * (level - 64) + 4;
+    endfunction
+
+    // the sum of one bin and level in the last frame taken
+    function automatic int unsigned received_sum(int bin, int level);
+        logic [63:0] beat = receiver.received[1 + (level / 2) * 33 + (level % 2) * 16 + bin / 2];
+        return (bin % 2) ? beat[63:32] : beat[31:0];
+    endfunction
+
+    task automatic require_stop();
+        if (model.revision != REVISION_STOP) begin
+            fail($sformatf("test %s needs +revision=stop", test_name));
+            finish();
+        end
+    endtask
+
+    // Takes the fill lanes to their counts in two runs, each within phase 0
+    // under a dwell of 65,535. Lanes in region a (samples 0 to 15) count at
+    // FILL_LEVEL, in every bank or with `bank` at 0 to 3 in that bank alone,
+    // and witness lanes in region b (16 to 31) at a new level every cycle.
+    // The task returns as the second run starts, in which each lane's UIs
+    // begin waits[lane] cycles late. The witnesses run from four cycles before
+    // the last UI of lane `first`.
+    task automatic fill_start(int counts [8], int waits [8], bit witnesses [8], int first, int bank);
+        int unsigned begin_cycle;
+        traffic = TRAFFIC_FILL;
+        samples = SAMPLES_REGIONS;
+        region_values.delete();
+        region_value_a = level_value(FILL_LEVEL);
+        region_value_b = level_value(WITNESS_LEVEL);
+        witness_lanes = witnesses;
+        witness_cycles = 0;
+        island = bank >= 0;
+        for (int lane = 0; lane < 8; lane++) begin
+            fill_sample[lane] = witnesses[lane] ? 20 : (island ? ISLAND_SAMPLE - bank : 4);
+            fill_wait[lane] = 0;
+            fill_count[lane] = 0;
+        end
+        command(OP_CLEAR);
+        wait_cleared();
+        write_register(0, 'hffff);
+        command(OP_START);
+        for (int lane = 0; lane < 8; lane++) begin
+            fill_count[lane] = (counts[lane] > FILL_FIRST) ? FILL_FIRST : counts[lane];
+        end
+        cycles(FILL_FIRST);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        command(OP_START);
+        begin_cycle = next_cycle();
+        for (int lane = 0; lane < 8; lane++) begin
+            fill_count[lane] = (counts[lane] > FILL_FIRST) ? counts[lane] - FILL_FIRST : 0;
+            fill_wait[lane] = waits[lane];
+            fill_end[lane] = begin_cycle + waits[lane] + fill_count[lane] - 1;
+        end
+        witness_from = fill_end[first] - 4;
+        witness_cycles = 13;
+    endtask
+
+    // The witnesses of cycle t that the frame shows written in this bin are
+    // the lanes with t + WRITE_DELAY[lane] before the first gated write.
+    // Returns that cycle, the only one that fits every witness level.
+    function automatic int unsigned measured_stop(int bin);
+        int unsigned found = 0;
+        int fits = 0;
+        for (int unsigned gate = witness_from + WRITE_DELAY_MIN; gate <= witness_from + witness_cycles + 17; gate++) begin
+            bit all_fit = 1;
+            for (int unsigned t = witness_from; t < witness_from + witness_cycles; t++) begin
+                int expected = 0;
+                for (int lane = 0; lane < 8; lane++) begin
+                    if (witness_lanes[lane] && t + WRITE_DELAY[lane] < gate) begin
+                        expected++;
+                    end
+                end
+                if (received_sum(bin, WITNESS_LEVEL + int'(t - witness_from)) != expected) begin
+                    all_fit = 0;
+                end
+            end
+            if (all_fit) begin
+                found = gate;
+                fits++;
+            end
+        end
+        if (fits != 1) begin
+            fail($sformatf("stop: %0d cycles fit the witnesses of cycles %0d to %0d", fits, witness_from,
+                           witness_from + witness_cycles - 1));
+        end
+        return found;
+    endfunction
+
+    // the stop and the status bit are released, and a new run counts every UI
+    task automatic check_released(string after);
+        int unsigned counted;
+        if (model.state != STOPPED) begin
+            wait_state(STOPPED);
+        end
+        traffic = TRAFFIC_FILL;
+        samples = SAMPLES_REGIONS;
+        region_values.delete();
+        region_value_a = level_value(FILL_LEVEL);
+        witness_cycles = 0;
+        island = 0;
+        write_register(0, 'hffff);
+        command(OP_START);
+        fill_sample[0] = 4;
+        fill_wait[0] = 0;
+        fill_count[0] = 300;
+        cycles(300);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        sweep_frame(0);
+        counted = received_sum(0, FILL_LEVEL);
+        $display("stop: after %s the header's status bit is %0d and a run of 300 UIs counts %0d", after,
+                 receiver.last_header[58], counted);
+        if (receiver.last_header[58] !== 1'b0 || counted != 300) begin
+            fail($sformatf("stop: not released after %s", after));
+        end
+    endtask
+
+    function automatic void check_status(string frame, bit expected);
+        $display("stop: %s, header %h, status bit %0d", frame, receiver.last_header, receiver.last_header[58]);
+        if (receiver.last_header[58] !== expected) begin
+            fail($sformatf("stop: %s has status bit %0d, expected %0d", frame, receiver.last_header[58], expected));
+        end
+    endfunction
+
+    // a core reset while stopped, with an access in the first cycle after it
+    task automatic reset_with_access();
+        int unsigned first;
+        reset_pulse(1, 0, 30.0);
+        first = core_release_edge + 2;
+        schedule(first, 1, ui_record(4 * 32, 128));
+        schedule_command(first, OP_START, 0, 0, 2);
+        wait_state(STOPPED);
+    endtask
+
+    // The model takes each port cycle a cycle late, so it shows a clear
+    // accepted now only in the next cycle.
+    task automatic wait_cleared();
+        while (model.state != CLEARING) begin
+            cycles(1);
+        end
+        wait_state(STOPPED);
+    endtask
+
+    // a clear while stopped, with an access in the first cycle after it
+    task automatic clear_with_access();
+        int unsigned t = next_cycle();
+        schedule_command(t, OP_CLEAR);
+        schedule(t + 1, 1, ui_record(4 * 32, 128));
+        schedule_command(t + 1, OP_START, 0, 0, 2);
+        wait_cleared();
+    endtask
+
+    // A saturation in one bank of one slice alone, with witnesses in three
+    // other lanes, measured from the frame of a sweep while the stop holds.
+    task automatic single_saturation(int lane, int bank);
+        int counts [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+        bit witnesses [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+        int unsigned c;
+        int unsigned gate;
+        counts[lane] = SATURATING;
+        for (int i = 0; i < 3; i++) begin
+            witnesses[(lane < 4) ? 5 + i : 1 + i] = 1;
+        end
+        fill_start(counts, '{0, 0, 0, 0, 0, 0, 0, 0}, witnesses, lane, bank);
+        c = fill_end[lane] + WRITE_DELAY[lane];
+        cycles(int'(fill_end[lane] - next_cycle()) + 40);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        sweep_frame(0);
+        gate = measured_stop(8 * bank);
+        $display("stop: slice %0d bank %0d alone, UI of port cycle %0d written at the end of c = %0d, first gated write at the end of c + %0d",
+                 lane, bank, fill_end[lane], c, int'(gate - c));
+        if (gate != c + STOP_DELAY || received_sum(8 * bank, FILL_LEVEL) != COUNT_MAX) begin
+            fail($sformatf("stop: slice %0d bank %0d, first gated write at c + %0d, bin %0d level %0d sums to %0d", lane, bank,
+                           int'(gate - c), 8 * bank, FILL_LEVEL, received_sum(8 * bank, FILL_LEVEL)));
+        end
+        check_status("sweep while stopped", 1);
+    endtask
+
+    // saturations in one slice and in several, and the cycles around the stop
+    task automatic test_stop_slices();
+        int unsigned c;
+        int unsigned gate;
+        int unsigned sum;
+        int unsigned total;
+        require_stop();
+        ready_mode = READY_ALWAYS;
+        power_up();
+
+        // Slice 0 alone reaches 65,535 by hits in consecutive cycles, which the
+        // update loop merges. A run over every phase and lane while the stop
+        // holds then writes nothing, and only a clear releases the stop.
+        single_saturation(0, 0);
+        total = receiver.last_trailer[31:0];
+        traffic = TRAFFIC_RANDOM;
+        samples = SAMPLES_RANDOM;
+        record_percent = 100;
+        write_register(0, 1);
+        command(OP_START);
+        cycles(64);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        sweep_frame(0);
+        check_status("second sweep while stopped", 1);
+        $display("stop: a run over every phase while the stop holds leaves the frame total at %0d, was %0d",
+                 receiver.last_trailer[31:0], total);
+        if (receiver.last_trailer[31:0] != total) begin
+            fail("stop: a run while the stop holds changed the counters");
+        end
+        clear_with_access();
+        check_released("a clear while stopped");
+
+        // each other bank alone, in slices 1 and 4
+        single_saturation(1, 1);
+        single_saturation(4, 2);
+
+        // Slices 1 and 2 saturate in one cycle, slices 3 and 4 in the two
+        // cycles after it, and slice 5 would in the third, where its write is
+        // held back at 65,534. Bank 3 alone counts, and lanes 0, 6 and 7 are
+        // witnesses.
+        fill_start('{0, SATURATING, SATURATING, SATURATING, SATURATING, SATURATING, 0, 0}, '{0, 0, 0, 1, 1, 2, 0, 0},
+                   '{1, 0, 0, 0, 0, 0, 1, 1}, 1, 3);
+        c = fill_end[1] + WRITE_DELAY[1];
+        cycles(int'(fill_end[5] - next_cycle()) + 40);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        sweep_frame(0);
+        gate = measured_stop(24);
+        sum = received_sum(24, FILL_LEVEL);
+        for (int lane = 1; lane < 6; lane++) begin
+            $display("stop: several slices, lane %0d's last UI written at the end of c + %0d",
+                     lane, int'(fill_end[lane] + WRITE_DELAY[lane] - c));
+        end
+        $display("stop: several slices, saturating writes at the end of c = %0d to c + 2, first gated write at the end of c + %0d, bin 24 level %0d sums to %0d",
+                 c, int'(gate - c), FILL_LEVEL, sum);
+        if (gate != c + STOP_DELAY || sum != 4 * COUNT_MAX + COUNT_MAX - 1) begin
+            fail($sformatf("stop: several slices, first gated write at c + %0d, sum %0d", int'(gate - c), sum));
+        end
+        check_status("sweep while stopped", 1);
+        reset_with_access();
+        check_released("rst_n while stopped");
+    endtask
+
+    // saturations in each of the last three update cycles of a drain
+    task automatic test_stop_drain();
+        int lanes [3] = '{7, 6, 3};
+        require_stop();
+        ready_mode = READY_ALWAYS;
+        power_up();
+        for (int i = 0; i < 3; i++) begin
+            int counts [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+            int unsigned t;
+            int lane = lanes[i];
+            bit clear = (i == 1);
+            counts[lane] = SATURATING;
+            fill_start(counts, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, lane, i + 1);
+
+            // the sweep command shares the cycle of the saturating UI
+            t = fill_end[lane];
+            schedule_command(t, clear ? OP_SWEEP_CLEAR : OP_SWEEP, 0, 0, 0);
+            wait_frames(receiver.frames_done + 1, 40000);
+            wait_state(STOPPED);
+            $display("stop: drain, lane %0d's UI in the sweep's cycle %0d written at the end of t + %0d, %0d cycles before the drain's last update",
+                     lane, t, WRITE_DELAY[lane], 17 - WRITE_DELAY[lane]);
+            check_status(clear ? "sweep with clear from running" : "sweep from running", 1);
+            if (model.first_saturation != t + WRITE_DELAY[lane]) begin
+                fail("stop: drain, the model saw the saturation elsewhere");
+            end
+            case (i)
+                0: begin
+                    sweep_frame(1);
+                    check_status("sweep with clear while stopped", 1);
+                    check_released("the end of a sweep with clear while stopped");
+                end
+                1: begin
+                    check_released("the end of a sweep with clear from running");
+                end
+                default: begin
+                    sweep_frame(0);
+                    check_status("sweep while stopped", 1);
+                    clear_with_access();
+                    check_released("a clear");
+                end
+            endcase
+        end
+
+        // a sweep over counters at 65,534, and a saturating last update of a run
+        stop_flag_cases();
+    endtask
+
+    // a clear on the flag of the drain's last write, and link resets
+    task automatic test_stop_release();
+        int unsigned t;
+        require_stop();
+        ready_mode = READY_ALWAYS;
+        power_up();
+
+        // The drain's last write saturates, and a clear comes in the first
+        // stopped cycle, with an access in the cycle after it.
+        fill_start('{0, 0, 0, 0, 0, 0, 0, SATURATING}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, 7, 0);
+        t = fill_end[7];
+        schedule_command(t, OP_STOP, 0, 0, 0);
+        schedule_command(t + DRAIN_CYCLES + 1, OP_CLEAR);
+        schedule(t + DRAIN_CYCLES + 2, 1, ui_record(4 * 32, 128));
+        schedule_command(t + DRAIN_CYCLES + 2, OP_START, 0, 0, 2);
+        wait_cleared();
+        $display("stop: the stop's cycle %0d, saturating write at the end of %0d, clear in cycle %0d",
+                 t, model.first_saturation, t + DRAIN_CYCLES + 1);
+        if (model.first_saturation != t + WRITE_DELAY[7]) begin
+            fail("stop: the drain's last write did not saturate");
+        end
+        check_released("a clear in the first stopped cycle");
+
+        // A link reset aborts a sweep without clear, and the stop holds. A link
+        // reset then aborts a sweep with clear, which releases it.
+        fill_start('{0, 0, SATURATING, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, 2, 2);
+        cycles(int'(fill_end[2] - next_cycle()) + 40);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        command(OP_SWEEP);
+        wait_beats(400);
+        reset_pulse(0, 1, 25.0);
+        probe_abort();
+        wait_state(STOPPED);
+        sweep_frame(0);
+        check_status("sweep after an aborted sweep", 1);
+        if (receiver.last_header[56] !== 1'b1) begin
+            fail("stop: no abort flag after the aborted sweep");
+        end
+        command(OP_SWEEP_CLEAR);
+        wait_beats(1000);
+        reset_pulse(0, 1, 25.0);
+        probe_abort();
+        wait_state(STOPPED, 5000);
+        check_released("a sweep with clear aborted by a link reset");
+        if (receiver.last_header[56] !== 1'b1) begin
+            fail("stop: no abort flag after the aborted sweep with clear");
+        end
+
+        // A counter in lane 2 of its word saturates and is hit again in the
+        // two cycles after, and once more where the stop holds it back, just
+        // before a phase step. Under a dwell of 32,769 a run spends its cycles
+        // 65,538 to 98,306 at p = 2, and two runs give the hits.
+        command(OP_CLEAR);
+        wait_cleared();
+        traffic = TRAFFIC_FILL;
+        witness_cycles = 0;
+        island = 0;
+        write_register(0, PHASE_DWELL);
+        for (int run = 0; run < 2; run++) begin
+            command(OP_START);
+            fill_sample[5] = 4;
+            fill_wait[5] = 2 * PHASE_DWELL;
+            fill_count[5] = (run == 0) ? PHASE_DWELL : SATURATING + 3 - PHASE_DWELL;
+            cycles(3 * PHASE_DWELL + 10);
+            command(OP_STOP);
+            wait_state(STOPPED);
+        end
+        sweep_frame(0);
+        $display("stop: lane 2 of bin 2 holds %0d after hits at c to c + 3, c = %0d, %0d updates held back",
+                 received_sum(2, FILL_LEVEL), model.first_saturation, model.gated);
+        check_status("sweep after a saturation at p = 2", 1);
+        if (received_sum(2, FILL_LEVEL) != COUNT_MAX || model.gated != 4) begin
+            fail("stop: the counter at p = 2 did not hold 65,535");
+        end
+
+        // a sweep with clear flushed unsent by a link reset
+        stop_flush_case();
+    endtask
+
+    // A sweep reads counters through the update pipeline, so a read of a
+    // counter at 65,534 must set nothing. A saturating last update of a run
+    // must leave no flag behind that sets the stop again after a clear.
+    task automatic stop_flag_cases();
+        int unsigned t;
+        int unsigned sum;
+        // every bank of slice 3 at 65,534, then swept without clear while stopped
+        fill_start('{0, 0, 0, COUNT_MAX - 1, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, 3, -1);
+        cycles(int'(fill_end[3] - next_cycle()) + 40);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        sweep_frame(0);
+        check_status("sweep over counters at 65,534", 0);
+        for (int bank = 0; bank < 4; bank++) begin
+            if (received_sum(8 * bank, FILL_LEVEL) != COUNT_MAX - 1) begin
+                fail($sformatf("stop: bin %0d level %0d sums to %0d before the sweep over 65,534", 8 * bank, FILL_LEVEL,
+                               received_sum(8 * bank, FILL_LEVEL)));
+            end
+        end
+
+        // a run in slice 0 after that sweep is counted in full
+        command(OP_START);
+        fill_sample[0] = 4;
+        fill_wait[0] = 0;
+        fill_count[0] = 300;
+        cycles(300);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        sweep_frame(0);
+        sum = received_sum(0, FILL_LEVEL);
+        $display("stop: a run after a sweep over counters at 65,534 counts %0d of 300", int'(sum) - (COUNT_MAX - 1));
+        check_status("sweep after a run behind a sweep over 65,534", 0);
+        if (sum != COUNT_MAX - 1 + 300) begin
+            fail("stop: a sweep over a counter at 65,534 set the stop");
+        end
+
+        // Slice 3's UI in the cycle of the stop command is the run's last
+        // update and takes its counters to 65,535. A clear 40 cycles after the
+        // drain releases the stop, and the next run counts every UI.
+        command(OP_START);
+        t = next_cycle() + 10;
+        schedule(t, 3, ui_record(4 * 32, 128));
+        schedule_command(t, OP_STOP, 0, 0, 0);
+        cycles(int'(t - next_cycle()) + 2);
+        wait_state(STOPPED);
+        $display("stop: the run's last UI in port cycle %0d written at the end of %0d, saturating at %0d",
+                 t, t + WRITE_DELAY[3], model.first_saturation);
+        if (!model.saturated || model.first_saturation != t + WRITE_DELAY[3] || model.gated != 0) begin
+            fail("stop: the run's last update did not saturate alone");
+        end
+        cycles(40);
+        sweep_frame(0);
+        check_status("sweep after a saturating last update", 1);
+        if (received_sum(0, FILL_LEVEL) != COUNT_MAX + 300) begin
+            fail($sformatf("stop: bin 0 level %0d sums to %0d after the last update", FILL_LEVEL, received_sum(0, FILL_LEVEL)));
+        end
+        cycles(40);
+        command(OP_CLEAR);
+        wait_cleared();
+        check_released("a clear behind a saturating last update");
+    endtask
+
+    // A sweep with clear accepted while the stop holds loads its header, with
+    // the status bit set, and a link reset flushes it unsent. The end of that
+    // sweep releases the stop, so the next header shows only the abort.
+    task automatic stop_flush_case();
+        int unsigned frames;
+        int unsigned aborts;
+        int waited = 0;
+        logic [63:0] header;
+        fill_start('{0, 0, 0, 0, 0, 0, SATURATING, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, 6, 1);
+        cycles(int'(fill_end[6] - next_cycle()) + 40);
+        command(OP_STOP);
+        wait_state(STOPPED);
+        if (!model.saturated) begin
+            fail("stop: flush, the fill did not saturate");
+        end
+
+        // the link stalls, so the header stays offered until the link reset
+        frames = receiver.frames_done;
+        aborts = model.aborts_decided;
+        ready_mode = READY_STALL;
+        command(OP_SWEEP_CLEAR);
+        while (!pending) begin
+            cycles(1);
+            waited++;
+            if (waited > 2000) begin
+                fail("stop: flush, the header of the sweep with clear was never offered");
+                finish();
+            end
+        end
+        cycles(100);
+        header = model.oldest().beats[0];
+        $display("stop: flush, header %h offered and held, expected %h, status bit %0d", pending_data, header, pending_data[58]);
+        if (pending_data !== header || pending_data[58] !== 1'b1 || receiver.index != 0) begin
+            fail("stop: flush, the offered header is not the sweep's with the status bit set");
+        end
+        reset_pulse(0, 1, 25.0);
+        probe_abort();
+        ready_mode = READY_ALWAYS;
+        wait_state(STOPPED, 5000);
+        $display("stop: flush, %0d frames taken and %0d sweeps aborted since the sweep with clear",
+                 receiver.frames_done - frames, model.aborts_decided - aborts);
+        if (receiver.frames_done != frames || model.aborts_decided != aborts + 1) begin
+            fail("stop: flush, the sweep with clear was not aborted unsent");
+        end
+
+        // the next frame carries the abort flag and no saturation, and counting goes on
+        check_released("a sweep with clear flushed by a link reset");
+        check_status("sweep after the flushed sweep with clear", 0);
+        if (receiver.last_header[56] !== 1'b1) begin
+            fail("stop: flush, no abort flag in the next header");
+        end
+    endtask
+
     // expected beats of a small directed case, to check the model by hand
     task automatic print_directed_case();
         eye_model directed = new();
@@ -1322,9 +1871,19 @@
         int watchdog_us;
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("seed=%d", seed));
+        void'($value$plusargs("revision=%s", revision_name));
         void'($urandom(seed));
+        if (revision_name == "stop") begin
+            model.revision = REVISION_STOP;
+        end
+        else if (revision_name != "base") begin
+            fail($sformatf("unknown revision %s", revision_name));
+        end
         case (test_name)
             "saturate": watchdog_us = 420;
+            "stop_slices": watchdog_us = 420;
+            "stop_drain": watchdog_us = 420;
+            "stop_release": watchdog_us = 520;
             "workload": watchdog_us = 40;
             "reset_link": watchdog_us = 250;
             default: watchdog_us = 60;
@@ -1336,7 +1895,7 @@
                 finish();
             end
         join_none
-        $display("test %s seed %0d, clk %0d ps", test_name, seed, period_ps);
+        $display("test %s seed %0d, revision %s, clk %0d ps", test_name, seed, revision_name, period_ps);
         case (test_name)
             "workload": test_workload();
             "hazard": test_hazard();
@@ -1346,6 +1905,9 @@
             "reset_core": test_reset_core();
             "reset_link": test_reset_link();
             "reset_min": test_reset_min();
+            "stop_slices": test_stop_slices();
+            "stop_drain": test_stop_drain();
+            "stop_release": test_stop_release();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         if (receiver.residual != null && receiver.residual_open) begin
--- a/tb_unit/bank_update_tb.sv
+++ b/tb_unit/bank_update_tb.sv
@@ -15,6 +15,8 @@
     logic             sweep_clear = 1'b0;
     logic             sweep_valid;
     logic [63:0]      sweep_data;
+    logic             stop = 1'b0;
+    logic             saturated;
     logic [1:0]       read_enable;
     logic [6:0]       read_address;
     logic [1:0][63:0] read_data;
--- a/tb_unit/eye_slice_tb.sv
+++ b/tb_unit/eye_slice_tb.sv
@@ -7,6 +7,7 @@
     localparam int LATENCY = 4;
     localparam int REFUSED_AFTER = 8;
     localparam int LEVEL_30_SAMPLE = -272;
+    localparam int LEVEL_15_SAMPLE = -392;
     localparam int CYCLES = 40000;
 
     logic               clk = 1'b0;
@@ -21,8 +22,10 @@
     logic [9:0]         ctl_swp_addr = '0;
     logic               ctl_swp_clear = 1'b0;
     logic [9:0]         ctl_offset = '0;
+    logic               ctl_stop = 1'b0;
     logic               swp_valid;
     logic [63:0]        swp_data;
+    logic               upd_saturated;
     logic               test_mode = 1'b0;
     logic               scan_en = 1'b0;
     logic [1:0]         scan_in = '0;
@@ -177,7 +180,8 @@
         last_levels = levels;
         offered_in[now] = 1'b1;
         windows_offered++;
-        if (now >= counted_from) begin
+        // a window offered under the stop is never counted, and each test raises the stop well ahead of its windows
+        if (now >= counted_from && !ctl_stop) begin
             pending_cycle.push_back(now);
             pending_phase.push_back(phase);
             pending_levels.push_back(levels);
@@ -556,6 +560,42 @@
         sweep(1'b0);
     endtask
 
+    // A window that the stop holds back is never counted, so no answered
+    // read of its word may see it, plain or clearing, in any cycle after it.
+    task automatic test_stop_reads();
+        int window_at;
+
+        for (int clearing = 0; clearing < 2; clearing++) begin
+            for (int d = REFUSED_AFTER - 1; d <= REFUSED_AFTER + 7; d++) begin
+                ctl_stop = 1'b0;
+                pulse_clear();
+                wait_zeroed();
+                for (int n = 0; n < 3; n++) begin
+                    flat_window(LEVEL_15_SAMPLE, 4);
+                end
+                idle(40);
+                ctl_stop = 1'b1;
+                idle(30);
+                window_at = now;
+                flat_window(LEVEL_15_SAMPLE, 4);
+                idle(d - 1);
+                read_step(123, 1'(clearing));
+                idle(LATENCY + 1);
+                if (d == REFUSED_AFTER) begin
+                    if (answered_in[window_at + d + LATENCY]) begin
+                        fail($sformatf("read in t + %0d answered", d));
+                    end
+                end
+                else begin
+                    check_count($sformatf("%s of step 123 in t + %0d under the stop, bin 4",
+                                          clearing ? "clearing read" : "read", d), window_at + d, 0, 3);
+                end
+            end
+        end
+        ctl_stop = 1'b0;
+        sweep(1'b0);
+    endtask
+
     initial begin
         int limit;
         void'($value$plusargs("test=%s", test_name));
@@ -588,6 +628,9 @@
         else if (test_name == "sweep_traffic") begin
             test_sweep_traffic();
         end
+        else if (test_name == "stop_reads") begin
+            test_stop_reads();
+        end
         else begin
             fail($sformatf("unknown test %s", test_name));
         end
