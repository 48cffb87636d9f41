Release 1.4 and 2.4: the drain ends a read short only when the current copy of the
scoreboard prefix also shows its granule incomplete (design review, B8)

diff -ru a/rtl/exchange_drain.sv b/rtl/exchange_drain.sv
--- a/rtl/exchange_drain.sv
+++ b/rtl/exchange_drain.sv
@@ -192,11 +192,15 @@
 
   // Fetch data words while their granules are complete
   // Once the exchange has finished and the scoreboard has settled, the first incomplete
-  // granule ends the valid data, and the rest of the record is zero.
+  // granule ends the valid data, and the rest of the record is zero. ready_q is a cycle behind
+  // the copy of prefix, and a scoreboard walk that ends after the finish brings settled and its
+  // new prefix into the copy together, so the end also needs that prefix to show the granule
+  // incomplete.
   assign beyond             = {fetch_count, 2'b00} >= expected;
   assign data_fetch         = active && !fetch_rsp && !fetch_stop && !bank_req;
   assign fetch_end_expected = data_fetch && beyond;
-  assign fetch_end_short    = data_fetch && !beyond && !ready_stale && !ready_q && finished && settled;
+  assign fetch_end_short    = data_fetch && !beyond && !ready_stale && !ready_q && finished && settled
+                              && (fetch_count[10:WORD_SHIFT] >= prefix);
   assign bank_issue         = data_fetch && !beyond && !ready_stale && ready_q && (reserved < BUFFER_DEPTH);
 
   // Fetch the stored FCP_RSP one half word at a time
