deliberate test bug: read hits never start the sync pulse, whatever SYNC_READ holds
--- a/build/eco/src/rtl/esc_rewrite.v
+++ b/build/eco/src/rtl/esc_rewrite.v
@@ -234,7 +234,7 @@
       fcs_seen   <= 2'd0;
     end else begin
       out_valid  <= finish;
-      sync_pulse <= finish & out_eof & (frame_write | (sync_read & frame_read)) & out_fcs_ok & ~out_cut;
+      sync_pulse <= finish & out_eof & frame_write & out_fcs_ok & ~out_cut;
       if (in_valid) begin
         busy <= 1'b1;
         step <= 2'd0;
