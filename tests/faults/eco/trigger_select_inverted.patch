deliberate test bug: the multiplexer passes the trigger only while a pulse runs
--- a/build/eco/src/rtl/esc_regs.v
+++ b/build/eco/src/rtl/esc_regs.v
@@ -284,7 +284,7 @@
   // whose wire runs to its pad on the upper metals. That relies on one invariant: sync_out equals
   // sync_count != 0 in every cycle, since both flops load from sync_count_next at the same edge and
   // rst_n clears both. A scan shift can load them apart until the first edge with scan_en low.
-  wire sync_trigger = (sync_count != 16'd0) ? 1'b0 : sync_pulse;
+  wire sync_trigger = (sync_count == 16'd0) ? 1'b0 : sync_pulse;
 
   always @(*) begin
     if (sync_trigger) begin
