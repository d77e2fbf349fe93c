--- a/tb/ceiba_tnr_tb.sv
+++ b/tb/ceiba_tnr_tb.sv
@@ -147,6 +147,7 @@
   logic [LANES*12-1:0] pixel_mem [0:MAX_BEATS-1];
   logic [LANES*12-1:0] bayer_mem [0:MAX_BEATS-1];
   logic [127:0] write_mem [0:MAX_BEATS-1];
+  logic [3:0] poor_mem [0:MAX_FRAMES-1];
 
   string test_name = "workload";
   string case_name = "";
@@ -802,6 +803,15 @@
     bayer_frame_beats = stripes * height * BAYER_LINE_BEATS;
     write_frame_beats = stripes * height * WRITE_LINE_BEATS;
     $readmemh({dir, "/config.hex"}, config_mem);
+    for (int i = 0; i < MAX_FRAMES; i++)
+      poor_mem[i] = 4'hF;
+    $readmemh({dir, "/poor_seen.hex"}, poor_mem);
+    for (int i = 0; i < frames; i++) begin
+      if (poor_mem[i] > 4'd1) begin
+        report_error($sformatf("case %s gives no poor_seen for frame %0d", name, i));
+        finish_run();
+      end
+    end
     if (generated) begin
       load_pattern(dir);
     end
@@ -1013,6 +1023,79 @@
     wr_stop = 0;
   endtask
 
+  // STATUS.poor_seen
+  // The bit takes a frame's flag from the model when the frame ends, which is shortly after its last output
+  // beat, and a core reset clears it. A read within POOR_SETTLE_NS of either may still show the value before,
+  // and every later read must show the new one. An APB reset leaves the bit as it is.
+  localparam realtime POOR_SETTLE_NS = 40.0;
+  localparam logic [31:0] STATUS_POOR = 32'h20;
+
+  logic poor_expected = 1'b0;
+  logic poor_before = 1'b0;
+  realtime poor_change_time = 0.0;
+  int poor_frames_done = 0;
+  int poor_frame_ends = 0;
+  int poor_frame_ends_read = 0;
+  int poor_read_mark = -1;
+  int poor_reads = 0;
+  int poor_reads_high = 0;
+
+  always @(posedge core_clk) begin
+    int done;
+    done = bay_frame < wr_frame ? bay_frame : wr_frame;
+    if (done > poor_frames_done && done <= frames) begin
+      poor_before = poor_expected;
+      poor_expected = poor_mem[done - 1][0];
+      poor_change_time = $realtime;
+      poor_frame_ends++;
+    end
+    poor_frames_done = done;
+  end
+
+  always @(negedge core_rst_n) begin
+    poor_before = poor_expected;
+    poor_expected = 1'b0;
+    poor_change_time = $realtime;
+  end
+
+  function automatic void check_poor_seen(input logic [31:0] word);
+    if ($isunknown(word)) begin
+      report_error($sformatf("STATUS read %b has unknown bits", word));
+    end
+    else if ($realtime - poor_change_time < POOR_SETTLE_NS) begin
+      if (word[5] !== poor_expected && word[5] !== poor_before)
+        report_error($sformatf("STATUS.poor_seen read %b, expected %b or, within %0.1f ns of its change, %b",
+                               word[5], poor_expected, POOR_SETTLE_NS, poor_before));
+    end
+    else begin
+      if (word[5] !== poor_expected)
+        report_error($sformatf("STATUS.poor_seen read %b, expected %b (%0d frame ends, case %s)", word[5],
+                               poor_expected, poor_frame_ends, case_name));
+      poor_reads++;
+      if (word[5])
+        poor_reads_high++;
+      if (poor_frame_ends > 0 && poor_read_mark != poor_frame_ends) begin
+        poor_read_mark = poor_frame_ends;
+        poor_frame_ends_read++;
+      end
+    end
+  endfunction
+
+  // Wait for each frame to end and read STATUS once its poor_seen has settled, while the next frame runs
+  task automatic wait_frames_read(input int first, input int count);
+    for (int f = first; f < first + count; f++) begin
+      wait_frames_done(f + 1);
+      #(POOR_SETTLE_NS);
+      read_poor_settled();
+    end
+  endtask
+
+  task automatic read_poor_settled();
+    apb_access(1'b0, ADDR_STATUS, 32'd0);
+    if (poor_frame_ends == 0 || poor_read_mark != poor_frame_ends || $realtime - poor_change_time < POOR_SETTLE_NS)
+      report_error($sformatf("STATUS read too soon after frame end %0d to judge poor_seen", poor_frame_ends));
+  endtask
+
   // APB master
 
   logic [31:0] apb_read_data = '0;
@@ -1047,6 +1130,8 @@
     end
     apb_read_data = apb_prdata;
     apb_error = apb_pslverr;
+    if (!write && address == ADDR_STATUS)
+      check_poor_seen(apb_prdata);
     if (waits != 1 && !(apb_first_after_reset && waits <= 3))
       report_error($sformatf("APB %s of 0x%03h completed after %0d wait states instead of one", write ? "write" : "read", address, waits));
     apb_first_after_reset = 1'b0;
@@ -1252,6 +1337,7 @@
     start_frames(0, frames);
     wait_pixel_beats(0, pixel_frame_beats / 2);
     wait_status(32'h10, 32'h10, 2);
+    wait_frames_read(0, frames - 1);
     wait_frames_done(frames);
     pixels = 0.0;
     cycles = 0.0;
@@ -1261,6 +1347,8 @@
     end
     $display("FIGURE gpixel_per_s %0.4f", pixels / (cycles * core_period));
     $display("FIGURE cycles %0d", core_cycle - first_cycle);
+    #(POOR_SETTLE_NS);
+    read_poor_settled();
 
     // Hold the rate to the 2.0 Gpixel/s that the specification needs at its 1.475 GHz clock, counted
     // in cycles so that a run at another period is judged the same way
@@ -1283,6 +1371,7 @@
     $display("FIGURE idle_start_ns %0.1f", $realtime);
     expect_idle(4000, 1'b1);
     $display("FIGURE idle_end_ns %0.1f", $realtime);
+    read_poor_settled();
   endtask
 
   task automatic run_stalls();
@@ -1299,7 +1388,7 @@
     program_config(0);
     wait_config_landed();
     start_frames(0, frames);
-    wait_frames_done(frames);
+    wait_frames_read(0, frames);
   endtask
 
   task automatic run_markers();
@@ -1345,7 +1434,7 @@
     program_config(0);
     wait_config_landed();
     start_frames(0, frames);
-    wait_frames_done(frames);
+    wait_frames_read(0, frames);
   endtask
 
   task automatic run_exact();
@@ -1355,7 +1444,23 @@
     program_config(0);
     wait_config_landed();
     start_frames(0, frames);
-    wait_frames_done(frames);
+    wait_frames_read(0, frames);
+
+    // Still, cut and clean frames back to back, each read in its middle. The matcher still flags the cut's
+    // last block row at the start of the clean frame, which must not set poor_seen.
+    rewind_streams();
+    load_case("cut192");
+    program_config(0);
+    wait_config_landed();
+    start_frames(0, frames);
+    for (int f = 0; f < frames; f++) begin
+      wait_pixel_beats(f, pixel_frame_beats / 2);
+      apb_access(1'b0, ADDR_STATUS, 32'd0);
+    end
+    wait_frames_read(frames - 1, 1);
+    if (poor_frame_ends_read != poor_frame_ends || poor_reads_high == 0)
+      report_error($sformatf("poor_seen judged after %0d of %0d frame ends, %0d times as 1", poor_frame_ends_read,
+                             poor_frame_ends, poor_reads_high));
   endtask
 
   task automatic run_edges();
@@ -1366,7 +1471,7 @@
     program_config(0);
     wait_config_landed();
     start_frames(0, frames);
-    wait_frames_done(frames);
+    wait_frames_read(0, frames);
   endtask
 
   // Read ID and judge each field on its own, so a wrong metal revision is named as such
@@ -1447,6 +1552,7 @@
     end
     apb_write(ADDR_ID, 32'h1234_5678, 1'b1);
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
+    apb_read(ADDR_STATUS, 32'h0, STATUS_POOR, 1'b0);
     check_id();
     apb_write(ADDR_FRAME, 32'h0002_0000, 1'b1);
     apb_write(ADDR_FRAME, 32'h0002_0051, 1'b1);
@@ -1533,6 +1639,9 @@
     wait_config_landed();
     wait_frames_done(2);
     wait_status(32'h1F, 32'h0, 4);
+    #(POOR_SETTLE_NS);
+    apb_write(ADDR_STATUS, 32'h0, 1'b1);
+    apb_read(ADDR_STATUS, STATUS_POOR, STATUS_POOR, 1'b0);
     if (pix_pauses_seen != 1 || rd_pauses_seen != 1)
       report_error($sformatf("priming case: %0d pixel and %0d read pauses after a sof beat seen, one of each expected",
                              pix_pauses_seen, rd_pauses_seen));
@@ -1622,6 +1731,44 @@
     check_register_defaults();
     wait_frames_done(2);
     apb_read(ADDR_STATUS, 32'h0, 32'h3, 1'b0);
+
+    // Frame 1 has set poor_seen, and an APB reset alone in blanking keeps it
+    #(POOR_SETTLE_NS);
+    read_poor_settled();
+    pulse_apb_reset(4);
+    apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1);
+    program_config(0);
+    wait_config_landed();
+
+    // Frame 0 again from the case's estimate, with an APB reset alone and then a core reset alone in it.
+    // The APB reset keeps poor_seen, the core reset clears it, and the frame sets it again.
+    rewind_streams();
+    load_case("pan192");
+    start_frames(0, 1);
+    wait_pixel_beats(0, pick(pixel_frame_beats / 8, pixel_frame_beats / 4));
+    pulse_apb_reset(4);
+    apb_access(1'b0, ADDR_STATUS, 32'd0, 1'b1);
+    program_config(0);
+    wait_config_landed();
+    wait_pixel_beats(0, pick(pixel_frame_beats / 2, pixel_frame_beats * 3 / 4));
+    pulse_core_reset(4, 6);
+    apb_access(1'b0, ADDR_STATUS, 32'd0);
+    wait_config_landed();
+    read_poor_settled();
+    wait_frames_read(0, 1);
+
+    // A long core reset in blanking clears poor_seen while it lasts
+    fork
+      pulse_core_reset(200, 0);
+      begin
+        @(negedge core_rst_n);
+        #(POOR_SETTLE_NS);
+        apb_read(ADDR_STATUS, 32'h0, STATUS_POOR, 1'b0);
+      end
+    join
+    wait_config_landed();
+    if (poor_reads_high < 3 || poor_reads == poor_reads_high)
+      report_error($sformatf("poor_seen read high %0d times of %0d, both values expected", poor_reads_high, poor_reads));
   endtask
 
   task automatic run_geometry();
@@ -1632,7 +1779,7 @@
     program_config(0);
     wait_config_landed();
     start_frames(0, frames);
-    wait_frames_done(frames);
+    wait_frames_read(0, frames);
     check_line_sums();
 
     // Run the tallest frame next, so the counters restart from the widest one
@@ -1641,7 +1788,7 @@
     program_config(0);
     wait_config_landed();
     start_frames(0, frames);
-    wait_frames_done(frames);
+    wait_frames_read(0, frames);
     check_line_sums();
   endtask
 
@@ -1663,6 +1810,8 @@
     if (pixels / cycles < 1.105 / 1.475)
       report_error($sformatf("%0.4f own pixels a cycle, below the %0.4f that 1.105 Gpixel/s at 1.475 GHz needs",
                              pixels / cycles, 1.105 / 1.475));
+    #(POOR_SETTLE_NS);
+    read_poor_settled();
 
     // Run the second frame with gaps and backpressure
     pix_short_permille = 60;
@@ -1673,7 +1822,7 @@
     wr_busy_permille = 250;
     long_stalls = 1'b1;
     start_frames(1, 1);
-    wait_frames_done(2);
+    wait_frames_read(1, 1);
   endtask
 
   // Both outputs are always ready and both inputs offer a beat in every cycle, so the time is the block's own.
@@ -1793,6 +1942,8 @@
              pix_sent, rd_sent, pix_junk_taken, rd_junk_taken);
     $display("bench: %0d Bayer beats and %0d state write beats checked, %0d APB accesses, %0d core and %0d APB resets",
              bay_checked, wr_checked, apb_accesses, core_resets, apb_resets);
+    $display("bench: STATUS.poor_seen judged in %0d reads, %0d of them high, after %0d of %0d frame ends",
+             poor_reads, poor_reads_high, poor_frame_ends_read, poor_frame_ends);
     $display("bench: test %s, %0d errors, %0d core cycles", test_name, errors, core_cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
