--- a/rtl/placement.sv
+++ b/rtl/placement.sv
@@ -108,6 +108,8 @@
   logic        ro_ok_q;
   logic [10:0] word_index_q;
   logic [12:0] fcp_dl_q;
+  logic        fcp_dl_enable;
+  logic        fcp_dl_clk;
   logic [10:0] payload_count_q;
   logic        frame_data_q;
   logic        frame_xfer_q;
@@ -129,6 +131,10 @@
   logic        xfer_length_ok_q;
   logic        xfer_range_ok_q;
   logic [13:0] xfer_end;
+  logic        xfer_offset_enable;
+  logic        xfer_offset_clk;
+  logic        xfer_length_enable;
+  logic        xfer_length_clk;
   logic [7:0]  rsp_flags_q;
   logic        resid_clk;
   logic [31:0] rsp_resid_q;
@@ -420,7 +426,6 @@
       frame_data_q  <= 1'b0;
       frame_xfer_q  <= 1'b0;
       frame_rsp_q   <= 1'b0;
-      fcp_dl_q      <= '0;
     end else begin
       if (start_frame | finish) begin
         frame_data_q <= 1'b0;
@@ -431,10 +436,24 @@
         frame_xfer_q <= check_match & rctl_xfer_q & slot_write_open[check_slot];
         frame_rsp_q  <= check_match & rctl_rsp_q & slot_rsp_open[check_slot];
       end
+    end
+  end
 
-      if (check) begin
-        fcp_dl_q <= check_fcp_dl;
-      end
+  // Keep FCP_DL of the checked slot
+  assign fcp_dl_enable = check;
+
+  clock_gate u_fcp_dl_gate (
+    .clk         (clk),
+    .enable      (fcp_dl_enable),
+    .test_enable (scan_en),
+    .gated_clk   (fcp_dl_clk)
+  );
+
+  always_ff @(posedge fcp_dl_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fcp_dl_q <= '0;
+    end else begin
+      fcp_dl_q <= check_fcp_dl;
     end
   end
 
@@ -485,26 +504,49 @@
   );
 
   // Capture transfer ready fields
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign xfer_offset_enable = payload_word & frame_xfer_q & (payload_count_q == 11'd0);
+  assign xfer_length_enable = payload_word & frame_xfer_q & (payload_count_q == 11'd1);
+
+  clock_gate u_xfer_offset_gate (
+    .clk         (clk),
+    .enable      (xfer_offset_enable),
+    .test_enable (scan_en),
+    .gated_clk   (xfer_offset_clk)
+  );
+
+  always_ff @(posedge xfer_offset_clk or negedge rst_n) begin
     if (!rst_n) begin
       xfer_offset_q    <= '0;
-      xfer_length_q    <= '0;
       xfer_offset_ok_q <= 1'b0;
-      xfer_length_ok_q <= 1'b0;
-      xfer_range_ok_q  <= 1'b0;
     end else begin
-      if (payload_word & frame_xfer_q & (payload_count_q == 11'd0)) begin
-        xfer_offset_q    <= entry_data_q[12:0];
-        xfer_offset_ok_q <= (entry_data_q[31:13] == '0) & (entry_data_q[1:0] == 2'd0);
-      end
+      xfer_offset_q    <= entry_data_q[12:0];
+      xfer_offset_ok_q <= (entry_data_q[31:13] == '0) & (entry_data_q[1:0] == 2'd0);
+    end
+  end
 
-      if (payload_word & frame_xfer_q & (payload_count_q == 11'd1)) begin
-        xfer_length_q    <= entry_data_q[12:0];
-        xfer_length_ok_q <= (entry_data_q[31:13] == '0) & (entry_data_q[12:0] != '0);
-      end
+  clock_gate u_xfer_length_gate (
+    .clk         (clk),
+    .enable      (xfer_length_enable),
+    .test_enable (scan_en),
+    .gated_clk   (xfer_length_clk)
+  );
 
-      // Check the range a cycle after capture to keep the sum off the frame end path
-      // Only a burst that ends exactly at FCP_DL may have a length that is not whole words.
+  always_ff @(posedge xfer_length_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      xfer_length_q    <= '0;
+      xfer_length_ok_q <= 1'b0;
+    end else begin
+      xfer_length_q    <= entry_data_q[12:0];
+      xfer_length_ok_q <= (entry_data_q[31:13] == '0) & (entry_data_q[12:0] != '0);
+    end
+  end
+
+  // Check the range a cycle after capture to keep the sum off the frame end path
+  // Only a burst that ends exactly at FCP_DL may have a length that is not whole words.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      xfer_range_ok_q <= 1'b0;
+    end else begin
       xfer_range_ok_q <= xfer_offset_ok_q & xfer_length_ok_q & (xfer_end <= {1'b0, fcp_dl_q})
                          & ((xfer_length_q[1:0] == 2'd0) | (xfer_end == {1'b0, fcp_dl_q}));
     end
--- a/rtl/tx_scheduler.sv
+++ b/rtl/tx_scheduler.sv
@@ -72,11 +72,15 @@
   logic [15:0] command_oxid_q;
   logic        command_accept;
   logic        command_ready_q;
+  logic        command_job_enable;
+  logic        command_job_clk;
 
   logic [2:0]  command_pairs_left_q;
   logic [1:0]  command_pair_q;
   logic        command_req_q;
   logic [5:0]  command_address_q;
+  logic        command_address_enable;
+  logic        command_address_clk;
   logic [COMMAND_INDEX:0] command_reserved_q;
   logic        command_half_q;
   logic        command_entry_pop;
@@ -133,17 +137,32 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       command_valid_q <= 1'b0;
-      command_slot_q  <= '0;
-      command_oxid_q  <= '0;
     end else if (command_accept) begin
       command_valid_q <= 1'b1;
-      command_slot_q  <= tx_cmd_slot;
-      command_oxid_q  <= tx_cmd_oxid;
     end else if (command_start) begin
       command_valid_q <= 1'b0;
     end
   end
 
+  assign command_job_enable = command_accept;
+
+  clock_gate u_command_job_gate (
+    .clk         (clk),
+    .enable      (command_job_enable),
+    .test_enable (scan_en),
+    .gated_clk   (command_job_clk)
+  );
+
+  always_ff @(posedge command_job_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      command_slot_q <= '0;
+      command_oxid_q <= '0;
+    end else begin
+      command_slot_q <= tx_cmd_slot;
+      command_oxid_q <= tx_cmd_oxid;
+    end
+  end
+
   // Fetch the command's four 64-bit words once the last command's are all requested
   assign command_fetch_idle = (command_pairs_left_q == 3'd0) && !command_req_q;
   assign command_raise      = (command_pairs_left_q != 3'd0) && !command_req_q
@@ -157,7 +176,6 @@
       command_pairs_left_q    <= '0;
       command_pair_q          <= '0;
       command_req_q           <= 1'b0;
-      command_address_q       <= '0;
       command_reserved_q      <= '0;
       command_half_q          <= 1'b0;
     end else begin
@@ -177,8 +195,7 @@
       end
 
       if (command_raise) begin
-        command_req_q     <= 1'b1;
-        command_address_q <= {command_fetch_slot_q, 1'b0, command_pair_q};
+        command_req_q <= 1'b1;
       end else if (cmdmem_transmit_ack) begin
         command_req_q <= 1'b0;
       end
@@ -195,6 +212,24 @@
     end
   end
 
+  // Gate the fetch address
+  assign command_address_enable = command_raise;
+
+  clock_gate u_command_address_gate (
+    .clk         (clk),
+    .enable      (command_address_enable),
+    .test_enable (scan_en),
+    .gated_clk   (command_address_clk)
+  );
+
+  always_ff @(posedge command_address_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      command_address_q <= '0;
+    end else begin
+      command_address_q <= {command_fetch_slot_q, 1'b0, command_pair_q};
+    end
+  end
+
   assign cmdmem_transmit_req     = command_req_q;
   assign cmdmem_transmit_address = command_address_q;
 
