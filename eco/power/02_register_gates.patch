--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -5,6 +5,7 @@
 (
   input  logic        ref_clk,
   input  logic        chip_rst_n,
+  input  logic        scan_en,
 
   input  logic        reg_request,
   input  logic        reg_write,
@@ -50,6 +51,25 @@
   logic [15:0] cut_count_q;
   logic [31:0] read_data_q;
   logic [31:0] status_word;
+  logic        dropped_clear;
+  logic        crc_error_clear;
+  logic        cut_clear;
+  logic        s_id_enable;
+  logic        d_id_enable;
+  logic        peer_bb_credit_enable;
+  logic        timeout_enable;
+  logic        dropped_count_enable;
+  logic        crc_error_count_enable;
+  logic        cut_count_enable;
+  logic        read_data_enable;
+  logic        s_id_clk;
+  logic        d_id_clk;
+  logic        peer_bb_credit_clk;
+  logic        timeout_clk;
+  logic        dropped_count_clk;
+  logic        crc_error_count_clk;
+  logic        cut_count_clk;
+  logic        read_data_clk;
 
   assign write_strobe = reg_request && reg_write;
   assign read_strobe = reg_request && !reg_write;
@@ -80,64 +100,163 @@
     end
   end
 
+  // Gate the link and timeout settings
+  // These gates, and those of the counters, also open during chip reset. A simulation can start
+  // with chip_rst_n already low and see no falling edge, and a gated register would then keep
+  // its start value until its first write, where an ungated one takes its reset at the next clock.
+  assign s_id_enable = !chip_rst_n || (write_strobe && reg_address == REG_S_ID);
+  assign d_id_enable = !chip_rst_n || (write_strobe && reg_address == REG_D_ID);
+  assign peer_bb_credit_enable = !chip_rst_n || (write_strobe && reg_address == REG_PEER_BB_CREDIT);
+  assign timeout_enable = !chip_rst_n || (write_strobe && reg_address == REG_TIMEOUT);
+
+  clock_gate u_s_id_gate (
+    .clk         (ref_clk),
+    .enable      (s_id_enable),
+    .test_enable (scan_en),
+    .gated_clk   (s_id_clk)
+  );
+
+  clock_gate u_d_id_gate (
+    .clk         (ref_clk),
+    .enable      (d_id_enable),
+    .test_enable (scan_en),
+    .gated_clk   (d_id_clk)
+  );
+
+  clock_gate u_peer_bb_credit_gate (
+    .clk         (ref_clk),
+    .enable      (peer_bb_credit_enable),
+    .test_enable (scan_en),
+    .gated_clk   (peer_bb_credit_clk)
+  );
+
+  clock_gate u_timeout_gate (
+    .clk         (ref_clk),
+    .enable      (timeout_enable),
+    .test_enable (scan_en),
+    .gated_clk   (timeout_clk)
+  );
+
   // Write the link and timeout settings
-  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
+  always_ff @(posedge s_id_clk or negedge chip_rst_n) begin
     if (!chip_rst_n) begin
       s_id_q <= 24'h000001;
+    end else begin
+      s_id_q <= reg_write_data[23:0];
+    end
+  end
+
+  always_ff @(posedge d_id_clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
       d_id_q <= 24'h000002;
+    end else begin
+      d_id_q <= reg_write_data[23:0];
+    end
+  end
+
+  always_ff @(posedge peer_bb_credit_clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
       peer_bb_credit_q <= 8'd1;
+    end else begin
+      peer_bb_credit_q <= reg_write_data[7:0];
+    end
+  end
+
+  always_ff @(posedge timeout_clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
       timeout_q <= 16'd0;
+    end else begin
+      timeout_q <= reg_write_data[15:0];
+    end
+  end
+
+  // Pulse the abort bits
+  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
       abort_q <= 8'd0;
     end else begin
-      if (write_strobe && reg_address == REG_S_ID) begin
-        s_id_q <= reg_write_data[23:0];
-      end
-      if (write_strobe && reg_address == REG_D_ID) begin
-        d_id_q <= reg_write_data[23:0];
-      end
-      if (write_strobe && reg_address == REG_PEER_BB_CREDIT) begin
-        peer_bb_credit_q <= reg_write_data[7:0];
-      end
-      if (write_strobe && reg_address == REG_TIMEOUT) begin
-        timeout_q <= reg_write_data[15:0];
-      end
       abort_q <= (write_strobe && reg_address == REG_ABORT) ? reg_write_data[7:0] : 8'd0;
     end
   end
 
+  // Gate the event counters
+  // A saturated counter keeps its gate shut until it is cleared.
+  assign dropped_clear = write_strobe && reg_address == REG_FRAMES_DROPPED;
+  assign crc_error_clear = write_strobe && reg_address == REG_CRC_ERRORS;
+  assign cut_clear = write_strobe && reg_address == REG_FRAMES_CUT;
+
+  assign dropped_count_enable = !chip_rst_n || dropped_clear || (count_dropped && dropped_count_q != 16'hFFFF);
+  assign crc_error_count_enable = !chip_rst_n || crc_error_clear || (count_crc_error && crc_error_count_q != 16'hFFFF);
+  assign cut_count_enable = !chip_rst_n || cut_clear || (count_cut && cut_count_q != 16'hFFFF);
+
+  clock_gate u_dropped_count_gate (
+    .clk         (ref_clk),
+    .enable      (dropped_count_enable),
+    .test_enable (scan_en),
+    .gated_clk   (dropped_count_clk)
+  );
+
+  clock_gate u_crc_error_count_gate (
+    .clk         (ref_clk),
+    .enable      (crc_error_count_enable),
+    .test_enable (scan_en),
+    .gated_clk   (crc_error_count_clk)
+  );
+
+  clock_gate u_cut_count_gate (
+    .clk         (ref_clk),
+    .enable      (cut_count_enable),
+    .test_enable (scan_en),
+    .gated_clk   (cut_count_clk)
+  );
+
   // Count events, saturating, and clear on any write
   // An event in the cycle of the clearing write is kept, so the counter then reads 1.
-  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
+  always_ff @(posedge dropped_count_clk or negedge chip_rst_n) begin
     if (!chip_rst_n) begin
       dropped_count_q <= 16'd0;
+    end else if (dropped_clear) begin
+      dropped_count_q <= {15'd0, count_dropped};
+    end else begin
+      dropped_count_q <= dropped_count_q + 16'd1;
+    end
+  end
+
+  always_ff @(posedge crc_error_count_clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
       crc_error_count_q <= 16'd0;
+    end else if (crc_error_clear) begin
+      crc_error_count_q <= {15'd0, count_crc_error};
+    end else begin
+      crc_error_count_q <= crc_error_count_q + 16'd1;
+    end
+  end
+
+  always_ff @(posedge cut_count_clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
       cut_count_q <= 16'd0;
+    end else if (cut_clear) begin
+      cut_count_q <= {15'd0, count_cut};
     end else begin
-      if (write_strobe && reg_address == REG_FRAMES_DROPPED) begin
-        dropped_count_q <= {15'd0, count_dropped};
-      end else if (count_dropped && dropped_count_q != 16'hFFFF) begin
-        dropped_count_q <= dropped_count_q + 16'd1;
-      end
-      if (write_strobe && reg_address == REG_CRC_ERRORS) begin
-        crc_error_count_q <= {15'd0, count_crc_error};
-      end else if (count_crc_error && crc_error_count_q != 16'hFFFF) begin
-        crc_error_count_q <= crc_error_count_q + 16'd1;
-      end
-      if (write_strobe && reg_address == REG_FRAMES_CUT) begin
-        cut_count_q <= {15'd0, count_cut};
-      end else if (count_cut && cut_count_q != 16'hFFFF) begin
-        cut_count_q <= cut_count_q + 16'd1;
-      end
+      cut_count_q <= cut_count_q + 16'd1;
     end
   end
 
   // Read a register
   assign status_word = {8'd0, open_slots, credit_in_use, 3'd0, emu_open_q, rx_sync, link_state};
+  assign read_data_enable = read_strobe;
 
-  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
+  clock_gate u_read_data_gate (
+    .clk         (ref_clk),
+    .enable      (read_data_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_data_clk)
+  );
+
+  always_ff @(posedge read_data_clk or negedge chip_rst_n) begin
     if (!chip_rst_n) begin
       read_data_q <= 32'd0;
-    end else if (read_strobe) begin
+    end else begin
       case (reg_address)
         REG_ID:             read_data_q <= CHIP_ID;
         REG_CONTROL:        read_data_q <= {29'd0, control_q};
--- a/rtl/spi_port.sv
+++ b/rtl/spi_port.sv
@@ -8,6 +8,7 @@
   input  logic        ref_clk,
   input  logic        chip_rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   output logic        reg_request,
   output logic        reg_write,
@@ -39,6 +40,8 @@
   logic [31:0] read_data_q;
   logic        command_done;
   logic        write_done;
+  logic        read_data_enable;
+  logic        read_data_clk;
 
   // Hold the shift logic in reset between transfers
   // spi_clk runs only inside a transfer, so a synchronized reset could never release.
@@ -131,10 +134,18 @@
     end
   end
 
-  always_ff @(posedge ref_clk) begin
-    if (read_pending_q) begin
-      read_data_q <= reg_read_data;
-    end
+  // Capture the read result
+  assign read_data_enable = read_pending_q;
+
+  clock_gate u_read_data_gate (
+    .clk         (ref_clk),
+    .enable      (read_data_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_data_clk)
+  );
+
+  always_ff @(posedge read_data_clk) begin
+    read_data_q <= reg_read_data;
   end
 
   assign reg_request = request_seen != request_seen_q;
--- a/rtl/fcsa_core.sv
+++ b/rtl/fcsa_core.sv
@@ -527,6 +527,7 @@
     .ref_clk        (ref_clk),
     .chip_rst_n     (chip_rst_n),
     .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .reg_request    (reg_request),
     .reg_write      (reg_write),
     .reg_address    (reg_address),
@@ -537,6 +538,7 @@
   register_file u_register_file (
     .ref_clk            (ref_clk),
     .chip_rst_n         (chip_rst_n),
+    .scan_en            (scan_en),
     .reg_request        (reg_request),
     .reg_write          (reg_write),
     .reg_address        (reg_address),
