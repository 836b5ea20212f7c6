--- a/rtl/slice/bank_update.sv
+++ b/rtl/slice/bank_update.sv
@@ -15,6 +15,9 @@
     output logic             sweep_valid,
     output logic [63:0]      sweep_data,
 
+    input  logic             stop,
+    output logic             saturated,
+
     output logic [1:0]       read_enable,
     output logic [6:0]       read_address,
     input  logic [1:0][63:0] read_data,
@@ -50,6 +53,7 @@
     logic        take_result;
     logic        take_delay1;
     logic        take_delay2;
+    logic        use_result;
     logic [63:0] read_word;
 
     logic [63:0] base;
@@ -57,17 +61,14 @@
     logic [3:0]  full;
 
     logic        result_valid;
+    logic        result_written;
     logic [1:0]  clear_write;
     logic        result_macro;
     logic [6:0]  result_word;
     logic [3:0]  result_lane_hit;
     logic [63:0] result_data;
-    // The saturation stop of the later revision loads a slice output from
-    // this flag, so synthesis keeps it although nothing reads it yet.
-    /* verilator lint_off UNUSEDSIGNAL */
     (* keep *)
     logic        result_saturated;
-    /* verilator lint_on UNUSEDSIGNAL */
 
     logic        delay1_valid;
     logic        delay1_macro;
@@ -126,8 +127,12 @@
     // Those writes are in u3, the result register and the first copy now, so
     // they are compared here and the newest match is registered. A clearing
     // read's zero travels as such a write, so later reads see it.
+    // Only writes that the stop lets through are forwarded. Whether the write
+    // now in u3 is let through is known only when it reaches the result
+    // register, so its match is registered apart and judged in u3.
+    assign result_written = (result_valid && !stop) || |clear_write;
     assign match_u3 = (u3_valid || u3_clear) && u3_macro == u2_macro && u3_word == u2_word;
-    assign match_result = (result_valid || |clear_write) && result_macro == u2_macro && result_word == u2_word;
+    assign match_result = result_written && result_macro == u2_macro && result_word == u2_word;
     assign match_delay1 = delay1_valid && delay1_macro == u2_macro && delay1_word == u2_word;
 
     always_ff @(posedge clk) begin
@@ -148,17 +153,18 @@
         u3_word <= u2_word;
         u3_lane_hit <= 4'b0001 << u2_lane;
         take_result <= match_u3;
-        take_delay1 <= !match_u3 && match_result;
-        take_delay2 <= !match_u3 && !match_result && match_delay1;
-        take_read <= !match_u3 && !match_result && !match_delay1;
+        take_delay1 <= match_result;
+        take_delay2 <= !match_result && match_delay1;
+        take_read <= !match_result && !match_delay1;
         read_word <= read_data[u2_macro];
     end
 
     // u3 merge, increment and saturate
-    assign base = ({64{take_read}} & read_word)
-                | ({64{take_result}} & result_data)
-                | ({64{take_delay1}} & delay1_data)
-                | ({64{take_delay2}} & delay2_data);
+    assign use_result = take_result && result_written;
+    assign base = ({64{use_result}} & result_data)
+                | ({64{take_delay1 && !use_result}} & delay1_data)
+                | ({64{take_delay2 && !use_result}} & delay2_data)
+                | ({64{take_read && !use_result}} & read_word);
 
     assign sweep_data = base;
 
@@ -184,7 +190,7 @@
             result_valid <= u3_valid;
             clear_write[0] <= u3_clear && !u3_macro;
             clear_write[1] <= u3_clear && u3_macro;
-            delay1_valid <= result_valid || |clear_write;
+            delay1_valid <= result_written;
         end
     end
 
@@ -200,13 +206,16 @@
         delay2_data <= delay1_data;
     end
 
+    assign saturated = result_saturated;
+
     // u4 write port
     // Zeroing and the clear behind a sweep read write whole words of zero. A
     // clearing read writes in the slot of its own read, which no update holds.
+    // The stop gates only the update term, so zeroing and clearing go on.
     assign blank = zeroing || |clear_write;
     assign write_address = zeroing ? zero_word : result_word;
-    assign write_enable[0] = zeroing || clear_write[0] || (result_valid && !result_macro);
-    assign write_enable[1] = zeroing || clear_write[1] || (result_valid && result_macro);
+    assign write_enable[0] = zeroing || clear_write[0] || (result_valid && !result_macro && !stop);
+    assign write_enable[1] = zeroing || clear_write[1] || (result_valid && result_macro && !stop);
     assign write_data = blank ? '0 : result_data;
 
     for (genvar i = 0; i < 4; i++) begin : mask
--- a/rtl/slice/eye_slice.sv
+++ b/rtl/slice/eye_slice.sv
@@ -15,9 +15,11 @@
     input  logic [9:0]                ctl_swp_addr,
     input  logic                      ctl_swp_clear,
     input  logic [9:0]                ctl_offset,
+    input  logic                      ctl_stop,
 
     output logic                      swp_valid,
     output logic [63:0]               swp_data,
+    output logic                      upd_saturated,
 
     // scan is inserted after synthesis
     /* verilator lint_off UNUSEDSIGNAL */
@@ -57,6 +59,9 @@
     logic [3:0]                   bank_valid;
     logic [3:0][63:0]             bank_data;
 
+    logic                         stop_write;
+    logic [3:0]                   bank_saturated;
+
     // s1 port registers
     always_ff @(posedge clk) begin
         reset_n <= rst_n;
@@ -85,6 +90,18 @@
         offset <= ctl_offset;
     end
 
+    // saturation stop, one register each way
+    always_ff @(posedge clk) begin
+        if (!reset_n) begin
+            stop_write <= 1'b0;
+            upd_saturated <= 1'b0;
+        end
+        else begin
+            stop_write <= ctl_stop;
+            upd_saturated <= |bank_saturated;
+        end
+    end
+
     // s2 point positions
     point_pos #(
         .WIDTH(WIDTH)
@@ -218,6 +235,8 @@
             .sweep_clear(sweep_clear),
             .sweep_valid(bank_valid[k]),
             .sweep_data(bank_data[k]),
+            .stop(stop_write),
+            .saturated(bank_saturated[k]),
             .read_enable(read_enable),
             .read_address(read_address),
             .read_data(read_data),
--- a/rtl/top/rec_decode.sv
+++ b/rtl/top/rec_decode.sv
@@ -11,6 +11,7 @@
 
   output logic [7:0]   lane_dispatch,
   output logic         running,
+  output logic         clearing,
   output logic         start,
   output logic         write_enable,
   output logic [1:0]   write_addr,
@@ -88,6 +89,7 @@
   end
 
   assign running = state == RUNNING;
+  assign clearing = state == CLEARING;
   assign stopped = state == STOPPED;
   assign lane_dispatch = is_ui & length_ok & {8{running}};
 
--- a/rtl/top/readout_pack.sv
+++ b/rtl/top/readout_pack.sv
@@ -8,6 +8,7 @@
   input  logic             frame_abort,
   input  logic [7:0]       frame_sequence,
   input  logic [47:0]      header_counts,
+  input  logic             saturated,
   input  logic             tail_grant,
 
   input  logic             sum_valid,
@@ -102,7 +103,7 @@
       beat_valid <= 1'b0;
       if (start && link_up) begin
         beat_valid <= 1'b1;
-        beat_data <= {6'b0, frame_clear, frame_abort, frame_sequence, counts};
+        beat_data <= {5'b0, saturated, frame_clear, frame_abort, frame_sequence, counts};
         beat_last <= 1'b0;
         sending <= 1'b1;
         step <= '0;
--- a/rtl/top/skomer_eye.sv
+++ b/rtl/top/skomer_eye.sv
@@ -100,6 +100,7 @@
 
   // commands and control state
   logic         running;
+  logic         clearing;
   logic         start;
   logic         write_enable;
   logic [1:0]   write_addr;
@@ -121,6 +122,7 @@
     .sweep_done(sweep_done),
     .lane_dispatch(lane_dispatch),
     .running(running),
+    .clearing(clearing),
     .start(start),
     .write_enable(write_enable),
     .write_addr(write_addr),
@@ -236,6 +238,24 @@
     .slice_bundle(slice_control)
   );
 
+  // saturation stop
+  // A flag is taken in any state but clearing, so a clear or a reset wins over
+  // the flag of a write in the last cycles of draining. The end of a sweep with
+  // clear releases the stop after its header has carried it.
+  logic [7:0] upd_saturated;
+  logic       stop_release;
+  logic       stop_hold;
+
+  assign stop_release = core_reset || clearing || (sweep_done && sweep_clear);
+
+  always_ff @(posedge clk) begin
+    if (stop_release) begin
+      stop_hold <= 1'b0;
+    end else if (|upd_saturated) begin
+      stop_hold <= 1'b1;
+    end
+  end
+
   // slices
   logic [7:0]       swp_valid;
   logic [7:0][63:0] swp_data;
@@ -253,8 +273,10 @@
     .ctl_swp_addr(slice_control[0][10:1]),
     .ctl_swp_clear(slice_control[0][0]),
     .ctl_offset(slice_control[0][21:12]),
+    .ctl_stop(stop_hold),
     .swp_valid(swp_valid[0]),
     .swp_data(swp_data[0]),
+    .upd_saturated(upd_saturated[0]),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in[1:0]),
@@ -274,8 +296,10 @@
     .ctl_swp_addr(slice_control[1][10:1]),
     .ctl_swp_clear(slice_control[1][0]),
     .ctl_offset(slice_control[1][21:12]),
+    .ctl_stop(stop_hold),
     .swp_valid(swp_valid[1]),
     .swp_data(swp_data[1]),
+    .upd_saturated(upd_saturated[1]),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in[3:2]),
@@ -295,8 +319,10 @@
     .ctl_swp_addr(slice_control[2][10:1]),
     .ctl_swp_clear(slice_control[2][0]),
     .ctl_offset(slice_control[2][21:12]),
+    .ctl_stop(stop_hold),
     .swp_valid(swp_valid[2]),
     .swp_data(swp_data[2]),
+    .upd_saturated(upd_saturated[2]),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in[5:4]),
@@ -316,8 +342,10 @@
     .ctl_swp_addr(slice_control[3][10:1]),
     .ctl_swp_clear(slice_control[3][0]),
     .ctl_offset(slice_control[3][21:12]),
+    .ctl_stop(stop_hold),
     .swp_valid(swp_valid[3]),
     .swp_data(swp_data[3]),
+    .upd_saturated(upd_saturated[3]),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in[7:6]),
@@ -337,8 +365,10 @@
     .ctl_swp_addr(slice_control[4][10:1]),
     .ctl_swp_clear(slice_control[4][0]),
     .ctl_offset(slice_control[4][21:12]),
+    .ctl_stop(stop_hold),
     .swp_valid(swp_valid[4]),
     .swp_data(swp_data[4]),
+    .upd_saturated(upd_saturated[4]),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in[9:8]),
@@ -358,8 +388,10 @@
     .ctl_swp_addr(slice_control[5][10:1]),
     .ctl_swp_clear(slice_control[5][0]),
     .ctl_offset(slice_control[5][21:12]),
+    .ctl_stop(stop_hold),
     .swp_valid(swp_valid[5]),
     .swp_data(swp_data[5]),
+    .upd_saturated(upd_saturated[5]),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in[11:10]),
@@ -379,8 +411,10 @@
     .ctl_swp_addr(slice_control[6][10:1]),
     .ctl_swp_clear(slice_control[6][0]),
     .ctl_offset(slice_control[6][21:12]),
+    .ctl_stop(stop_hold),
     .swp_valid(swp_valid[6]),
     .swp_data(swp_data[6]),
+    .upd_saturated(upd_saturated[6]),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in[13:12]),
@@ -400,8 +434,10 @@
     .ctl_swp_addr(slice_control[7][10:1]),
     .ctl_swp_clear(slice_control[7][0]),
     .ctl_offset(slice_control[7][21:12]),
+    .ctl_stop(stop_hold),
     .swp_valid(swp_valid[7]),
     .swp_data(swp_data[7]),
+    .upd_saturated(upd_saturated[7]),
     .test_mode(test_mode),
     .scan_en(scan_en),
     .scan_in(scan_in[15:14]),
@@ -467,6 +503,7 @@
     .frame_abort(frame_abort),
     .frame_sequence(frame_sequence),
     .header_counts(header_counts),
+    .saturated(stop_hold),
     .tail_grant(tail_grant),
     .sum_valid(sum_valid),
     .sums(sums),
