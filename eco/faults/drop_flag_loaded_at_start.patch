deliberate test bug: the drop flag passes to the result words at the start of the next event, not at the close

--- a/build/eco/src/rtl/iso_capture.sv
+++ b/build/eco/src/rtl/iso_capture.sv
@@ -220,7 +220,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (close)
+    if (start)
       dropped <= drop_seen;
   end
 
