RTL change for the release 1.1 ECO: the receive word stage takes no word while the
sync acquired report waits, so that nothing received after it reaches the core first

--- a/rtl/rx_word.sv
+++ b/rtl/rx_word.sv
@@ -142,6 +142,7 @@
   logic [33:0] out_entry_next;
   logic        out_frame_next;
   logic        out_retry_next;
+  logic        words_in_sync;
 
   // Decode both lanes, lane 0 first
   decoder_8b10b u_decoder_lane0 (
@@ -269,6 +270,12 @@
   assign crc_good  = held_valid_q && (~crc_q == held_q) && (mode_now == MODE_NORMAL);
   assign cut_entry = {TAG_EOF, 21'd0, 1'b1, frame_violation_q, 1'b0, 6'd0, EOF_OTHER};
 
+  // Take no word while the sync acquired report waits, so that nothing received after it
+  // goes ahead of it. A waiting sync lost report needs no term of its own, because in sync it
+  // always has the acquired report behind it. A report waits only after a loss of sync or a
+  // reset, and both end in a link reset, which restores the credit of a skipped R_RDY.
+  assign words_in_sync = in_sync && !acquired_now;
+
   // Turn each word into at most two entries
   always_comb begin
     primary_valid        = 1'b0;
@@ -294,9 +301,9 @@
       mode_next          = MODE_NORMAL;
       idle_reported_next = 1'b0;
       repeats_next       = '0;
-    end else if (in_sync && orphan && in_frame_q) begin
+    end else if (words_in_sync && orphan && in_frame_q) begin
       frame_violation_next = 1'b1;
-    end else if (in_sync && strobe) begin
+    end else if (words_in_sync && strobe) begin
       if (!ordered) begin
         repeats_next = '0;
         if (in_frame_q) begin
@@ -415,7 +422,7 @@
       idle_reported_q   <= idle_reported_kept;
       sequence_q        <= sequence_next;
       repeats_q         <= repeats_kept;
-      if (in_sync && strobe && !ordered && in_frame_q) begin
+      if (words_in_sync && strobe && !ordered && in_frame_q) begin
         held_q <= word;
       end
       if (crc_restart) begin
