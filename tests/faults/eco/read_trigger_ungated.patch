deliberate test bug: a read hit starts the pulse even when the frame has a bad FCS or was cut
--- a/build/eco/src/rtl/esc_rewrite.v
+++ b/build/eco/src/rtl/esc_rewrite.v
@@ -234,7 +234,7 @@
       fcs_seen   <= 2'd0;
     end else begin
       out_valid  <= finish;
-      sync_pulse <= finish & out_eof & (frame_write | (sync_read & frame_read)) & out_fcs_ok & ~out_cut;
+      sync_pulse <= finish & out_eof & ((frame_write & out_fcs_ok & ~out_cut) | (sync_read & frame_read));
       if (in_valid) begin
         busy <= 1'b1;
         step <= 2'd0;
