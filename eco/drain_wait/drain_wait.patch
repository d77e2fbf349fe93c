diff --git a/rtl/apb_regs.v b/rtl/apb_regs.v
index f5b36d2..a024e37 100644
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -2,7 +2,7 @@
 
 module apb_regs #(
   parameter LANES = 2,
-  parameter METAL_REVISION = 0
+  parameter METAL_REVISION = 1
 ) (
   input  wire         clk,
   input  wire         rst,
diff --git a/rtl/ceiba_tnr.v b/rtl/ceiba_tnr.v
index d2b2e03..7380a30 100644
--- a/rtl/ceiba_tnr.v
+++ b/rtl/ceiba_tnr.v
@@ -268,6 +268,7 @@ module ceiba_tnr #(
 
   wire          prime_req;
   wire          primed;
+  wire          fetch_run;
   wire          odd_line_ready;
   wire          bay_credit;
   wire          wr_credit;
@@ -339,6 +340,7 @@ module ceiba_tnr #(
     .frame_due      (frame_due),
     .prime_req      (prime_req),
     .primed         (primed),
+    .fetch_run      (fetch_run),
     .odd_line_ready (odd_line_ready),
     .bay_credit     (bay_credit),
     .wr_credit      (wr_credit),
@@ -724,6 +726,7 @@ module ceiba_tnr #(
     .tap_k            (tap_k),
     .tap_group        (tap_group),
     .primed           (primed),
+    .fetch_run        (fetch_run),
     .lines_done       (prefetch_lines),
     .st_marker_err    (st_marker_err),
     .read_buffer_full (read_buffer_full)
diff --git a/rtl/prefetch.v b/rtl/prefetch.v
index f269099..f03c856 100644
--- a/rtl/prefetch.v
+++ b/rtl/prefetch.v
@@ -40,6 +40,7 @@ module prefetch #(
   output reg  [4:0]   tap_group,
 
   output reg          primed,
+  output wire         fetch_run,
   output reg  [18:0]  lines_done,
   output reg          st_marker_err,
   output wire         read_buffer_full
@@ -150,6 +151,8 @@ module prefetch #(
   reg         wr_line_end;
   reg         tap_line_end;
 
+  assign fetch_run = frame_run;
+
   wire pipe_empty = ~wr_valid & ~tap_valid;
   wire start = ~frame_run & head_valid & head_sof & (prime_pending | prime_req) & pipe_empty;
   wire discard = ~frame_run & head_valid & ~head_sof;
diff --git a/rtl/stripe_sequencer.v b/rtl/stripe_sequencer.v
index c7ad266..1953ef1 100644
--- a/rtl/stripe_sequencer.v
+++ b/rtl/stripe_sequencer.v
@@ -23,6 +23,7 @@ module stripe_sequencer #(
 
   output reg         prime_req,
   input  wire        primed,
+  input  wire        fetch_run,
   input  wire        odd_line_ready,
 
   input  wire        bay_credit,
@@ -154,7 +155,10 @@ module stripe_sequencer #(
   // admission
   // The run and drain flags follow the state a cycle late. The state moves
   // into or out of them only at an admission or while waiting, so they are
-  // current in every odd cycle in which a pair can be admitted.
+  // current in every odd cycle in which a pair can be admitted. The drain
+  // admits nothing until the prefetch has written the frame's last state
+  // line, because the input can finish up to 14 lines ahead of a stalled
+  // read stream and the lanes would otherwise read those slots stale.
   reg run_state;
   reg drain_state;
 
@@ -165,7 +169,7 @@ module stripe_sequencer #(
     end
     else begin
       run_state <= (state == S_RUN);
-      drain_state <= (state == S_DRAIN);
+      drain_state <= (state == S_DRAIN) & ~fetch_run;
     end
   end
 
