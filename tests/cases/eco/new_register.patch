Trial change for the ECO stage's new-register steps, not a design change: each exchange
slot gets a register that holds ABORT for one cycle and ORs it into the ABORTED flag

--- a/rtl/exchange_slot.sv
+++ b/rtl/exchange_slot.sv
@@ -80,6 +80,7 @@
   logic        frame_error_flag;
   logic        timeout_flag;
   logic        aborted_flag;
+  logic        abort_seen_q;
   logic        link_reset_flag;
   logic        cmd_held;
   logic        cmd_sent_flag;
@@ -300,7 +301,15 @@
   assign sent         = cmd_sent_flag;
   assign rsp_stored   = rsp_valid_flag;
   assign oxid         = {use_count, SLOT};
-  assign flags        = {link_reset_flag, aborted_flag, timeout_flag, frame_error_flag,
+  always_ff @(posedge control_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      abort_seen_q <= 1'b0;
+    end else begin
+      abort_seen_q <= abort && live;
+    end
+  end
+
+  assign flags        = {link_reset_flag, aborted_flag | abort_seen_q, timeout_flag, frame_error_flag,
                          truncated_flag && rsp_valid_flag, rsp_valid_flag};
   assign rxid_known   = rxid_recorded;
   assign xfer_pending = xfer_pending_flag;
