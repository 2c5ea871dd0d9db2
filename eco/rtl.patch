diff --git a/rtl/frl_tarpit_unit.sv b/rtl/frl_tarpit_unit.sv
index c8c6d58..fe7b7f0 100644
--- a/rtl/frl_tarpit_unit.sv
+++ b/rtl/frl_tarpit_unit.sv
@@ -282,9 +282,11 @@ module frl_tarpit_unit (
   assign stored_age = memory_read_data[BUCKET-1:AGE];
 
   // Window after a retransmission
+  logic [15:0] stored_window;
   logic [15:0] retransmit_window;
 
-  assign retransmit_window = 16'd0;
+  assign stored_window = memory_read_data[RETRY-1:WINDOW];
+  assign retransmit_window = stored_window >> 1;
 
   // Outcome of the update
   logic sequence_match;
