RTL change for the release 1.1 ECO: the FCP_RSP of a command other than a read wins
over an abort or a timeout in the cycle that stores it, as the normal finish does

--- a/rtl/exchange_slot.sv
+++ b/rtl/exchange_slot.sv
@@ -88,6 +88,7 @@
   logic        xfer_handed;
   logic        live;
   logic        normal_finish;
+  logic        rsp_finish;
   logic        finish;
   logic        release_slot;
   logic        control_enable;
@@ -105,6 +106,7 @@
   // Decode the state
   assign live          = (state == STAGING) || (state == OPEN);
   assign normal_finish = (state == OPEN) && rsp_valid_flag && (!read || data_complete);
+  assign rsp_finish    = rsp_enable && !read;
   assign finish        = normal_finish || (live && abort) || ((state == OPEN) && timeout);
   assign release_slot  = (state == DONE) && !placement_busy && !transmit_busy && !cmd_held && !xfer_handed;
 
@@ -215,8 +217,9 @@
           frame_error_flag <= 1'b1;
         end
 
-        // A normal finish in the same cycle wins over a timeout or an abort
-        if (finish && !normal_finish) begin
+        // A normal finish in the same cycle wins over a timeout or an abort, and so does the
+        // FCP_RSP of a command other than a read, which finishes it normally one cycle later
+        if (finish && !normal_finish && !rsp_finish) begin
           timeout_flag <= (state == OPEN) && timeout;
           aborted_flag <= abort;
         end
