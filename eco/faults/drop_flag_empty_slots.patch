deliberate test bug: the drop flag is missing from the slots without a candidate

--- a/build/eco/src/rtl/iso_decide.sv
+++ b/build/eco/src/rtl/iso_decide.sv
@@ -100,7 +100,7 @@
   always_comb begin
     for (int c = 0; c < MAX_CANDIDATES; c++)
       result_word[c] = {WORD_RESULT, tile_id, 2'(c), held_present[c], held_isolated[c], held_truncated[c],
-                        held_candidate[c], dropped, held_sum[c]};
+                        held_candidate[c], dropped && held_present[c], held_sum[c]};
   end
 
   // TRUNCATION COUNT
