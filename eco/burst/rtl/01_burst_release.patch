Releases 1.5 and 2.5: a slot is released only once no burst of it is queued or offered, and an
entry of a finished exchange that reaches the head of the burst queue is dropped and clears the
slot's pending burst (design review, B9)

diff -ru a/rtl/exchange_slot.sv b/rtl/exchange_slot.sv
--- a/rtl/exchange_slot.sv
+++ b/rtl/exchange_slot.sv
@@ -34,6 +34,7 @@
   input  logic [12:0] xfer_length,
   input  logic        xfer_take,
   input  logic        xfer_done,
+  input  logic        xfer_drop,
 
   input  logic        rsp_load,
   input  logic        rsp_truncated,
@@ -108,7 +109,11 @@
   assign normal_finish = (state == OPEN) && rsp_valid_flag && (!read || data_complete);
   assign rsp_finish    = rsp_enable && !read;
   assign finish        = normal_finish || (live && abort) || ((state == OPEN) && timeout);
-  assign release_slot  = (state == DONE) && !placement_busy && !transmit_busy && !cmd_held && !xfer_handed;
+  // A burst of the slot that is still queued or offered also holds the slot, so that no later
+  // exchange in it inherits the burst. The pending flag clears when the burst is done or when its
+  // queue entry is dropped.
+  assign release_slot  = (state == DONE) && !placement_busy && !transmit_busy && !cmd_held && !xfer_handed
+                         && !xfer_pending_flag;
 
   assign rxid_enable = rxid_load && (state == OPEN) && !rxid_recorded;
   assign xfer_enable = xfer_load && (state == OPEN);
@@ -116,7 +121,7 @@
 
   assign control_enable = reserve || unreserve || take || queue || discard || finish || drain_done
                           || release_slot || cmd_take || cmd_sent || rxid_enable || xfer_enable
-                          || xfer_take || xfer_done || rsp_enable || frame_error || (link_reset && live);
+                          || xfer_take || xfer_done || xfer_drop || rsp_enable || frame_error || (link_reset && live);
 
   // Gate each register group
   clock_gate u_control_gate (
@@ -244,7 +249,7 @@
 
         if (xfer_enable) begin
           xfer_pending_flag <= 1'b1;
-        end else if (xfer_done) begin
+        end else if (xfer_done || xfer_drop) begin
           xfer_pending_flag <= 1'b0;
         end
 
diff -ru a/rtl/exchange_table.sv b/rtl/exchange_table.sv
--- a/rtl/exchange_table.sv
+++ b/rtl/exchange_table.sv
@@ -166,6 +166,7 @@
   logic [3:0]               burst_head;
   logic [3:0]               burst_tail;
   logic [2:0]               burst_slot;
+  logic                     burst_drop;
 
   // Take commands from the emulator
   assign take_allowed = scoreboard_idle && !commit_valid && !rsp_stage_valid;
@@ -309,6 +310,7 @@
       .xfer_length         (xfer_length),
       .xfer_take           (tx_data_valid && tx_data_ready && (tx_data_slot == 3'(s))),
       .xfer_done           (tx_data_done && (tx_data_done_slot == 3'(s))),
+      .xfer_drop           (burst_drop && (burst_slot == 3'(s))),
       .rsp_load            (rsp_apply && (rsp_stage_slot == 3'(s))),
       .rsp_truncated       (rsp_stage_truncated),
       .rsp_length          (rsp_stage_bytes),
@@ -385,2 +387,3 @@
-  // burst is no longer waiting (its exchange finished, or a reused slot's burst already went
-  // out) is dropped here.
+  // exchange has finished is dropped here, and the drop clears the slot's pending burst. A slot
+  // is released only once it has no pending burst, so an entry or an offer never outlives its
+  // exchange's slot and is never served by a later exchange in it.
@@ -397,6 +400,7 @@
   end
 
   assign burst_slot = burst_queue[burst_head[2:0]];
+  assign burst_drop = !tx_data_valid && (burst_head != burst_tail) && !slot_xfer_waiting[burst_slot];
 
   always_ff @(posedge ref_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
