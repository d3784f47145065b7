diff --git a/rtl/esc_core.v b/rtl/esc_core.v
index 880e5ea..a980a14 100644
--- a/rtl/esc_core.v
+++ b/rtl/esc_core.v
@@ -32,7 +32,7 @@ module esc_core #(
   // resets
   wire       core_rst_n;
   wire       pipe_rst_n;
-  wire [4:0] control;
+  wire [5:0] control;
   reg        pipe_run;
   reg        p0_rx_run;
   reg        p1_rx_run;
@@ -526,6 +526,7 @@ module esc_core #(
       .out_cut     (egress_cut),
       .out_valid   (egress_valid),
       .sync_pulse  (sync_pulse),
+      .sync_read   (control[5]),
       .scan_en     (scan_en)
   );
 
diff --git a/rtl/esc_regs.v b/rtl/esc_regs.v
index 25390bb..fd4c2af 100644
--- a/rtl/esc_regs.v
+++ b/rtl/esc_regs.v
@@ -9,7 +9,7 @@ module esc_regs #(
     input      [7:0]                reg_wdata,
     output reg                      reg_done,
     output reg [7:0]                reg_rdata,
-    output reg [4:0]                control,
+    output reg [5:0]                control,
     output reg [32*NUM_WINDOWS-1:0] win_start,
     output reg [16*NUM_WINDOWS-1:0] win_length,
     output reg [16*NUM_WINDOWS-1:0] win_phys,
@@ -204,9 +204,9 @@ module esc_regs #(
 
   always @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
-      control <= 5'd0;
+      control <= 6'd0;
     end else if (control_write & (offset == 8'h04)) begin
-      control <= reg_wdata[4:0];
+      control <= reg_wdata[5:0];
     end
   end
 
@@ -316,7 +316,7 @@ module esc_regs #(
     end
   endgenerate
 
-  wire [7:0] status = {2'b00, control, pending};
+  wire [7:0] status = {2'b00, control[4:0], pending};
   reg  [127:0] entry_read;
   reg  [7:0]   counter_byte;
   integer      choice;
@@ -353,7 +353,7 @@ module esc_regs #(
         8'h01: read_value = 8'h43;
         8'h02: read_value = 8'h53;
         8'h03: read_value = 8'h47;
-        8'h04: read_value = {3'b000, control};
+        8'h04: read_value = {2'b00, control};
         8'h05: read_value = status;
         8'h07: read_value = NUM_WINDOWS;
         8'h08: read_value = sync_length[7:0];
diff --git a/rtl/esc_rewrite.v b/rtl/esc_rewrite.v
index 2ef047b..ba06f62 100644
--- a/rtl/esc_rewrite.v
+++ b/rtl/esc_rewrite.v
@@ -26,6 +26,7 @@ module esc_rewrite (
     output reg        out_cut,
     output reg        out_valid,
     output reg        sync_pulse,
+    input             sync_read,
     input             scan_en
 );
 
@@ -56,6 +57,7 @@ module esc_rewrite (
   reg        acc_write;
   reg        carry;
   reg        frame_write;
+  reg        frame_read;
   reg [31:0] crc;
   reg [1:0]  fcs_seen;
 
@@ -185,6 +187,7 @@ module esc_rewrite (
       acc_write   <= 1'b0;
       carry       <= 1'b0;
       frame_write <= 1'b0;
+      frame_read  <= 1'b0;
     end else begin
       out_sof     <= in_sof;
       out_eof     <= in_eof;
@@ -198,6 +201,7 @@ module esc_rewrite (
       acc_write   <= acc_write_next;
       carry       <= (|in_wkc_lo) & ~(|in_wkc_hi) & low_sum[8];
       frame_write <= (frame_write & ~in_sof) | in_any_write;
+      frame_read  <= (frame_read & ~in_sof) | in_any_read;
     end
   end
 
@@ -230,7 +234,7 @@ module esc_rewrite (
       fcs_seen   <= 2'd0;
     end else begin
       out_valid  <= finish;
-      sync_pulse <= finish & out_eof & frame_write & out_fcs_ok & ~out_cut;
+      sync_pulse <= finish & out_eof & (frame_write | (sync_read & frame_read)) & out_fcs_ok & ~out_cut;
       if (in_valid) begin
         busy <= 1'b1;
         step <= 2'd0;
