--- a/rtl/iso_capture.sv
+++ b/rtl/iso_capture.sv
@@ -25,7 +25,10 @@
 
   // DROP COUNTS THIS CYCLE
   output logic [1:0]                                    track_dropped,
-  output logic [1:0]                                    cand_dropped
+  output logic [1:0]                                    cand_dropped,
+
+  // DROP FLAG OF THE LAST CLOSED EVENT
+  output logic                                          dropped
 );
 
   localparam int CAND_BITS = TRACK_BITS + TYPE_BITS;
@@ -203,6 +206,24 @@
     end
   end
 
+  // DROP FLAG
+  // Any drop between the start and the close sets the flag of the event. It
+  // passes to the result words at the close, so that the next event's
+  // capture can begin while they wait for their slots.
+  logic drop_seen;
+
+  always_ff @(posedge clk) begin
+    if (rst || start || cancel)
+      drop_seen <= 1'b0;
+    else if (track_dropped != 2'd0 || cand_dropped != 2'd0)
+      drop_seen <= 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (close)
+      dropped <= drop_seen;
+  end
+
   // Checks start once the tile has been in reset for 16 cycles in a row, so
   // that neither a random start state nor the random reset bits that the
   // lane carries in its first cycles are taken for a fault.
--- a/rtl/iso_decide.sv
+++ b/rtl/iso_decide.sv
@@ -20,6 +20,7 @@
   input  logic [1:0]                                            exit_slot,
   input  logic [SUM_BITS-1:0]                                   exit_sum,
   input  logic [MAX_CANDIDATES-1:0]                             truncated,
+  input  logic                                                  dropped,
 
   // RESULTS
   output logic [MAX_CANDIDATES-1:0][63:0]                       result_word,
@@ -94,11 +95,12 @@
     end
   end
 
-  // A slot without a candidate gets no entry, so its sum and flag are already zero.
+  // A slot without a candidate gets no entry, so its sum and flag are already zero. The drop flag
+  // stands in every slot.
   always_comb begin
     for (int c = 0; c < MAX_CANDIDATES; c++)
       result_word[c] = {WORD_RESULT, tile_id, 2'(c), held_present[c], held_isolated[c], held_truncated[c],
-                        held_candidate[c], 1'b0, held_sum[c]};
+                        held_candidate[c], dropped, held_sum[c]};
   end
 
   // TRUNCATION COUNT
--- a/rtl/iso_tile.sv
+++ b/rtl/iso_tile.sv
@@ -119,6 +119,7 @@
   logic [MAX_TRACKS-1:0][TRACK_BITS-1:0]    staging_track;
   logic [MAX_CANDIDATES-1:0]                staging_cand_valid;
   logic [MAX_CANDIDATES-1:0][CAND_BITS-1:0] staging_cand;
+  logic                                     dropped;
 
   iso_capture u_capture (
     .clk           (clk),
@@ -136,7 +137,8 @@
     .cand_valid    (staging_cand_valid),
     .cand          (staging_cand),
     .track_dropped (track_dropped),
-    .cand_dropped  (cand_dropped)
+    .cand_dropped  (cand_dropped),
+    .dropped       (dropped)
   );
 
   // SORTERS
@@ -285,6 +287,7 @@
     .exit_slot       (exit_slot),
     .exit_sum        (exit_sum),
     .truncated       (truncated),
+    .dropped         (dropped),
     .result_word     (result_word),
     .truncated_count (truncated_count)
   );
