deliberate test bug: the per-frame read flag is never cleared at a frame start, so with SYNC_READ set every later good frame triggers
--- a/build/eco/src/rtl/esc_rewrite.v
+++ b/build/eco/src/rtl/esc_rewrite.v
@@ -201,7 +201,7 @@
       acc_write   <= acc_write_next;
       carry       <= (|in_wkc_lo) & ~(|in_wkc_hi) & low_sum[8];
       frame_write <= (frame_write & ~in_sof) | in_any_write;
-      frame_read  <= (frame_read & ~in_sof) | in_any_read;
+      frame_read  <= frame_read | in_any_read;
     end
   end
 
