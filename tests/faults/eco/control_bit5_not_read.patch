deliberate test bug: CONTROL reads bit 5 as 0
--- a/build/eco/src/rtl/esc_regs.v
+++ b/build/eco/src/rtl/esc_regs.v
@@ -363,7 +363,7 @@
         8'h01: read_value = 8'h43;
         8'h02: read_value = 8'h53;
         8'h03: read_value = 8'h47;
-        8'h04: read_value = {2'b00, control};
+        8'h04: read_value = {3'b000, control[4:0]};
         8'h05: read_value = status;
         8'h07: read_value = NUM_WINDOWS;
         8'h08: read_value = sync_length[7:0];
