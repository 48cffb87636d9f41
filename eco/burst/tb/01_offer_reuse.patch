Testbench run for releases 1.5 and 2.5: a write's burst that waits behind a 4 KB burst while its
exchange finishes, in the offer and in the burst queue, against the next command in its slot

--- a/tb/fcsa_emulator.sv
+++ b/tb/fcsa_emulator.sv
@@ -43,6 +43,7 @@
   expected_t  expected[$];
   logic [7:0] record[$];
   finished_t  finished[$];
+  finished_t  record_of[int];
   int         records_received = 0;
   logic [7:0] last_flags = '0;
   int         last_valid_length = 0;
@@ -284,6 +285,7 @@
                $realtime, item.tag, flags, done.slot, done.ox_id, valid_length);
     record.delete();
     finished.push_back(done);
+    record_of[item.tag] = done;
   endfunction
 
   // Outcomes of the open records are left free, as after a receive-link reset
--- a/tb/fcsa_target.sv
+++ b/tb/fcsa_target.sv
@@ -150,6 +150,9 @@
   bit          ex_burst_active[int];
   bit          ex_steps_done[int];
   bit          ex_forgotten[int];
+  bit          ex_finished[int];
+  bit          ex_barred[int];
+  int          burst_order[$];
   int          ox_to_exchange[int];
   int          tag_ox_id[int];
   int          tag_exchange[int];
@@ -714,6 +717,8 @@
     ex_burst_active[exchange] = 0;
     ex_steps_done[exchange] = 0;
     ex_forgotten[exchange] = 0;
+    ex_finished[exchange] = 0;
+    ex_barred[exchange] = 0;
     ox_to_exchange[ox_id] = exchange;
     tag_ox_id[tag] = ox_id;
     tag_exchange[tag] = exchange;
@@ -728,25 +733,53 @@
     int offset;
     int length;
     int fill;
+    int due;
     bit last;
     ox_id = frame_in[4][31:16];
+    offset = frame_in[5];
+    fill = frame_in[2][1:0];
+    length = 4 * (frame_in.size() - 7) - fill;
+    last = frame_in[2][23:0] == (F_CTL_DATA_LAST | 24'(fill));
     if (!ox_to_exchange.exists(ox_id)) begin
       fail($sformatf("FCP_DATA with unknown OX_ID 'h%04x", ox_id));
+      follow_sequence_id();
       return;
     end
     exchange = ox_to_exchange[ox_id];
-    offset = frame_in[5];
-    fill = frame_in[2][1:0];
-    length = 4 * (frame_in.size() - 7) - fill;
-    last = frame_in[2][23:0] == (F_CTL_DATA_LAST | 24'(fill));
-    if (!ex_write[exchange] || ex_burst_start.size() == 0) begin
-      fail($sformatf("FCP_DATA for OX_ID 'h%04x with no FCP_XFER_RDY accepted", ox_id));
+    if (ex_read[exchange]) begin
+      fail($sformatf("FCP_DATA for OX_ID 'h%04x, a read (RX_ID 'h%04x, offset %0d, %0d bytes)",
+                     ox_id, frame_in[4][15:0], offset, length));
+      follow_sequence_id();
+      return;
+    end
+    if (ex_barred[exchange]) begin
+      fail($sformatf("FCP_DATA for OX_ID 'h%04x, whose exchange finished before its burst could be offered",
+                     ox_id));
+      follow_sequence_id();
+      return;
+    end
+
+    // Pass over bursts that their finished exchanges left unsent
+    while (ex_burst_exchange.size() > 0 && ex_burst_exchange[0] != exchange
+           && ex_finished[ex_burst_exchange[0]] && !ex_burst_active[ex_burst_exchange[0]])
+      drop_burst(0);
+
+    due = pending_burst(exchange);
+    if (!ex_write[exchange] || due < 0) begin
+      fail($sformatf("FCP_DATA for OX_ID 'h%04x with no FCP_XFER_RDY accepted (RX_ID 'h%04x, offset %0d, %0d bytes)",
+                     ox_id, frame_in[4][15:0], offset, length));
+      follow_sequence_id();
       return;
     end
-    if (ex_burst_exchange[0] != exchange) begin
+
+    // Take a burst that left out of order as due, so that one fault gives one line
+    if (due != 0) begin
       fail($sformatf("FCP_DATA for OX_ID 'h%04x while the burst of OX_ID 'h%04x is due", ox_id,
                      ex_ox_id[ex_burst_exchange[0]]));
-      return;
+      ex_burst_start.push_front(ex_burst_start[due]);
+      ex_burst_length.push_front(ex_burst_length[due]);
+      ex_burst_exchange.push_front(ex_burst_exchange[due]);
+      drop_burst(due + 1);
     end
     if (!ex_burst_active[exchange]) begin
       ex_burst_active[exchange] = 1;
@@ -766,6 +799,9 @@
                      ex_rx_id_recorded[exchange]));
     if (length > 1024 || length <= 0)
       fail($sformatf("FCP_DATA of %0d bytes", length));
+    if (offset + length > ex_burst_start[0] + ex_burst_length[0])
+      fail($sformatf("FCP_DATA of OX_ID 'h%04x at offset %0d with %0d bytes, beyond the burst of %0d bytes at %0d",
+                     ox_id, offset, length, ex_burst_length[0], ex_burst_start[0]));
     for (int index = 0; index < length + fill; index++) begin
       logic [7:0] expected;
       logic [7:0] seen;
@@ -784,14 +820,64 @@
         fail("last frame of a burst lacks the last F_CTL or EOFt");
       ex_burst_active[exchange] = 0;
       ex_bursts_done[exchange]++;
-      void'(ex_burst_start.pop_front());
-      void'(ex_burst_length.pop_front());
-      void'(ex_burst_exchange.pop_front());
+      burst_order.push_back(exchange);
+      drop_burst(0);
     end else if (last || eof[15:0] != 16'hD5D5) begin
       fail("frame inside a burst carries the last F_CTL or no EOFn");
     end
   endfunction
 
+  // Keep the SEQ_ID count through a frame that fails, so that one fault gives one line
+  function automatic void follow_sequence_id();
+    if (frame_in_sof == OS_SOFI3)
+      check_sequence_id(frame_in[3][31:24]);
+  endfunction
+
+  function automatic int pending_burst(int exchange);
+    foreach (ex_burst_exchange[index])
+      if (ex_burst_exchange[index] == exchange)
+        return index;
+    return -1;
+  endfunction
+
+  function automatic void drop_burst(int index);
+    ex_burst_start.delete(index);
+    ex_burst_length.delete(index);
+    ex_burst_exchange.delete(index);
+  endfunction
+
+  // An exchange that the test finishes while its burst waits may leave that burst unsent. A
+  // barred burst was still queued behind another when its exchange finished, so it must
+  // never be sent.
+  function automatic void finish_exchange(int exchange, bit barred);
+    int index;
+    ex_finished[exchange] = 1;
+    ex_barred[exchange] = barred;
+    if (!barred)
+      return;
+    index = pending_burst(exchange);
+    while (index >= 0) begin
+      drop_burst(index);
+      index = pending_burst(exchange);
+    end
+  endfunction
+
+  // Fail every burst still open or owed by an open exchange, and forget the rest
+  function automatic void check_bursts_left(string what);
+    while (ex_burst_exchange.size() > 0) begin
+      int exchange;
+      exchange = ex_burst_exchange[0];
+      if (ex_burst_active[exchange])
+        fail($sformatf("%s: the burst of OX_ID 'h%04x stopped at offset %0d", what,
+                       ex_ox_id[exchange], ex_burst_next[exchange]));
+      else if (!ex_finished[exchange])
+        fail($sformatf("%s: the burst of OX_ID 'h%04x at offset %0d was never sent", what,
+                       ex_ox_id[exchange], ex_burst_start[0]));
+      ex_burst_active[exchange] = 0;
+      drop_burst(0);
+    end
+  endfunction
+
   // Frames toward the chip
   task automatic queue_frame(int exchange, logic [7:0] r_ctl, int ox_id, int offset,
                              logic [31:0] payload[$], int modifiers, bit read_data,
--- a/tb/fcsa_tb.sv
+++ b/tb/fcsa_tb.sv
@@ -501,7 +501,7 @@
     case (test_name)
       "workload", "credit", "resets", "reset_min", "reset_crossing", "short_reads",
       "frame_errors", "rsp_sense", "spi", "ppm_fast", "ppm_slow", "link", "drain_races",
-      "timeout_max": ;
+      "offer_reuse", "timeout_max": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_test();
@@ -551,6 +551,13 @@
       finish_test();
     end
   end
+  initial begin
+    #1;
+    if (test_name == "offer_reuse") begin
+      test_offer_reuse();
+      finish_test();
+    end
+  end
 
   // Runs outside the sign-off bench
   initial begin
--- a/tb/fcsa_tb_tests.svh
+++ b/tb/fcsa_tb_tests.svh
@@ -1489,6 +1489,284 @@
     report_race("abort sweep", "abort", counts, RACE_ABORT_STEPS);
   endtask
 
+  // Bursts that outlast their exchange
+
+  // The burst of write A is accepted while the 4 KB burst of B is on the link, so that it waits
+  // in the exchange table's offer or burst queue while A finishes and its record leaves. C is
+  // sent then and can take A's slot. No FCP_DATA may carry C's OX_ID before C's own
+  // FCP_XFER_RDY, none may belong to a read, and bursts leave in the order of their
+  // FCP_XFER_RDYs.
+  localparam int REUSE_LONG_BURST = 4096;
+  localparam int REUSE_SHORT_BURST = 64;
+  localparam int REUSE_READ_LENGTH = 256;
+  localparam real REUSE_SETTLE = 4000.0;
+  localparam real REUSE_WAIT_LIMIT = 400_000.0;
+
+  task automatic test_offer_reuse();
+    watchdog_ns = 3_000_000.0;
+    bring_up(8);
+    set_timeout(0);
+    for (int variant = 0; variant < 4; variant++)
+      offer_outlives_exchange(variant >= 2, variant % 2 == 1);
+    queued_burst_outlives_exchange();
+  endtask
+
+  // Stop the run when a step of the plan never happens, since the later steps need it
+  task automatic give_up(string text);
+    fail(text);
+    finish_test();
+  endtask
+
+  // Send a command that the test answers frame by frame
+  function automatic int send_reuse_command(bit read, int fcp_dl);
+    int tag;
+    int number;
+    tag = next_tag++;
+    number = case_index(read ? "read_2k" : "write_4k");
+    target.plan_begin(tag);
+    send(tag, number, read, !read, fcp_dl, read ? 8'h28 : 8'h2A);
+    emulator.expect_flexible(tag, read, fcp_dl, FLAG_RSP_VALID | FLAG_ABORTED);
+    return tag;
+  endfunction
+
+  task automatic send_reuse_response(int exchange);
+    int number;
+    number = case_index(target.ex_read[exchange] ? "read_2k" : "write_4k");
+    target.send_response(exchange, case_rsp_first(number), 24, 0, 0);
+  endtask
+
+  task automatic wait_command(int tag, string what, output int exchange);
+    realtime start;
+    start = $realtime;
+    while (!target.tag_exchange.exists(tag)) begin
+      @(posedge rx_clk);
+      if ($realtime - start > REUSE_WAIT_LIMIT)
+        give_up($sformatf("%s: no FCP_CMND of tag %0d", what, tag));
+    end
+    exchange = target.tag_exchange[tag];
+  endtask
+
+  // Wait for the header of the burst's first frame at tx_data
+  task automatic wait_burst_start(int exchange, string what);
+    realtime start;
+    start = $realtime;
+    while (!target.in_frame_in || target.frame_in.size() < 5) begin
+      @(posedge tx_clk);
+      if ($realtime - start > REUSE_WAIT_LIMIT)
+        give_up($sformatf("%s: the burst of OX_ID 'h%04x never started", what,
+                          target.ex_ox_id[exchange]));
+    end
+    if (target.frame_in[4][31:16] != target.ex_ox_id[exchange])
+      give_up($sformatf("%s: the frame after the FCP_XFER_RDY of OX_ID 'h%04x carries OX_ID 'h%04x",
+                        what, target.ex_ox_id[exchange], target.frame_in[4][31:16]));
+  endtask
+
+  task automatic wait_frames_sent();
+    while (target.frames_out.size() > 0 || target.sending)
+      @(posedge rx_clk);
+  endtask
+
+  task automatic wait_burst_done(int exchange, string what);
+    realtime start;
+    start = $realtime;
+    while (target.ex_bursts_done[exchange] == 0) begin
+      @(posedge rx_clk);
+      if ($realtime - start > REUSE_WAIT_LIMIT)
+        give_up($sformatf("%s: the burst of OX_ID 'h%04x never ended", what,
+                          target.ex_ox_id[exchange]));
+    end
+  endtask
+
+  task automatic wait_record(int tag, string what);
+    realtime start;
+    start = $realtime;
+    while (!emulator.record_of.exists(tag)) begin
+      @(posedge emu_clk);
+      if ($realtime - start > REUSE_WAIT_LIMIT)
+        give_up($sformatf("%s: no record of tag %0d", what, tag));
+    end
+  endtask
+
+  function automatic void expect_outcome(string what, string name, int tag, logic [7:0] flags,
+                                         int valid_length);
+    finished_t done;
+    if (!emulator.record_of.exists(tag)) begin
+      fail($sformatf("%s: no record of %s", what, name));
+      return;
+    end
+    done = emulator.record_of[tag];
+    if (done.flags != flags || done.valid_length != valid_length)
+      fail($sformatf("%s: the record of %s has flags 'h%02x and valid length %0d, expected 'h%02x and %0d",
+                     what, name, done.flags, done.valid_length, flags, valid_length));
+  endfunction
+
+  function automatic string burst_names(int first, string names[int]);
+    string text;
+    text = "";
+    for (int index = first; index < target.burst_order.size(); index++) begin
+      int exchange;
+      exchange = target.burst_order[index];
+      text = {text, index == first ? "" : ", ",
+              names.exists(exchange) ? names[exchange] : "?",
+              $sformatf(" ('h%04x)", target.ex_ox_id[exchange])};
+    end
+    return text;
+  endfunction
+
+  function automatic string slot_text(int exchange);
+    return $sformatf("slot %0d, OX_ID 'h%04x", target.ex_ox_id[exchange] & 7,
+                     target.ex_ox_id[exchange]);
+  endfunction
+
+  // A's burst waits in the offer from B's first frame until B's last frame starts. A finishes
+  // by ABORT or by its FCP_RSP, and C is sent once A's record has left, so that its FCP_CMND
+  // goes between two of B's frames. The target answers B and C only after B's burst has
+  // ended and A's could have followed it.
+  task automatic offer_outlives_exchange(bit by_response, bit second_read);
+    string what;
+    string cause;
+    string kind;
+    string names[int];
+    int    first;
+    int    second;
+    int    third;
+    int    a;
+    int    b;
+    int    c;
+    int    bursts;
+    cause = "ABORT";
+    if (by_response)
+      cause = "its FCP_RSP";
+    kind = "write";
+    if (second_read)
+      kind = "read";
+    what = $sformatf("offer, A ended by %s, C a %s", cause, kind);
+    $display("[%0t] bench: %s", $realtime, what);
+
+    // Send A and B
+    first = send_reuse_command(0, REUSE_SHORT_BURST);
+    second = send_reuse_command(0, REUSE_LONG_BURST);
+    wait_command(first, what, a);
+    wait_command(second, what, b);
+    names[a] = "A";
+    names[b] = "B";
+    bursts = target.burst_order.size();
+
+    // Start B's burst and accept A's during B's first frame
+    target.send_transfer_ready(b, 0, REUSE_LONG_BURST, 0);
+    wait_burst_start(b, what);
+    target.send_transfer_ready(a, 0, REUSE_SHORT_BURST, 0);
+    wait_frames_sent();
+
+    // Finish A while its burst waits
+    target.finish_exchange(a, 0);
+    if (by_response)
+      send_reuse_response(a);
+    else
+      spi.write(REG_ABORT, 32'(1) << (target.ex_ox_id[a] & 7));
+    wait_record(first, what);
+
+    // Send C, which can take A's slot
+    third = send_reuse_command(second_read,
+                               second_read ? REUSE_READ_LENGTH : REUSE_SHORT_BURST);
+    wait_command(third, what, c);
+    names[c] = "C";
+    $display("[%0t] bench: %s: A in %s, C in %s, FCP_CMND of C after %0d bytes of B", $realtime,
+             what, slot_text(a), slot_text(c), target.ex_burst_next[b]);
+    if (target.ex_bursts_done[b] != 0 || target.ex_burst_next[b] > 2048)
+      fail($sformatf("%s: the FCP_CMND of C came after B's third frame", what));
+
+    // Answer B and C once A's burst could have left
+    wait_burst_done(b, what);
+    wait_ns(REUSE_SETTLE);
+    $display("[%0t] bench: %s: bursts so far %s", $realtime, what, burst_names(bursts, names));
+    send_reuse_response(b);
+    if (second_read) begin
+      target.send_data(c, 0, REUSE_READ_LENGTH, 0);
+    end else begin
+      target.send_transfer_ready(c, 0, REUSE_SHORT_BURST, 0);
+      wait_burst_done(c, what);
+    end
+    send_reuse_response(c);
+    wait_quiet();
+
+    // Judge the records and the bursts left
+    expect_outcome(what, "A", first, by_response ? FLAG_RSP_VALID : FLAG_ABORTED, 0);
+    expect_outcome(what, "B", second, FLAG_RSP_VALID, 0);
+    expect_outcome(what, "C", third, FLAG_RSP_VALID, second_read ? REUSE_READ_LENGTH : 0);
+    target.check_bursts_left(what);
+    wait_ns(2000.0);
+  endtask
+
+  // D's burst waits in the offer and A's entry in the burst queue behind it when A is
+  // aborted, so A's burst was never offered and must never leave. C can take A's slot, and
+  // the FCP_XFER_RDYs of E and then C arrive before B's last frame starts. The bursts must
+  // leave as B, D, E and C.
+  task automatic queued_burst_outlives_exchange();
+    string what;
+    string names[int];
+    int    tags[5];
+    int    exchanges[5];
+    int    bursts;
+    what = "queued entry, A ended by ABORT";
+    $display("[%0t] bench: %s", $realtime, what);
+
+    // Send A, B, D and E
+    tags[0] = send_reuse_command(0, REUSE_SHORT_BURST);
+    tags[1] = send_reuse_command(0, REUSE_LONG_BURST);
+    tags[2] = send_reuse_command(0, REUSE_SHORT_BURST);
+    tags[3] = send_reuse_command(0, REUSE_SHORT_BURST);
+    for (int index = 0; index < 4; index++)
+      wait_command(tags[index], what, exchanges[index]);
+    names[exchanges[0]] = "A";
+    names[exchanges[1]] = "B";
+    names[exchanges[2]] = "D";
+    names[exchanges[3]] = "E";
+    bursts = target.burst_order.size();
+
+    // Start B's burst, then queue D's and A's behind it
+    target.send_transfer_ready(exchanges[1], 0, REUSE_LONG_BURST, 0);
+    wait_burst_start(exchanges[1], what);
+    target.send_transfer_ready(exchanges[2], 0, REUSE_SHORT_BURST, 0);
+    target.send_transfer_ready(exchanges[0], 0, REUSE_SHORT_BURST, 0);
+    wait_frames_sent();
+
+    // Abort A while its entry is queued
+    target.finish_exchange(exchanges[0], 1);
+    spi.write(REG_ABORT, 32'(1) << (target.ex_ox_id[exchanges[0]] & 7));
+    wait_record(tags[0], what);
+
+    // Send C, then accept E's burst and C's
+    tags[4] = send_reuse_command(0, REUSE_SHORT_BURST);
+    wait_command(tags[4], what, exchanges[4]);
+    names[exchanges[4]] = "C";
+    target.send_transfer_ready(exchanges[3], 0, REUSE_SHORT_BURST, 0);
+    target.send_transfer_ready(exchanges[4], 0, REUSE_SHORT_BURST, 0);
+    wait_frames_sent();
+    $display("[%0t] bench: %s: A in %s, C in %s, FCP_XFER_RDY of C after %0d bytes of B",
+             $realtime, what, slot_text(exchanges[0]), slot_text(exchanges[4]),
+             target.ex_burst_next[exchanges[1]]);
+    if (target.ex_bursts_done[exchanges[1]] != 0 || target.ex_burst_next[exchanges[1]] > 2048)
+      fail($sformatf("%s: the FCP_XFER_RDY of C came after B's third frame", what));
+
+    // Answer every exchange but A once its burst is done
+    for (int index = 1; index < 5; index++)
+      wait_burst_done(exchanges[index], what);
+    wait_ns(REUSE_SETTLE);
+    $display("[%0t] bench: %s: bursts so far %s", $realtime, what, burst_names(bursts, names));
+    for (int index = 1; index < 5; index++)
+      send_reuse_response(exchanges[index]);
+    wait_quiet();
+
+    // Judge the records and the bursts left
+    expect_outcome(what, "A", tags[0], FLAG_ABORTED, 0);
+    expect_outcome(what, "B", tags[1], FLAG_RSP_VALID, 0);
+    expect_outcome(what, "D", tags[2], FLAG_RSP_VALID, 0);
+    expect_outcome(what, "E", tags[3], FLAG_RSP_VALID, 0);
+    expect_outcome(what, "C", tags[4], FLAG_RSP_VALID, 0);
+    target.check_bursts_left(what);
+  endtask
+
   // Frame errors and late frames of a reused slot
   task automatic test_frame_errors();
     int first;
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -30,6 +30,7 @@
   "ppm_slow|+test=ppm_slow"
   "link|+test=link"
   "drain_races|+test=drain_races"
+  "offer_reuse|+test=offer_reuse"
 )
 
 # Long runs stay out of all and run only by name
