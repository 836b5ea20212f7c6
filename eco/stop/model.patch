--- a/model/eye_model_pkg.sv
+++ b/model/eye_model_pkg.sv
@@ -16,6 +16,13 @@
     localparam int COUNT_MAX = 65535;
     localparam logic [63:0] ABORT_BEAT = '1;
 
+    // Cycles from a UI record's port cycle to the end of the cycle in which
+    // its counters are written, by lane, and from a saturating write to the
+    // first write that the stop holds back.
+    localparam int WRITE_DELAY [8] = '{15, 15, 15, 15, 16, 16, 16, 17};
+    localparam int WRITE_DELAY_MIN = 15;
+    localparam int STOP_DELAY = 3;
+
     // Windows in core cycles where the specification leaves the timing open.
     // Stimulus must keep commands out of them.
     localparam int SWEEP_END_WINDOW = 10;
@@ -33,6 +40,11 @@
     } control_state_t;
 
     typedef enum int {
+        REVISION_BASE,
+        REVISION_STOP
+    } revision_t;
+
+    typedef enum int {
         OP_START = 1,
         OP_STOP = 2,
         OP_CLEAR = 3,
@@ -111,6 +123,14 @@
         return differences;
     endfunction
 
+    // one counter update, written at the end of its cycle
+    typedef struct {
+        int unsigned write_cycle;
+        int slice;
+        int bin;
+        int level;
+    } update_t;
+
     function automatic int sample_of(logic [319:0] word, int index);
         return int'($signed(word[10 * index +: 10]));
     endfunction
@@ -135,6 +155,8 @@
 
     class eye_model;
 
+        revision_t revision;
+
         // counters and registers
         int unsigned count [SLICES][BINS][LEVELS];
         int unsigned saturated_hits [SLICES][BINS];
@@ -161,6 +183,16 @@
         int sequence_number;
         bit abort_flag;
 
+        // updates in write order, and the saturation stop
+        update_t updates [$];
+        bit saturated;
+        int unsigned stop_from;
+        int unsigned saturations;
+        int unsigned first_saturation;
+        int unsigned last_saturation;
+        int unsigned last_written;
+        int unsigned gated;
+
         // frames the link must still send, oldest first
         eye_frame frames [$];
         eye_frame sweep_frame;
@@ -188,7 +220,8 @@
         int unsigned link_reset_at;
         int unsigned link_release_at;
 
-        function new();
+        function new(revision_t revision = REVISION_BASE);
+            this.revision = revision;
             reset();
         endfunction
 
@@ -221,6 +254,59 @@
             previous_valid = 0;
             older_valid = 0;
             in_reset = 1;
+            updates.delete();
+            release_stop();
+        endfunction
+
+        // rst_n, a clear and the end of a sweep with clear
+        function void release_stop();
+            saturated = 0;
+            saturations = 0;
+            gated = 0;
+        endfunction
+
+        // Writes the updates whose cycle has come. The stop holds back every
+        // write from three cycles after the first saturating one.
+        function void write_updates(int unsigned up_to);
+            while (updates.size() > 0 && updates[0].write_cycle <= up_to) begin
+                update_t update = updates.pop_front();
+                int unsigned value = count[update.slice][update.bin][update.level];
+                if (revision == REVISION_STOP && saturated && update.write_cycle >= stop_from) begin
+                    gated++;
+                    continue;
+                end
+                if (value == COUNT_MAX) begin
+                    saturated_hits[update.slice][update.bin]++;
+                end
+                count[update.slice][update.bin][update.level] = saturate_count(value);
+                last_written = update.write_cycle;
+                if (revision == REVISION_STOP && value == COUNT_MAX - 1) begin
+                    if (!saturated) begin
+                        saturated = 1;
+                        stop_from = update.write_cycle + STOP_DELAY;
+                        first_saturation = update.write_cycle;
+                    end
+                    saturations++;
+                    last_saturation = update.write_cycle;
+                end
+            end
+        endfunction
+
+        function void write_all();
+            write_updates(32'hffff_ffff);
+        endfunction
+
+        function void queue_update(int unsigned write_cycle, int slice, int bin, int level);
+            update_t update;
+            int position = updates.size();
+            update.write_cycle = write_cycle;
+            update.slice = slice;
+            update.bin = bin;
+            update.level = level;
+            while (position > 0 && updates[position - 1].write_cycle > write_cycle) begin
+                position--;
+            end
+            updates.insert(position, update);
         endfunction
 
         function int unsigned saturate_count(int unsigned value);
@@ -312,7 +398,7 @@
                     dropped = saturate_count(dropped);
                 end
                 else begin
-                    dispatch(lane, record, phase, earlier, earlier_valid, word, word_valid, later, later_valid);
+                    dispatch(cycle, lane, record, phase, earlier, earlier_valid, word, word_valid, later, later_valid);
                 end
             end
 
@@ -331,6 +417,9 @@
                 running_count++;
                 running_cycles++;
             end
+
+            // no later record is written before this cycle's shortest delay
+            write_updates(cycle + WRITE_DELAY_MIN);
         endfunction
 
         function void advance(control_state_t now);
@@ -416,6 +505,8 @@
         endfunction
 
         function void clear_counters();
+            write_all();
+            release_stop();
             foreach (count[i, b, l]) begin
                 count[i][b][l] = 0;
             end
@@ -425,7 +516,7 @@
         endfunction
 
         // window check and the four points of one UI
-        function void dispatch(int lane, logic [23:0] record, int phase,
+        function void dispatch(int unsigned cycle, int lane, logic [23:0] record, int phase,
                                logic [319:0] earlier, bit earlier_valid, logic [319:0] word, bit word_valid,
                                logic [319:0] later, bit later_valid);
             int start_sample = int'(record[9:5]);
@@ -447,11 +538,7 @@
             dispatched++;
             for (int k = 0; k < 4; k++) begin
                 int level = point_level(start_sample, fraction, length, phase, k, earlier, word, later);
-                int bin = 8 * k + phase;
-                if (count[lane][bin][level] == COUNT_MAX) begin
-                    saturated_hits[lane][bin]++;
-                end
-                count[lane][bin][level] = saturate_count(count[lane][bin][level]);
+                queue_update(cycle + WRITE_DELAY[lane], lane, 8 * k + phase, level);
             end
         endfunction
 
@@ -507,6 +594,11 @@
             int unsigned crossing [BINS];
             int unsigned total = 0;
             int beat = 0;
+            bit status;
+
+            // the header's status is taken once every update of the drain is written
+            write_all();
+            status = revision == REVISION_STOP && saturated;
             foreach (sums[b, l]) begin
                 sums[b][l] = bin_sum(b, l);
                 total += sums[b][l];
@@ -528,7 +620,7 @@
                 end
             end
 
-            frame.beats[beat++] = {6'd0, clear, abort_flag, sequence_number[7:0], ignored[15:0], rejected[15:0], dropped[15:0]};
+            frame.beats[beat++] = {5'd0, status, clear, abort_flag, sequence_number[7:0], ignored[15:0], rejected[15:0], dropped[15:0]};
             for (int l = 0; l < LEVELS; l++) begin
                 for (int m = 0; m < 16; m++) begin
                     frame.beats[beat++] = {sums[2 * m + 1][l], sums[2 * m][l]};
@@ -673,6 +765,7 @@
         int unsigned beats_taken;
         int unsigned frames_done;
         logic [63:0] last_header;
+        logic [63:0] received [FRAME_BEATS];
         logic [63:0] last_trailer;
         int unsigned aborts_seen;
 
@@ -800,6 +893,7 @@
             if (index == 0) begin
                 last_header = data;
             end
+            received[index] = data;
             index++;
             open = 1;
             if (index == FRAME_BEATS) begin
