deliberate test bug: rst_n leaves SYNC_READ set
--- a/build/eco/src/rtl/esc_regs.v
+++ b/build/eco/src/rtl/esc_regs.v
@@ -204,7 +204,7 @@
 
   always @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
-      control <= 6'd0;
+      control <= {control[5], 5'd0};
     end else if (control_write & (offset == 8'h04)) begin
       control <= reg_wdata[5:0];
     end
