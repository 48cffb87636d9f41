--- a/rtl/exchange_drain.sv
+++ b/rtl/exchange_drain.sv
@@ -90,6 +90,8 @@
   logic                    ready_q;
   logic                    ready_stale;
   logic [12:0]             valid_length;
+  logic                    valid_length_enable;
+  logic                    valid_length_clk;
   logic                    bank_req;
   logic                    cmd_req;
   logic [LEVEL_BITS-1:0]   outstanding;
@@ -208,39 +210,31 @@
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      fetch_rsp    <= 1'b0;
-      fetch_count  <= '0;
-      fetch_stop   <= 1'b0;
-      ready_q      <= 1'b0;
-      ready_stale  <= 1'b0;
-      valid_length <= '0;
-      bank_req     <= 1'b0;
-      cmd_req      <= 1'b0;
-      outstanding  <= '0;
-      return_half  <= 1'b0;
+      fetch_rsp   <= 1'b0;
+      fetch_count <= '0;
+      fetch_stop  <= 1'b0;
+      ready_q     <= 1'b0;
+      ready_stale <= 1'b0;
+      bank_req    <= 1'b0;
+      cmd_req     <= 1'b0;
+      outstanding <= '0;
+      return_half <= 1'b0;
     end else begin
       ready_q     <= fetch_count[10:WORD_SHIFT] < prefix;
       ready_stale <= start || drain_ack;
 
       if (start) begin
-        fetch_rsp    <= 1'b0;
-        fetch_count  <= '0;
-        fetch_stop   <= !read;
-        valid_length <= read ? fcp_dl : 13'd0;
+        fetch_rsp   <= 1'b0;
+        fetch_count <= '0;
+        fetch_stop  <= !read;
       end else if (rsp_begin) begin
         fetch_rsp   <= 1'b1;
         fetch_count <= '0;
         fetch_stop  <= 1'b0;
         return_half <= 1'b0;
       end else begin
-        if (fetch_end_expected) begin
-          fetch_stop   <= 1'b1;
-          valid_length <= expected;
-        end
-
-        if (fetch_end_short) begin
-          fetch_stop   <= 1'b1;
-          valid_length <= {fetch_count, 2'b00};
+        if (fetch_end_expected || fetch_end_short) begin
+          fetch_stop <= 1'b1;
         end
 
         if (rsp_end) begin
@@ -272,6 +266,30 @@
     end
   end
 
+  // Gate the valid length
+  // A fetch end needs an active record with its fetch running, so it never meets a start or an
+  // rsp_begin, and the enable needs no priority between them.
+  assign valid_length_enable = start || fetch_end_expected || fetch_end_short;
+
+  clock_gate u_valid_length_gate (
+    .clk         (clk),
+    .enable      (valid_length_enable),
+    .test_enable (scan_en),
+    .gated_clk   (valid_length_clk)
+  );
+
+  always_ff @(posedge valid_length_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      valid_length <= '0;
+    end else if (start) begin
+      valid_length <= read ? fcp_dl : 13'd0;
+    end else if (fetch_end_expected) begin
+      valid_length <= expected;
+    end else begin
+      valid_length <= {fetch_count, 2'b00};
+    end
+  end
+
   assign drain_req            = bank_req;
   assign drain_exchange       = record_slot;
   assign drain_word           = fetch_count[9:0];
--- a/rtl/exchange_order.sv
+++ b/rtl/exchange_order.sv
@@ -3,6 +3,7 @@
 module exchange_order (
   input  logic       clk,
   input  logic       core_rst_n,
+  input  logic       scan_en,
 
   input  logic       push,
   input  logic       push_rejected,
@@ -34,13 +35,31 @@
   // Record each accepted or rejected command
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      for (int i = 0; i < 8; i++) begin
-        entries[i] <= '0;
-      end
       tail <= '0;
     end else if (push) begin
-      entries[tail[2:0]] <= {push_rejected, push_slot};
-      tail               <= tail + 4'd1;
+      tail <= tail + 4'd1;
+    end
+  end
+
+  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
+    logic entry_enable;
+    logic entry_clk;
+
+    assign entry_enable = push && (tail[2:0] == 3'(entry));
+
+    clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (entry_enable),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        entries[entry] <= '0;
+      end else begin
+        entries[entry] <= {push_rejected, push_slot};
+      end
     end
   end
 
--- a/rtl/exchange_scoreboard.sv
+++ b/rtl/exchange_scoreboard.sv
@@ -51,6 +51,8 @@
   logic                   walking;
   logic [2:0]             walk_slot;
   logic [10:0]            walk_words;
+  logic                   walk_start_enable;
+  logic                   walk_start_clk;
   logic [PREFIX_BITS-1:0] walk_granule;
   logic                   walk_read;
   logic                   walk_done;
@@ -180,8 +182,6 @@
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       walking      <= 1'b0;
-      walk_slot    <= '0;
-      walk_words   <= '0;
       walk_granule <= '0;
       fetched      <= 1'b0;
     end else begin
@@ -189,8 +189,6 @@
         walking <= 1'b0;
       end else if (!walking && (pending != '0)) begin
         walking      <= 1'b1;
-        walk_slot    <= pick_slot;
-        walk_words   <= pick_expected[12:2] + 11'(|pick_expected[1:0]);
         walk_granule <= '0;
       end else if (walk_read) begin
         walk_granule <= walk_granule + 1'b1;
@@ -207,6 +205,27 @@
     end
   end
 
+  // Gate the walk setup
+  // An abort or an end needs a walk under way, so it never meets a walk start.
+  assign walk_start_enable = !walking && (pending != '0);
+
+  clock_gate u_walk_start_gate (
+    .clk         (clk),
+    .enable      (walk_start_enable),
+    .test_enable (scan_en),
+    .gated_clk   (walk_start_clk)
+  );
+
+  always_ff @(posedge walk_start_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      walk_slot  <= '0;
+      walk_words <= '0;
+    end else begin
+      walk_slot  <= pick_slot;
+      walk_words <= pick_expected[12:2] + 11'(|pick_expected[1:0]);
+    end
+  end
+
   // Compare each granule with its share of the expected length
   assign boundary       = walk_words[10:WORD_SHIFT];
   assign boundary_words = walk_words[WORD_SHIFT-1:0];
--- a/rtl/exchange_table.sv
+++ b/rtl/exchange_table.sv
@@ -162,6 +162,7 @@
   logic [8*PREFIX_BITS-1:0] prefix;
 
   logic [7:0]               timeout;
+  logic                     burst_push;
   logic [2:0]               burst_queue [8];
   logic [3:0]               burst_head;
   logic [3:0]               burst_tail;
@@ -213,6 +214,7 @@
   exchange_order u_order (
     .clk           (ref_clk),
     .core_rst_n    (core_rst_n),
+    .scan_en       (scan_en),
     .push          (intake_queue),
     .push_rejected (intake_reject),
     .push_slot     (intake_slot),
@@ -384,15 +386,35 @@
   // Each slot has one burst pending at most, so eight entries never overflow. An entry whose
   // burst is no longer waiting (its exchange finished, or a reused slot's burst already went
   // out) is dropped here.
+  assign burst_push = xfer_valid && slot_is_open[xfer_slot];
+
   always_ff @(posedge ref_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      for (int i = 0; i < 8; i++) begin
-        burst_queue[i] <= '0;
-      end
       burst_tail <= '0;
-    end else if (xfer_valid && slot_is_open[xfer_slot]) begin
-      burst_queue[burst_tail[2:0]] <= xfer_slot;
-      burst_tail                   <= burst_tail + 4'd1;
+    end else if (burst_push) begin
+      burst_tail <= burst_tail + 4'd1;
+    end
+  end
+
+  for (genvar entry = 0; entry < 8; entry++) begin : g_burst
+    logic entry_enable;
+    logic entry_clk;
+
+    assign entry_enable = burst_push && (burst_tail[2:0] == 3'(entry));
+
+    clock_gate u_entry_gate (
+      .clk         (ref_clk),
+      .enable      (entry_enable),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        burst_queue[entry] <= '0;
+      end else begin
+        burst_queue[entry] <= xfer_slot;
+      end
     end
   end
 
