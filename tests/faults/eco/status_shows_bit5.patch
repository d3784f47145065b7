deliberate test bug: STATUS bit 6 shows SYNC_READ, through the width of the concatenation
--- a/build/eco/src/rtl/esc_regs.v
+++ b/build/eco/src/rtl/esc_regs.v
@@ -326,7 +326,7 @@
     end
   endgenerate
 
-  wire [7:0] status = {2'b00, control[4:0], pending};
+  wire [7:0] status = {2'b00, control, pending};
   reg  [127:0] entry_read;
   reg  [7:0]   counter_byte;
   integer      choice;
