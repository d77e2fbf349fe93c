--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -22,7 +22,8 @@
   input  wire         status_needed,
   input  wire         status_pix_error,
   input  wire         status_st_error,
-  input  wire         status_frame_active
+  input  wire         status_frame_active,
+  input  wire         status_poor_seen
 );
 
   localparam [7:0] VERSION = 8'h01;
@@ -91,7 +92,7 @@
   wire       write_refused = !hit_any || hit_id || hit_status || (hit_config && apply_busy) || (hit_frame && !frame_in_range);
 
   // read data
-  wire [31:0] status_word = {27'd0, status_frame_active, status_st_error, status_pix_error, status_needed, apply_busy};
+  wire [31:0] status_word = {26'd0, status_poor_seen, status_frame_active, status_st_error, status_pix_error, status_needed, apply_busy};
 
   reg [31:0] read_word;
 
--- a/rtl/ceiba_tnr.v
+++ b/rtl/ceiba_tnr.v
@@ -176,6 +176,8 @@
   wire         status_pix_error;
   wire         status_st_error;
   wire         status_frame_active;
+  wire         status_poor_seen;
+  wire [LANES-1:0] lane_poor_update;
 
   apb_regs #(
     .LANES (LANES)
@@ -196,7 +198,8 @@
     .status_needed       (status_needed),
     .status_pix_error    (status_pix_error),
     .status_st_error     (status_st_error),
-    .status_frame_active (status_frame_active)
+    .status_frame_active (status_frame_active),
+    .status_poor_seen    (status_poor_seen)
   );
 
   // The prefetch keeps its marker flag until the next load, so only its
@@ -222,6 +225,7 @@
     .status_pix_error    (status_pix_error),
     .status_st_error     (status_st_error),
     .status_frame_active (status_frame_active),
+    .status_poor_seen    (status_poor_seen),
     .core_clk            (core_clk),
     .core_rst            (core_rst),
     .apb_presetn         (apb_presetn),
@@ -229,6 +233,7 @@
     .pix_marker_error    (pix_marker_error),
     .st_marker_error     (st_marker_error),
     .frame_active        (frame_active),
+    .poor_update         (lane_poor_update[0]),
     .cfg_stripes         (cfg_stripes),
     .cfg_block_rows      (cfg_block_rows),
     .cfg_cfa_x           (cfg_cfa_x),
@@ -860,7 +865,8 @@
         .valid_out      (lane_valid_out[l]),
         .pass_out       (lane_pass_out[l]),
         .word_out       (lane_word_out[64 * l +: 64]),
-        .bayer          (lane_bayer[12 * l +: 12])
+        .bayer          (lane_bayer[12 * l +: 12]),
+        .poor_update    (lane_poor_update[l])
       );
     end
   endgenerate
--- a/rtl/config_cdc.v
+++ b/rtl/config_cdc.v
@@ -10,6 +10,7 @@
   output wire         status_pix_error,
   output wire         status_st_error,
   output wire         status_frame_active,
+  output wire         status_poor_seen,
 
   input  wire         core_clk,
   input  wire         core_rst,
@@ -18,6 +19,7 @@
   input  wire         pix_marker_error,
   input  wire         st_marker_error,
   input  wire         frame_active,
+  input  wire         poor_update,
 
   output wire [6:0]   cfg_stripes,
   output wire [7:0]   cfg_block_rows,
@@ -210,6 +212,41 @@
     end
   end
 
+  // Poor-match flag of the last finished frame. The collector clears in the
+  // first cycle of a frame, and the flag follows the collector while
+  // frame_active_held is low, so a gap of one cycle between frames keeps it.
+  reg poor_collect;
+  reg poor_seen;
+
+  always @(posedge core_clk) begin
+    if (core_rst) begin
+      poor_collect <= 1'b0;
+      poor_seen <= 1'b0;
+    end
+    else begin
+      if (frame_active && !frame_active_held)
+        poor_collect <= 1'b0;
+      else if (poor_update)
+        poor_collect <= 1'b1;
+
+      if (!frame_active_held)
+        poor_seen <= poor_collect;
+    end
+  end
+
+  // Spare flip-flops, which have no reset, build this synchronizer. The
+  // first stage takes the flag's complement from the source flip-flop's
+  // QN, with no gate between the two clocks.
+  reg poor_meta_n;
+  reg poor_sync;
+
+  always @(posedge apb_clk) begin
+    poor_meta_n <= ~poor_seen;
+    poor_sync <= ~poor_meta_n;
+  end
+
+  assign status_poor_seen = poor_sync;
+
   assign {cfg_noise, cfg_sad_thresh, cfg_q_poor, cfg_q_base, cfg_sb, cfg_sg, cfg_sr, cfg_wb, cfg_wg, cfg_wr,
           cfg_bayer_y, cfg_bayer_x, cfg_cfa_y, cfg_cfa_x, cfg_block_rows, cfg_stripes} = active;
   assign cfg_pending = pending_valid;
--- a/rtl/update_lane.v
+++ b/rtl/update_lane.v
@@ -29,7 +29,8 @@
   output wire         valid_out,
   output wire         pass_out,
   output wire [63:0]  word_out,
-  output wire [11:0]  bayer
+  output wire [11:0]  bayer,
+  output wire         poor_update
 );
 
   localparam LATENCY = 13;
@@ -126,6 +127,9 @@
     poor_0 <= poor;
   end
 
+  // a beat that takes the poor-match process noise
+  assign poor_update = valid_0 & ~pass_0 & poor_0;
+
   // Delay lines for fields carried unchanged
   reg [LATENCY-2:1] valid_line;
   reg [LATENCY-2:1] pass_line;
