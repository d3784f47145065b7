--- a/rtl/esc_regs.v
+++ b/rtl/esc_regs.v
@@ -276,8 +276,18 @@
   reg [15:0] sync_count;
   reg [15:0] sync_count_next;
 
+  // Release 5.1: a trigger that comes while sync_out is high is ignored, so that every pulse ends
+  // SYNC_LENGTH cycles after it rose and the next trigger after it falls starts a new one. The change
+  // is made in the metal and via layers of release 5.0 from two spare cells, a multiplexer and a buffer,
+  // and this line is written as the multiplexer: a running count selects a constant 0 in place of the
+  // trigger. It reads the count, whose nonzero flag the 5.0 gates already compute, and not sync_out,
+  // whose wire runs to its pad on the upper metals. That relies on one invariant: sync_out equals
+  // sync_count != 0 in every cycle, since both flops load from sync_count_next at the same edge and
+  // rst_n clears both. A scan shift can load them apart until the first edge with scan_en low.
+  wire sync_trigger = (sync_count != 16'd0) ? 1'b0 : sync_pulse;
+
   always @(*) begin
-    if (sync_pulse) begin
+    if (sync_trigger) begin
       sync_count_next = sync_length;
     end else if (sync_count != 16'd0) begin
       sync_count_next = sync_count - 16'd1;
