--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -2,7 +2,7 @@
 
 module apb_regs #(
   parameter LANES = 2,
-  parameter METAL_REVISION = 0
+  parameter METAL_REVISION = 2
 ) (
   input  wire         clk,
   input  wire         rst,
--- a/tb/ceiba_tnr_tb.sv
+++ b/tb/ceiba_tnr_tb.sv
@@ -5,7 +5,7 @@
 module ceiba_tnr_tb;
 
   // Metal revision expected in ID bits 15:12
-  localparam int METAL_REVISION = 0;
+  localparam int METAL_REVISION = 2;
 
   // A build for another lane count or a whole frame sets these by define, since the design's own
   // parameter must stay at its default in every run that sign-off makes.
