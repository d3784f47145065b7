deliberate test bug: a CONTROL write leaves SYNC_READ at 0
--- a/build/eco/src/rtl/esc_regs.v
+++ b/build/eco/src/rtl/esc_regs.v
@@ -206,7 +206,7 @@
     if (!rst_n) begin
       control <= 6'd0;
     end else if (control_write & (offset == 8'h04)) begin
-      control <= reg_wdata[5:0];
+      control <= {control[5], reg_wdata[4:0]};
     end
   end
 
