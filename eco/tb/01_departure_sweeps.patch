Testbench sweeps for the release 1.1 ECO: CORE_RESET released after a loss of sync
with the target in LR1, and ABORT around the storing of an FCP_RSP

--- a/tb/fcsa_emulator.sv
+++ b/tb/fcsa_emulator.sv
@@ -44,6 +44,7 @@
   logic [7:0] record[$];
   finished_t  finished[$];
   int         records_received = 0;
+  logic [7:0] last_flags = '0;
   int         bytes_received = 0;
   realtime    last_byte_time = 0;
 
@@ -235,6 +236,12 @@
     done.rejected = flags[7];
     done.time_done = $realtime;
     records_received++;
+    last_flags = flags;
+
+    // Only a read can finish by timeout or abort once its FCP_RSP is stored
+    if (!item.read && !flags[7] && flags[0] && (flags[4] || flags[5]))
+      fail($sformatf("record of tag %0d, a command other than a read, has flags 'h%02x: RSP_VALID with %s",
+                     item.tag, flags, flags[5] ? "ABORTED" : "TIMEOUT"));
 
     if (item.flexible) begin
       if ((flags & ~item.allowed_flags) != 0)
--- a/tb/fcsa_target.sv
+++ b/tb/fcsa_target.sv
@@ -50,8 +50,11 @@
   int          errors = 0;
   bit          verbose = 0;
 
-  // Transmit side (target to chip, rx_clk)
+  // Transmit side (target to chip, rx_clk). A held state ignores every event until it is
+  // released, as a peer that keeps sending one sequence whatever it receives.
   int          link_state = LINK_LF2;
+  bit          state_held = 0;
+  logic [31:0] held_sequence = '0;
   bit          link_reset_request = 0;
   frame_t      frames_out[$];
   logic [31:0] words_out[$];
@@ -114,6 +117,7 @@
 
   // Credit return measurement
   realtime     eof_times[$];
+  realtime     last_eof_time = 0;
   realtime     credit_worst = 0;
   int          credit_samples = 0;
   bit          credit_measure = 0;
@@ -335,8 +339,9 @@
     realtime half;
     half = 0.5 * rx_period;
     receive_frame_end[receive_frame_end.size() - 1] = chars_sent + 4;
+    last_eof_time = $realtime + rx_period + half + (align_offset > 0 ? rx_period : 0);
     if (credit_measure)
-      eof_times.push_back($realtime + rx_period + half + (align_offset > 0 ? rx_period : 0));
+      eof_times.push_back(last_eof_time);
   endfunction
 
   always @(posedge rx_clk) begin
@@ -347,7 +352,7 @@
 
   // Link state changes
   function automatic void enter_state(int state);
-    if (state == link_state)
+    if (state == link_state || state_held)
       return;
     if (verbose)
       $display("[%0t] target: link %s -> %s", $realtime, link_state_name(link_state),
@@ -366,6 +371,10 @@
   endfunction
 
   function automatic void sequence_event(logic [31:0] word);
+    if (state_held) begin
+      held_sequence = word;
+      return;
+    end
     case (link_state)
       LINK_ACTIVE:
         case (word)
@@ -1124,6 +1133,19 @@
     enter_state(state);
   endfunction
 
+  // Hold the link in a state, then act on the last sequence recognized meanwhile
+  function automatic void hold_state(int state);
+    enter_state(state);
+    state_held = 1;
+    held_sequence = '0;
+  endfunction
+
+  function automatic void release_state();
+    state_held = 0;
+    if (held_sequence != '0)
+      sequence_event(held_sequence);
+  endfunction
+
   // FCP_CMND payloads that the emulator sent, by tag
   logic [255:0] expected_command[int];
 
--- a/tb/fcsa_tb.sv
+++ b/tb/fcsa_tb.sv
@@ -125,6 +125,21 @@
     forever #(emu_period / 2.0) emu_clk = ~emu_clk;
   end
 
+  // A sweep across two clocks runs rx_clk at exactly twice the ref_clk period, so that the
+  // phase between them stays put from one step to the next
+  realtime rx_period_free = 0;
+
+  task automatic lock_rx_clk();
+    rx_period_free = rx_period;
+    rx_period = 2.0 * ref_period;
+    @(posedge rx_clk);
+    @(posedge rx_clk);
+  endtask
+
+  task automatic free_rx_clk();
+    rx_period = rx_period_free;
+  endtask
+
   longint ref_cycles = 0;
   always @(posedge ref_clk)
     ref_cycles++;
--- a/tb/fcsa_tb_tests.svh
+++ b/tb/fcsa_tb_tests.svh
@@ -397,6 +397,58 @@
     sweep_receive_crossing();
     sweep_pin_reset();
     sweep_link_answer();
+    sweep_release_after_sync_loss();
+  endtask
+
+  // CORE_RESET released in each of sixteen phases after the receiver lost and regained sync
+  // during the reset, with the target held in LR1. While the receive FIFO is closed, a
+  // refused LR is recognized again from its next three copies, so the recognition repeats
+  // every three words (six rx_clk cycles) and each step moves the release by a sixteenth of
+  // that. The chip must see sync acquired before the LR, go to LR2 and send LRR.
+  task automatic sweep_release_after_sync_loss();
+    realtime phase_step;
+    realtime base;
+    realtime released;
+    int      seen_before;
+    lock_rx_clk();
+    phase_step = 6.0 * rx_period / 16.0;
+    for (int step = 0; step < 16; step++) begin
+      $display("[%0t] bench: CORE_RESET released in phase %0d of 16 after a loss of sync, target in LR1",
+               $realtime, step);
+      target.hold_state(LINK_LR1);
+      target.allow_violations = 1;
+      spi.write(REG_CONTROL, CONTROL_CORE_RESET);
+      after_core_reset();
+
+      // Drop the signal from a word boundary, so that every step meets the same receiver
+      @(posedge rx_clk);
+      if (!target.second_half)
+        @(posedge rx_clk);
+      base = $realtime;
+      target.rx_sigdet = 1'b0;
+      wait_ns(400.0);
+      target.rx_sigdet = 1'b1;
+      wait_ns(600.0 + step * phase_step);
+
+      // Release the reset and wait for LRR
+      seen_before = target.seen_lrr;
+      spi.write(REG_CONTROL, 0);
+      released = $realtime;
+      while (target.seen_lrr == seen_before && $realtime - released < 3000.0)
+        @(posedge rx_clk);
+      if (target.seen_lrr == seen_before) begin
+        logic [31:0] status;
+        spi.read(REG_STATUS, status);
+        fail($sformatf("CORE_RESET released in phase %0d of 16 with the target sending LR: no LRR within 3 us, chip in %s with sync %b",
+                       step, link_state_name(status[2:0]), status[3]));
+      end
+      target.release_state();
+      wait_link_active();
+    end
+    free_rx_clk();
+    open_port();
+    void'(issue("test_unit_ready"));
+    wait_quiet();
   endtask
 
   // CORE_RESET with the target answering the chip's first LR at different delays, so that
@@ -584,6 +636,7 @@
     wait_quiet();
     abort_during_burst();
     timeout_during_frame();
+    abort_around_response();
 
     $display("[%0t] bench: rejected commands", $realtime);
     void'(issue("reject_long_read"));
@@ -644,6 +697,123 @@
     wait_quiet();
   endtask
 
+  // ABORT swept in thirds of a ref_clk cycle over the storing of an FCP_RSP. The steps take
+  // turns: a TEST UNIT READY in slot 0, one in slot 1 behind a TEST UNIT READY that is
+  // answered at once, and a read of 8 bytes in slot 0 that gets no data, so that each cycle
+  // meets each of them. The target sends the FCP_RSP at a word boundary, and the last bit of
+  // the ABORT write moves from 48 ns before the EOF's last character is sampled to 118 ns
+  // after it. That covers the 75 ns in which a write takes effect and the path from the EOF
+  // through placement. A TEST UNIT READY may end with RSP_VALID or ABORTED but not both, and
+  // the read must end with ABORTED. Each kind must see the abort win first and lose last.
+  task automatic abort_around_response();
+    int         number;
+    int         read_number;
+    int         rsp_first;
+    int         rsp_length;
+    int         steps;
+    realtime    word;
+    realtime    queued;
+    realtime    frame_start;
+    realtime    eof_sampled;
+    realtime    write_start;
+    logic [7:0] first_flags[3];
+    logic [7:0] last_flags[3];
+    logic [7:0] first_wanted[3];
+    logic [7:0] last_wanted[3];
+    number = case_index("test_unit_ready");
+    read_number = case_index("read_4k");
+    for (int index = 0; index < CASE_STEP_COUNT[number]; index++)
+      if (STEP_KIND[CASE_STEP_FIRST[number] + index] == STEP_RSP) begin
+        rsp_first = STEP_BYTE_FIRST[CASE_STEP_FIRST[number] + index];
+        rsp_length = STEP_LENGTH[CASE_STEP_FIRST[number] + index];
+      end
+    first_wanted = '{FLAG_ABORTED, FLAG_ABORTED, FLAG_ABORTED | FLAG_LENGTH_MISMATCH};
+    last_wanted = '{FLAG_RSP_VALID, FLAG_RSP_VALID,
+                    FLAG_RSP_VALID | FLAG_ABORTED | FLAG_LENGTH_MISMATCH};
+    steps = 54;
+    set_timeout(0);
+    lock_rx_clk();
+    word = 2.0 * rx_period;
+    for (int step = 0; step < steps; step++) begin
+      int tag;
+      int kind;
+      int slot;
+      int exchange;
+      realtime offset;
+      realtime base;
+      kind = step % 3;
+      offset = -48.0 + step * ref_period / 3.0;
+      $display("[%0t] bench: ABORT %0.1f ns from the FCP_RSP's EOF, %s", $realtime, offset,
+               kind == 2 ? "read in slot 0" : $sformatf("TEST UNIT READY in slot %0d", kind));
+
+      // Send the command, behind one that holds slot 0 for kind 1
+      if (kind == 1) begin
+        tag = next_tag++;
+        target.plan_case(tag, number);
+        send(tag, number, CASE_RDDATA[number], CASE_WRDATA[number], CASE_FCP_DL[number],
+             CASE_OPCODE[number]);
+        emulator.expect_case(tag, number);
+      end
+      tag = next_tag++;
+      target.plan_begin(tag);
+      if (kind == 2) begin
+        send(tag, read_number, 1, 0, 8, 8'h28);
+        emulator.expect_flexible(tag, 1, 8, FLAG_RSP_VALID | FLAG_ABORTED | FLAG_LENGTH_MISMATCH);
+      end else begin
+        send(tag, number, CASE_RDDATA[number], CASE_WRDATA[number], CASE_FCP_DL[number],
+             CASE_OPCODE[number]);
+        emulator.expect_flexible(tag, 0, 0, FLAG_RSP_VALID | FLAG_ABORTED);
+      end
+      while (!target.tag_exchange.exists(tag))
+        @(posedge rx_clk);
+      exchange = target.tag_exchange[tag];
+      slot = target.tag_ox_id[tag] & 7;
+      if (slot != (kind == 1 ? 1 : 0))
+        fail($sformatf("the command of step %0d took slot %0d", step, slot));
+
+      // Plan the FCP_RSP from the word that started half a cycle before this edge: SOF, six
+      // header words, the payload and the CRC, then the EOF
+      @(posedge rx_clk);
+      if (!target.second_half)
+        @(posedge rx_clk);
+      base = $realtime;
+      queued = base + 3600.0;
+      frame_start = base - 0.5 * rx_period + word * ($floor((3600.0 + 0.5 * rx_period) / word) + 1);
+      eof_sampled = frame_start + word * (8 + rsp_length / 4) + 1.5 * rx_period
+                    + (target.align_offset > 0 ? rx_period : 0);
+      write_start = eof_sampled + offset - 4000.0;
+      fork
+        begin
+          wait_ns(queued - $realtime);
+          target.send_response(exchange, rsp_first, rsp_length, 0, 0);
+        end
+        begin
+          wait_ns(write_start - $realtime);
+          spi.write(REG_ABORT, 32'(1) << slot);
+        end
+      join
+      if (target.last_eof_time - eof_sampled > 1.0 || eof_sampled - target.last_eof_time > 1.0)
+        fail($sformatf("the FCP_RSP's EOF was sampled at %0.1f ns, planned at %0.1f ns",
+                       target.last_eof_time, eof_sampled));
+      wait_quiet();
+
+      // Check what the record's flags say about the finish
+      if (kind == 2 && !emulator.last_flags[5])
+        fail($sformatf("a read that got no data ended with flags 'h%02x, without ABORTED",
+                       emulator.last_flags));
+      if (step < 3)
+        first_flags[kind] = emulator.last_flags;
+      last_flags[kind] = emulator.last_flags;
+    end
+    free_rx_clk();
+    for (int kind = 0; kind < 3; kind++)
+      if (first_flags[kind] != first_wanted[kind] || last_flags[kind] != last_wanted[kind])
+        fail($sformatf("the ABORT sweep of kind %0d gave flags 'h%02x first and 'h%02x last, not 'h%02x and 'h%02x",
+                       kind, first_flags[kind], last_flags[kind], first_wanted[kind],
+                       last_wanted[kind]));
+    spi.write(REG_FRAMES_DROPPED, 0);
+  endtask
+
   // The read in slot 0 times out inside a long FCP_DATA frame while the seven other slots
   // are open. Its status leaves before the frame's EOF, and the next command must wait for
   // that EOF. The others are issued 60 us later, so TIMEOUT 10 ends only the first.
