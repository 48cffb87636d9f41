Testbench sweeps for releases 1.4 and 2.4: a read's last frame against the age check that
times it out, and against an ABORT of its slot, with the drain waiting at granule 0

--- a/tb/fcsa_emulator.sv
+++ b/tb/fcsa_emulator.sv
@@ -45,6 +45,7 @@
   finished_t  finished[$];
   int         records_received = 0;
   logic [7:0] last_flags = '0;
+  int         last_valid_length = 0;
   int         bytes_received = 0;
   realtime    last_byte_time = 0;
 
@@ -237,6 +238,7 @@
     done.time_done = $realtime;
     records_received++;
     last_flags = flags;
+    last_valid_length = valid_length;
 
     // Only a read can finish by timeout or abort once its FCP_RSP is stored
     if (!item.read && !flags[7] && flags[0] && (flags[4] || flags[5]))
--- a/tb/fcsa_target.sv
+++ b/tb/fcsa_target.sv
@@ -853,6 +853,12 @@
                               | MOD_CUT_BY_IDLE | MOD_CUT_BY_SYNC_LOSS | MOD_CUT_BY_SOF)) == 0);
   endtask
 
+  // The last frame of a sequence ends with EOFt
+  task automatic send_last_data(int exchange, int offset, int length);
+    send_data(exchange, offset, length, 0);
+    frames_out[frames_out.size() - 1].eof_kind = 16'h7575;
+  endtask
+
   function automatic bit transfer_valid(int exchange, int offset, int length);
     int fcp_dl;
     fcp_dl = ex_fcp_dl[exchange];
--- a/tb/fcsa_tb.sv
+++ b/tb/fcsa_tb.sv
@@ -500,7 +500,8 @@
              ref_period, rx_period, seed);
     case (test_name)
       "workload", "credit", "resets", "reset_min", "reset_crossing", "short_reads",
-      "frame_errors", "rsp_sense", "spi", "ppm_fast", "ppm_slow", "link", "timeout_max": ;
+      "frame_errors", "rsp_sense", "spi", "ppm_fast", "ppm_slow", "link", "drain_races",
+      "timeout_max": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_test();
@@ -543,6 +544,13 @@
     end
   end
   initial begin #1; if (test_name == "link") begin test_link(); finish_test(); end end
+  initial begin
+    #1;
+    if (test_name == "drain_races") begin
+      test_drain_races();
+      finish_test();
+    end
+  end
 
   // Runs outside the sign-off bench
   initial begin
--- a/tb/fcsa_tb_tests.svh
+++ b/tb/fcsa_tb_tests.svh
@@ -1227,6 +1227,268 @@
     join
   endtask
 
+  // Drain against a timeout or an abort at a read's last frame
+
+  // A 2 KB read gets its FCP_RSP and every byte but granule 0, so that the drain waits there.
+  // Its last frame (bytes 0 to 127) then meets the age check that times it out, or an ABORT of
+  // its slot. The record must show one order of the two: the timeout or abort first, the normal
+  // finish first, or the frame counted and the timeout or abort ahead of the normal finish.
+  localparam int RACE_FCP_DL = 2048;
+  localparam int RACE_TIMEOUT = 3;
+  localparam int RACE_TIMEOUT_STEPS = 40;
+  localparam int RACE_ABORT_STEPS = 26;
+  localparam int RACE_OUTCOMES = 3;
+  localparam real RACE_TIMEOUT_FIRST = -570.0;
+  localparam real RACE_ABORT_FIRST = -20.0;
+
+  realtime unit_origin = 0;
+
+  task automatic test_drain_races();
+    watchdog_ns = 12_000_000.0;
+    fork
+      bring_up(4);
+      begin
+        @(posedge rst_n);
+        @(posedge ref_clk);
+        @(posedge ref_clk);
+        unit_origin = $realtime;
+      end
+    join
+    sweep_timeout_race();
+    sweep_abort_race();
+  endtask
+
+  // The unit counter of the age check starts at the edge that releases the core reset, the
+  // second ref_clk edge after rst_n rises. Slot s is checked while the counter reads s, and
+  // the edge after that cycle registers the timeout.
+  function automatic realtime age_check_time(longint unit_index, int slot);
+    return unit_origin + real'(unit_index * 1024 + slot + 1) * ref_period;
+  endfunction
+
+  function automatic longint unit_before(realtime instant, int slot);
+    return longint'($floor((instant - unit_origin - real'(slot + 1) * ref_period)
+                           / (1024.0 * ref_period)));
+  endfunction
+
+  // Name an offset before or after a mark
+  function automatic string relative(realtime offset, string mark);
+    if (offset < 0.0)
+      return $sformatf("%0.1f ns before %s", -offset, mark);
+    return $sformatf("%0.1f ns after %s", offset, mark);
+  endfunction
+
+  function automatic string outcome_name(int outcome, string cause);
+    case (outcome)
+      0: return $sformatf("%s first", cause);
+      1: return "normal finish first";
+      default: return $sformatf("frame counted, %s before the normal finish", cause);
+    endcase
+  endfunction
+
+  // Outcomes as flags and valid length
+  function automatic logic [7:0] outcome_flags(int outcome, logic [7:0] cause);
+    case (outcome)
+      0: return FLAG_RSP_VALID | cause | FLAG_LENGTH_MISMATCH;
+      1: return FLAG_RSP_VALID;
+      default: return FLAG_RSP_VALID | cause;
+    endcase
+  endfunction
+
+  function automatic int outcome_length(int outcome);
+    return outcome == 0 ? 0 : RACE_FCP_DL;
+  endfunction
+
+  function automatic int race_outcome(logic [7:0] flags, int valid_length, logic [7:0] cause);
+    for (int outcome = 0; outcome < RACE_OUTCOMES; outcome++)
+      if (flags == outcome_flags(outcome, cause) && valid_length == outcome_length(outcome))
+        return outcome;
+    return -1;
+  endfunction
+
+  function automatic string allowed_outcomes(logic [7:0] cause);
+    string text;
+    text = $sformatf("'h%02x with %0d", outcome_flags(0, cause), outcome_length(0));
+    for (int outcome = 1; outcome < RACE_OUTCOMES; outcome++)
+      text = {text, $sformatf(", 'h%02x with %0d", outcome_flags(outcome, cause),
+                              outcome_length(outcome))};
+    return text;
+  endfunction
+
+  // Send a race read and all of its data but granule 0, in three frames after the FCP_RSP
+  task automatic start_race_read(logic [7:0] cause, output int tag, output int exchange,
+                                 output int slot, output realtime sent);
+    int number;
+    number = case_index("read_2k");
+    tag = next_tag++;
+    target.plan_begin(tag);
+    send(tag, number, 1, 0, RACE_FCP_DL, 8'h28);
+    emulator.expect_flexible(tag, 1, RACE_FCP_DL, FLAG_RSP_VALID | FLAG_LENGTH_MISMATCH | cause);
+    while (!target.tag_exchange.exists(tag))
+      @(negedge tx_clk);
+    sent = target.word_start_time - 5 * ref_period;
+    exchange = target.tag_exchange[tag];
+    slot = target.tag_ox_id[tag] & 7;
+    target.send_response(exchange, case_rsp_first(number), 24, 0, 0);
+    for (int offset = 128; offset < RACE_FCP_DL; offset += 640)
+      target.send_data(exchange, offset, 640, 0);
+  endtask
+
+  // Place the last frame on the target's word grid so that its EOF is sampled near the wanted
+  // instant. The frame is SOF, six header words, 32 data words and the CRC, and the EOF's last
+  // character is sampled 1.5 rx_clk cycles after its word starts.
+  task automatic plan_last_frame(realtime eof_wanted, output realtime queue_at,
+                                 output realtime eof_planned);
+    realtime grid;
+    realtime word;
+    realtime first;
+    @(posedge rx_clk);
+    if (!target.second_half)
+      @(posedge rx_clk);
+    grid = $realtime - 0.5 * target.rx_period;
+    word = 2.0 * target.rx_period;
+    first = eof_wanted - 40.0 * word - 1.5 * target.rx_period
+            - (target.align_offset > 0 ? target.rx_period : 0.0);
+    first = grid + word * $floor((first - grid) / word + 0.5);
+    queue_at = first - 1.25 * target.rx_period;
+    eof_planned = first + 40.0 * word + 1.5 * target.rx_period
+                  + (target.align_offset > 0 ? target.rx_period : 0.0);
+    if (queue_at <= $realtime)
+      fail($sformatf("the last frame was planned %0.1f ns in the past", $realtime - queue_at));
+  endtask
+
+  // Queue the last frame half a word ahead of its planned start
+  task automatic send_last_frame(int exchange, realtime queue_at);
+    if (target.frames_out.size() > 0 || target.sending)
+      fail("the frames before the last one are still being sent");
+    wait_ns(queue_at - $realtime);
+    target.send_last_data(exchange, 0, 128);
+  endtask
+
+  function automatic void check_last_eof(realtime eof_planned, string what);
+    if (target.last_eof_time - eof_planned > 1.0 || eof_planned - target.last_eof_time > 1.0)
+      fail($sformatf("%s: the last frame's EOF was sampled at %0.1f ns, planned at %0.1f ns", what,
+                     target.last_eof_time, eof_planned));
+  endfunction
+
+  // Judge a step's record and count its outcome
+  function automatic void judge_race(string what, logic [7:0] cause, ref int counts[RACE_OUTCOMES]);
+    int outcome;
+    outcome = race_outcome(emulator.last_flags, emulator.last_valid_length, cause);
+    if (outcome < 0)
+      fail($sformatf("%s: flags 'h%02x and valid length %0d, not one of %s", what,
+                     emulator.last_flags, emulator.last_valid_length, allowed_outcomes(cause)));
+    else
+      counts[outcome]++;
+  endfunction
+
+  // Count the outcomes, and fail a sweep that missed either order
+  function automatic void report_race(string sweep, string cause, int counts[RACE_OUTCOMES],
+                                      int steps);
+    for (int outcome = 0; outcome < RACE_OUTCOMES; outcome++)
+      $display("[%0t] bench: %s: %0d of %0d steps %s", $realtime, sweep, counts[outcome], steps,
+               outcome_name(outcome, cause));
+    if (counts[0] == 0 || counts[1] == 0)
+      fail($sformatf("%s: the steps never gave both orders (%0d %s first, %0d normal finish first)",
+                     sweep, counts[0], cause, counts[1]));
+  endfunction
+
+  // Sweep the last frame's EOF in steps of 15 ns across the age check that times the read out
+  // with TIMEOUT 3. The read is sent just after its slot's check, so the fourth check after it
+  // is the one that times it out. The frame's counts reach the scoreboard about 115 ns after
+  // its EOF, and their walk takes 35 ref_clk cycles at 128-byte granules, so the check meets
+  // the walk with the EOF from about 435 to 95 ns before it. The sweep runs from 570 ns before
+  // to 15 ns after. The EOF falls on the target's word grid, within half a word of each step.
+  task automatic sweep_timeout_race();
+    int counts[RACE_OUTCOMES];
+    counts = '{0, 0, 0};
+    set_timeout(RACE_TIMEOUT);
+    for (int step = 0; step < RACE_TIMEOUT_STEPS; step++) begin
+      int      tag;
+      int      exchange;
+      int      slot;
+      longint  unit_index;
+      realtime sent;
+      realtime check;
+      realtime queue_at;
+      realtime eof_planned;
+      realtime offset;
+      string   what;
+
+      // Send the read after the check of slot 0
+      unit_index = unit_before($realtime, 0) + 1;
+      wait_ns(age_check_time(unit_index, 0) + 100.0 - $realtime);
+      start_race_read(FLAG_TIMEOUT, tag, exchange, slot, sent);
+      if (slot != 0 || unit_before(sent, slot) != unit_index
+          || sent - age_check_time(unit_index, slot) < 100.0)
+        fail($sformatf("timeout step %0d: FCP_CMND of slot %0d sent at %0.1f ns, not after the check of slot 0 at %0.1f ns",
+                       step, slot, sent, age_check_time(unit_index, 0)));
+      check = age_check_time(unit_index + RACE_TIMEOUT + 1, slot);
+
+      // Place the last frame
+      wait_ns(check - 4000.0 - $realtime);
+      plan_last_frame(check + RACE_TIMEOUT_FIRST + step * 15.0, queue_at, eof_planned);
+      offset = eof_planned - check;
+      what = $sformatf("timeout step %0d, EOF %s", step, relative(offset, "the age check"));
+      $display("[%0t] bench: %s", $realtime, what);
+      send_last_frame(exchange, queue_at);
+      wait_quiet();
+      check_last_eof(eof_planned, what);
+      judge_race(what, FLAG_TIMEOUT, counts);
+    end
+    set_timeout(0);
+    report_race("timeout sweep", "timeout", counts, RACE_TIMEOUT_STEPS);
+  endtask
+
+  // Sweep the ABORT's last bit in steps of 20 ns across the last frame's EOF, with no timeout.
+  // The write takes effect within 75 ns, and it meets the walk with the last bit from about 90
+  // to 410 ns after the EOF. The sweep runs from 20 ns before to 480 ns after.
+  task automatic sweep_abort_race();
+    int counts[RACE_OUTCOMES];
+    counts = '{0, 0, 0};
+    set_timeout(0);
+    for (int step = 0; step < RACE_ABORT_STEPS; step++) begin
+      int      tag;
+      int      exchange;
+      int      slot;
+      realtime sent;
+      realtime queue_at;
+      realtime eof_planned;
+      realtime offset;
+      realtime last_bit;
+      string   what;
+
+      start_race_read(FLAG_ABORTED, tag, exchange, slot, sent);
+      while (target.frames_out.size() > 0 || target.sending)
+        @(posedge rx_clk);
+
+      // Write ABORT so that its last bit is sampled at the step's offset from the EOF
+      plan_last_frame($realtime + 5000.0, queue_at, eof_planned);
+      offset = RACE_ABORT_FIRST + step * 20.0;
+      what = $sformatf("abort step %0d, last bit %s", step, relative(offset, "the EOF"));
+      $display("[%0t] bench: %s", $realtime, what);
+      fork
+        send_last_frame(exchange, queue_at);
+        begin
+          wait_ns(eof_planned + offset - 40.0 * 2.0 * spi.half_period - $realtime);
+          spi.write(REG_ABORT, 32'(1) << slot);
+        end
+        begin
+          wait_ns(eof_planned + offset - 40.0 * 2.0 * spi.half_period - $realtime);
+          repeat (40)
+            @(posedge spi_clk);
+          last_bit = $realtime;
+        end
+      join
+      if (last_bit - (eof_planned + offset) > 1.0 || eof_planned + offset - last_bit > 1.0)
+        fail($sformatf("%s: the ABORT's last bit was sampled at %0.1f ns, planned at %0.1f ns", what,
+                       last_bit, eof_planned + offset));
+      wait_quiet();
+      check_last_eof(eof_planned, what);
+      judge_race(what, FLAG_ABORTED, counts);
+    end
+    report_race("abort sweep", "abort", counts, RACE_ABORT_STEPS);
+  endtask
+
   // Frame errors and late frames of a reused slot
   task automatic test_frame_errors();
     int first;
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -29,6 +29,7 @@
   "ppm_fast|+test=ppm_fast"
   "ppm_slow|+test=ppm_slow"
   "link|+test=link"
+  "drain_races|+test=drain_races"
 )
 
 # Long runs stay out of all and run only by name
