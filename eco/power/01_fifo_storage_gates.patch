--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -2,8 +2,11 @@
 
 module async_fifo #(
   parameter int WIDTH = 8,
-  parameter int DEPTH = 8
+  parameter int DEPTH = 8,
+  parameter bit GATE_STORAGE = 1'b0
 ) (
+  input  logic             scan_en,
+
   input  logic             write_clk,
   input  logic             write_rst_n,
   input  logic             write_valid,
@@ -162,9 +165,36 @@
   end
 
   // Store the entry
-  always_ff @(posedge write_clk) begin
-    if (write_push) begin
-      storage[write_binary_q[ADDRESS_BITS-1:0]] <= write_data;
+  // Each gated entry is a variable of its own, so that entries on eight
+  // clocks are not read as one memory. It takes no reset, as in the ungated
+  // FIFO, since a reset would change what the read side pops in the cycles
+  // before it sees a reset of the write side alone.
+  if (GATE_STORAGE) begin : g_gated_storage
+    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+      logic entry_enable;
+      logic entry_clk;
+      logic [WIDTH-1:0] entry_q;
+
+      assign entry_enable = write_push && (write_binary_q[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry));
+
+      clock_gate u_entry_gate (
+        .clk         (write_clk),
+        .enable      (entry_enable),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk)
+      );
+
+      always_ff @(posedge entry_clk) begin
+        entry_q <= write_data;
+      end
+
+      assign storage[entry] = entry_q;
+    end
+  end else begin : g_plain_storage
+    always_ff @(posedge write_clk) begin
+      if (write_push) begin
+        storage[write_binary_q[ADDRESS_BITS-1:0]] <= write_data;
+      end
     end
   end
 
--- a/rtl/emu_port.sv
+++ b/rtl/emu_port.sv
@@ -5,6 +5,7 @@
   input  logic       emu_rst_n,
   input  logic       ref_clk,
   input  logic       core_rst_n,
+  input  logic       scan_en,
   input  logic       emu_open,
 
   input  logic [7:0] emu_in_data_pad,
@@ -89,11 +90,16 @@
 
   assign emu_in_ready_pad = in_ready_q;
 
+  // Keep the input storage on the plain clock
+  // Its gate would save little and would add delay on emu_clk against the 2 ns hold of the
+  // emulator inputs.
   /* verilator lint_off PINCONNECTEMPTY */
   async_fifo #(
-    .WIDTH (8),
-    .DEPTH (DEPTH)
+    .WIDTH        (8),
+    .DEPTH        (DEPTH),
+    .GATE_STORAGE (1'b0)
   ) u_in_fifo (
+    .scan_en       (scan_en),
     .write_clk     (emu_clk),
     .write_rst_n   (emu_rst_n),
     .write_valid   (in_valid_q),
@@ -133,9 +139,11 @@
   assign emu_out_data_func = out_data_q;
 
   async_fifo #(
-    .WIDTH (8),
-    .DEPTH (DEPTH)
+    .WIDTH        (8),
+    .DEPTH        (DEPTH),
+    .GATE_STORAGE (1'b1)
   ) u_out_fifo (
+    .scan_en       (scan_en),
     .write_clk     (ref_clk),
     .write_rst_n   (core_rst_n),
     .write_valid   (emu_out_valid && emu_open),
--- a/rtl/fcsa_core.sv
+++ b/rtl/fcsa_core.sv
@@ -219,9 +219,11 @@
   );
 
   async_fifo #(
-    .WIDTH (34),
-    .DEPTH (8)
+    .WIDTH        (34),
+    .DEPTH        (8),
+    .GATE_STORAGE (1'b1)
   ) u_rx_fifo (
+    .scan_en       (scan_en),
     .write_clk     (rx_clk_int),
     .write_rst_n   (rx_rst_n),
     .write_valid   (rx_write_valid),
@@ -485,6 +487,7 @@
     .emu_rst_n         (emu_rst_n),
     .ref_clk           (ref_clk),
     .core_rst_n        (core_rst_n),
+    .scan_en           (scan_en),
     .emu_open          (emu_open),
     .emu_in_data_pad   (emu_in_data),
     .emu_in_valid_pad  (emu_in_valid),
