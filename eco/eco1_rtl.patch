--- a/rtl/top/register_bank.sv
+++ b/rtl/top/register_bank.sv
@@ -202,8 +202,14 @@
                           && !(register_index == 6'h00 && command_error);
 
   // read the registers
+  // A busy bit also reads 1 in the period in which its done pulse is on its
+  // way to the sticky bit, so that the read that first shows it clear also
+  // shows the done bit.
   assign status_value = {12'd0, status_sticky[7:4], 4'd0, status_sticky[3:0],
-                         3'd0, solving, waiting, profile_busy, train_busy, capture_busy};
+                         3'd0, solving, waiting,
+                         profile_busy || profile_done,
+                         train_busy || train_done,
+                         capture_busy || capture_done};
 
   always_comb begin
     register_value = 32'd0;
