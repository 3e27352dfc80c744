deliberate test bug: the drop flag of the capture is not cleared when an event starts

--- a/build/eco/src/rtl/iso_capture.sv
+++ b/build/eco/src/rtl/iso_capture.sv
@@ -213,7 +213,7 @@
   logic drop_seen;
 
   always_ff @(posedge clk) begin
-    if (rst || start || cancel)
+    if (rst || cancel)
       drop_seen <= 1'b0;
     else if (track_dropped != 2'd0 || cand_dropped != 2'd0)
       drop_seen <= 1'b1;
