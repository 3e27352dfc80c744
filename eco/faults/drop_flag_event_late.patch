deliberate test bug: the drop flag reaches the result words one event late

--- a/build/eco/src/rtl/iso_capture.sv
+++ b/build/eco/src/rtl/iso_capture.sv
@@ -219,9 +219,18 @@
       drop_seen <= 1'b1;
   end
 
+  logic dropped_before;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      dropped_before <= 1'b0;
+    else if (close)
+      dropped_before <= drop_seen;
+  end
+
   always_ff @(posedge clk) begin
     if (close)
-      dropped <= drop_seen;
+      dropped <= dropped_before;
   end
 
   // Checks start once the tile has been in reset for 16 cycles in a row, so
