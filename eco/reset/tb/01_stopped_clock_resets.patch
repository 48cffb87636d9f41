Testbench sweeps for release 2.2: every domain reset at its minimum length with emu_clk or
rx_clk stopped in each cycle of a transfer between clocks, and resumed at three spacings, and
EMU_RESTART written while emu_clk is still held, with a check bound into the receive FIFO that
fails a run in which the core side pops an entry written before its own reset was released

--- /dev/null
+++ b/tb/fcsa_rx_fifo_check.sv
@@ -0,0 +1,157 @@
+// Receive FIFO reset check
+
+package fcsa_rx_fifo_check_pkg;
+  int checkers = 0;
+  bit absence_reported = 0;
+endpackage
+
+module fcsa_rx_fifo_check #(
+  parameter int DEPTH = 8
+) (
+  input logic                   write_clk,
+  input logic                   write_push,
+  input logic                   write_clearing,
+  input logic [$clog2(DEPTH):0] write_binary_q,
+  input logic                   read_clk,
+  input logic                   read_rst_n,
+  input logic                   read_pop,
+  input logic [$clog2(DEPTH):0] read_binary_q
+);
+
+  localparam int ADDRESS_BITS = $clog2(DEPTH);
+
+  bit      active = 0;
+  string   fifo_path;
+  int      path_end;
+  int      resets = 0;
+  realtime reset_at = 0.0;
+  realtime released_at = 0.0;
+  int      edges_since_reset = 0;
+  bit      write_cleared = 0;
+  bit      entry_pushed[DEPTH];
+  bit      entry_popped[DEPTH];
+  realtime entry_pushed_at[DEPTH];
+  int      entry_resets[DEPTH];
+  bit      entry_cleared[DEPTH];
+  int      pops = 0;
+  int      early_pushes = 0;
+  int      errors = 0;
+
+  // Check only the receive FIFO
+  // The block declares no variable, so that %m names this instance and not a block inside it.
+  initial begin
+    fifo_path = $sformatf("%m");
+    path_end = fifo_path.len() - 1;
+    while (path_end > 0 && fifo_path[path_end] != ".")
+      path_end--;
+    fifo_path = fifo_path.substr(0, path_end - 1);
+    active = fifo_path.len() >= 10
+             && fifo_path.substr(fifo_path.len() - 10, fifo_path.len() - 1) == ".u_rx_fifo";
+    if (active) begin
+      fcsa_rx_fifo_check_pkg::checkers++;
+      $display("rx_fifo: checking the pops of %s against core-side resets", fifo_path);
+    end
+  end
+
+  // Follow the core side's resets
+  always @(negedge read_rst_n) begin
+    resets++;
+    reset_at = $realtime;
+    edges_since_reset = 0;
+    write_cleared = 0;
+  end
+
+  always @(posedge read_rst_n)
+    released_at = $realtime;
+
+  // Tag each entry as it is pushed
+  // The core side's request takes two write_clk edges through its synchronizer, so a clear
+  // sampled in the first two edges after a core-side reset can still belong to an earlier
+  // handshake. Only a clear from the third edge on counts as the answer to this reset.
+  always @(posedge write_clk) begin
+    int address;
+    if (active) begin
+      if ($realtime > reset_at)
+        edges_since_reset++;
+      if (write_clearing && edges_since_reset >= 3)
+        write_cleared = 1;
+      if (write_push) begin
+        address = int'(write_binary_q[ADDRESS_BITS-1:0]);
+        entry_pushed[address] = 1;
+        entry_popped[address] = 0;
+        entry_pushed_at[address] = $realtime;
+        entry_resets[address] = resets;
+        entry_cleared[address] = write_cleared;
+        if (!write_cleared)
+          early_pushes++;
+      end
+    end
+  end
+
+  // Print the first errors of a run and count the rest
+  localparam int PRINTED_ERRORS = 20;
+
+  function automatic void fail(string what, int address);
+    errors++;
+    if (errors <= PRINTED_ERRORS)
+      $display("[%0t] rx_fifo: ERROR %s, entry %0d pushed at %0t ns, core side released at %0t ns",
+               $realtime, what, address, entry_pushed_at[address], released_at);
+    if (errors == PRINTED_ERRORS)
+      $display("rx_fifo: further errors are counted, not printed");
+  endfunction
+
+  // Judge each pop against the tags of its entry
+  always @(posedge read_clk) begin
+    int address;
+    if (active && read_pop) begin
+      address = int'(read_binary_q[ADDRESS_BITS-1:0]);
+      pops++;
+      if (!entry_pushed[address])
+        fail("popped an entry that was never pushed", address);
+      else if (entry_resets[address] != resets)
+        fail("popped an entry pushed before the latest core-side reset", address);
+      else if (entry_pushed_at[address] <= released_at)
+        fail("popped an entry pushed before the core side's reset release", address);
+      else if (!entry_cleared[address])
+        fail("popped an entry pushed before the write side cleared for the core-side reset", address);
+      else if (entry_popped[address])
+        fail("popped an entry again with no push since", address);
+      entry_popped[address] = 1;
+    end
+  end
+
+  // Report the figures, and fail a run with an error or without a pop
+  final begin
+    if (active) begin
+      $display("FIGURE rx_fifo_pops_checked %0d", pops);
+      $display("FIGURE rx_fifo_core_resets %0d", resets);
+      $display("FIGURE rx_fifo_pushes_before_clear %0d", early_pushes);
+      if (pops == 0) begin
+        errors++;
+        $display("[%0t] rx_fifo: ERROR no pop was checked", $realtime);
+      end
+      if (errors > 0) begin
+        $display("rx_fifo: check failed with %0d errors", errors);
+        $display("BENCH FAIL");
+      end
+    end else if (fcsa_rx_fifo_check_pkg::checkers == 0 && !fcsa_rx_fifo_check_pkg::absence_reported) begin
+      fcsa_rx_fifo_check_pkg::absence_reported = 1;
+      $display("[%0t] rx_fifo: ERROR no async_fifo instance named u_rx_fifo was found", $realtime);
+      $display("BENCH FAIL");
+    end
+  end
+
+endmodule
+
+bind async_fifo fcsa_rx_fifo_check #(
+  .DEPTH (DEPTH)
+) u_reset_check (
+  .write_clk      (write_clk),
+  .write_push     (write_push),
+  .write_clearing (write_clearing),
+  .write_binary_q (write_binary_q),
+  .read_clk       (read_clk),
+  .read_rst_n     (read_rst_n),
+  .read_pop       (read_pop),
+  .read_binary_q  (read_binary_q)
+);
--- a/tb/fcsa_spi_host.sv
+++ b/tb/fcsa_spi_host.sv
@@ -18,6 +18,7 @@
   logic [47:0] request_bits[$];
   int          request_count[$];
   int          request_data_from[$];
+  bit          request_held[$];
   int          requested = 0;
   int          started = 0;
   int          completed = 0;
@@ -31,12 +32,13 @@
   endfunction
 
   task automatic transfer(input logic [47:0] bits_out, input int count, input int data_from,
-                          output logic [31:0] data_in);
+                          output logic [31:0] data_in, input bit held = 0);
     int ticket;
     ticket = requested++;
     request_bits.push_back(bits_out);
     request_count.push_back(count);
     request_data_from.push_back(data_from);
+    request_held.push_back(held);
     -> request_event;
     while (completed <= ticket)
       @(done_event);
@@ -58,6 +60,20 @@
     transfer({1'b0, address, value, 8'h00}, bits, 0, unused);
   endtask
 
+  // A read that stops after the given rising edge with spi_cs_n still low, as a host that is
+  // interrupted, until end_held() lets spi_cs_n rise without the remaining bits
+  bit          holding = 0;
+  bit          hold_ended = 0;
+
+  task automatic read_held(input logic [6:0] address, input int bits);
+    logic [31:0] unused;
+    transfer({1'b1, address, 40'h0}, bits, 16, unused, 1);
+  endtask
+
+  function automatic void end_held();
+    hold_ended = 1;
+  endfunction
+
   // Shift bits out and sample spi_miso at each rising edge
   initial begin
     spi_clk = 1'b0;
@@ -68,12 +84,14 @@
       logic [31:0] data_in;
       int count;
       int data_from;
+      bit held;
       while (requested == started)
         @(request_event);
       started++;
       bits_out = request_bits.pop_front();
       count = request_count.pop_front();
       data_from = request_data_from.pop_front();
+      held = request_held.pop_front();
       data_in = '0;
       spi_cs_n = 1'b0;
       #(half_period);
@@ -89,6 +107,12 @@
         #(half_period);
         spi_clk = 1'b0;
       end
+      if (held) begin
+        holding = 1;
+        wait (hold_ended);
+        hold_ended = 0;
+        holding = 0;
+      end
       spi_mosi = 1'b0;
       #(half_period);
       spi_cs_n = 1'b1;
--- a/tb/fcsa_tb.sv
+++ b/tb/fcsa_tb.sv
@@ -115,14 +115,29 @@
     forever #(ref_period / 2.0) ref_clk = ~ref_clk;
   end
 
+  // A held clock stops low after its next falling edge and rises at once when released, as
+  // a SerDes that loses lock or an emulator that stops at a breakpoint
+  bit rx_clk_held = 0;
+  bit emu_clk_held = 0;
+
   initial begin
     #3.3;
-    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
+    forever begin
+      #(rx_period / 2.0);
+      if (!rx_clk && rx_clk_held)
+        wait (!rx_clk_held);
+      rx_clk = ~rx_clk;
+    end
   end
 
   initial begin
     #7.1;
-    forever #(emu_period / 2.0) emu_clk = ~emu_clk;
+    forever begin
+      #(emu_period / 2.0);
+      if (!emu_clk && emu_clk_held)
+        wait (!emu_clk_held);
+      emu_clk = ~emu_clk;
+    end
   end
 
   // A sweep across two clocks runs rx_clk at exactly twice the ref_clk period, so that the
@@ -154,6 +169,34 @@
     return errors + target.errors + emulator.errors + spi.errors;
   endfunction
 
+  // Closed emulator port, judged at every change of the pins and not only at emu_clk edges,
+  // because a held emu_clk gives the emulator's own check no edge
+  bit      port_watch = 0;
+  bit      ready_reported = 0;
+  bit      valid_reported = 0;
+  string   port_watch_case = "";
+  string   held_clock = "";
+  realtime clock_resumed_at = -1.0;
+
+  function automatic string since_resume();
+    if (clock_resumed_at < 0)
+      return $sformatf("while %s is held", held_clock);
+    return $sformatf("%0.1f ns after %s resumed", $realtime - clock_resumed_at, held_clock);
+  endfunction
+
+  always @(emu_in_ready, emu_out_valid, port_watch) begin
+    if (port_watch && !ready_reported && emu_in_ready !== 1'b0) begin
+      ready_reported = 1;
+      fail($sformatf("%s: emu_in_ready %b %s, with the port closed", port_watch_case,
+                     emu_in_ready, since_resume()));
+    end
+    if (port_watch && !valid_reported && emu_out_valid !== 1'b0) begin
+      valid_reported = 1;
+      fail($sformatf("%s: emu_out_valid %b with emu_out_data 'h%02x %s, with the port closed",
+                     port_watch_case, emu_out_valid, emu_out_data, since_resume()));
+    end
+  end
+
   // Watchdog
   initial begin
     while ($realtime < watchdog_ns)
@@ -181,7 +224,18 @@
       use_relaxed[slot] = 1;
   endfunction
 
-  always @(posedge emu_clk) begin
+  // Advance each slot's count past the exchanges whose FCP_CMND the target saw, for after a
+  // core reset has dropped them all
+  function automatic void follow_dropped_use_counts();
+    foreach (target.ex_ox_id[exchange])
+      use_next[target.ex_ox_id[exchange] & 7] = ((target.ex_ox_id[exchange] >> 3) + 1)
+                                                % USE_COUNT_LIMIT;
+  endfunction
+
+  always @(posedge emu_clk)
+    check_finished_records();
+
+  function automatic void check_finished_records();
     while (emulator.finished.size() > 0) begin
       finished_t done;
       done = emulator.finished.pop_front();
@@ -189,7 +243,7 @@
       if (!done.rejected)
         check_link_identity(done);
     end
-  end
+  endfunction
 
   function automatic void check_link_identity(finished_t done);
     int slot;
--- a/tb/fcsa_tb_tests.svh
+++ b/tb/fcsa_tb_tests.svh
@@ -378,6 +378,56 @@
       wait_quiet(600_000.0);
       check_directed_after(kinds[kind]);
     end
+    sweep_stopped_emu_clk();
+    restart_while_held();
+  endtask
+
+  // EMU_RESTART written while emu_clk is still held after CORE_RESET or EMU_PORT_RESET. The
+  // port may open only once the emulator side's reset has released and the input FIFO's
+  // handshake has run in emu_clk, and must open within 10 edges of the clock resuming.
+  task automatic restart_while_held();
+    for (int trial = 0; trial < 3; trial++) begin
+      int edges;
+      string what;
+      string reset_name;
+      string spacing;
+      reset_name = "CORE_RESET";
+      if (trial == 2)
+        reset_name = "EMU_PORT_RESET";
+      spacing = "500 ns after it";
+      if (trial == 1)
+        spacing = "3 ns after it";
+      what = $sformatf("EMU_RESTART with emu_clk held after %s, resumed %s", reset_name, spacing);
+      $display("[%0t] bench: %s", $realtime, what);
+      wait_ns(2000.0);
+      @(negedge emu_clk);
+      emu_clk_held = 1;
+      target.allow_violations = 1;
+      if (trial < 2) begin
+        spi.write(REG_CONTROL, CONTROL_CORE_RESET);
+        after_core_reset();
+        follow_dropped_use_counts();
+      end else begin
+        spi.write(REG_CONTROL, CONTROL_EMU_PORT_RESET);
+        after_port_reset();
+      end
+      spi.write(REG_CONTROL, 0);
+      spi.write(REG_CONTROL, CONTROL_EMU_RESTART);
+      wait_ns(trial == 1 ? 3.0 : 500.0);
+      emu_clk_held = 0;
+      edges = 0;
+      while (emu_in_ready !== 1'b1 && edges < 100) begin
+        @(posedge emu_clk);
+        edges++;
+        #1;
+      end
+      if (edges < 3 || edges > 10)
+        fail($sformatf("%s: the port opened %0d emu_clk edges after the clock resumed, not 3 to 10",
+                       what, edges));
+      emulator.port_closed = 0;
+      recover_link_and_port();
+      wait_quiet(600_000.0);
+    end
   endtask
 
   task automatic start_random_traffic(int count);
@@ -387,6 +437,287 @@
       void'(issue(names[$urandom_range(3, 0)]));
   endtask
 
+  // Resets with a clock stopped
+
+  // Kinds of reset, each at its minimum length: a register bit as the shortest write pair,
+  // rst_n low for 100 ns
+  localparam int STOPPED_KINDS = 4;
+  localparam int KIND_PIN = 3;
+
+  function automatic logic [31:0] kind_bits(int kind, bit emulator_side);
+    case (kind)
+      0: return CONTROL_CORE_RESET;
+      1: return emulator_side ? CONTROL_EMU_PORT_RESET : CONTROL_RX_LINK_RESET;
+      2: return CONTROL_RX_LINK_RESET | CONTROL_EMU_PORT_RESET | CONTROL_CORE_RESET;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic string kind_name(int kind, bit emulator_side);
+    case (kind)
+      0: return "CORE_RESET";
+      1: return emulator_side ? "EMU_PORT_RESET" : "RX_LINK_RESET";
+      2: return "all bits";
+      default: return "rst_n";
+    endcase
+  endfunction
+
+  function automatic string spacing_name(int spacing);
+    case (spacing)
+      0: return "at the first edge";
+      1: return "one edge later";
+      default: return "50 cycles later";
+    endcase
+  endfunction
+
+  // A clock resumes at the end of the reset, one period later or 50 periods later
+  function automatic realtime spacing_delay(int spacing, realtime period);
+    return spacing == 0 ? 0.0 : spacing == 1 ? period : 50.0 * period;
+  endfunction
+
+  // Apply a reset while a clock is held, and let the clock rise again a set time after the
+  // reset has ended. A bit's second write takes effect within 75 ns of its last bit and frees
+  // the core two ref_clk edges later, so the clock is held that long at least. With rst_n an
+  // SPI read is held in flight, and the first transfer after rst_n starts 100 ns after it,
+  // one spi_clk period later or 50 periods later.
+  task automatic stopped_reset(int kind, bit emulator_side, int spacing, string what);
+    logic [31:0] bits;
+    realtime     delay;
+    bits = kind_bits(kind, emulator_side);
+    delay = spacing_delay(spacing, emulator_side ? emu_period : rx_period);
+    port_watch_case = what;
+    ready_reported = 0;
+    valid_reported = 0;
+    held_clock = emulator_side ? "emu_clk" : "rx_clk";
+    clock_resumed_at = -1.0;
+
+    // Take the records finished before the stop, and judge the pins once the reset has acted
+    check_finished_records();
+    if (kind == KIND_PIN) begin
+      target.allow_violations = 1;
+      rst_n = 1'b0;
+      wait_ns(5.0);
+      after_chip_reset();
+      port_watch = 1;
+      wait_ns(15.0);
+      if (spi_miso !== 1'b0 || tx_data !== 20'h0)
+        fail($sformatf("%s: spi_miso %b and tx_data 'h%05x during rst_n", what, spi_miso,
+                       tx_data));
+      spi.end_held();
+      wait_ns(80.0);
+      rst_n = 1'b1;
+      fork
+        begin
+          wait_ns(1.0 + delay);
+          resume_clock(emulator_side);
+        end
+        begin
+          wait_ns(100.0 + spacing_delay(spacing, 2.0 * spi.half_period));
+          expect_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, $sformatf("%s: first transfer", what));
+        end
+      join
+      return;
+    end
+
+    if (bits & CONTROL_CORE_RESET)
+      target.allow_violations = 1;
+    spi.write(REG_CONTROL, bits);
+    if (bits & CONTROL_CORE_RESET) begin
+      after_core_reset();
+      follow_dropped_use_counts();
+      check_transmitter_quiet(what);
+    end else if (bits & CONTROL_EMU_PORT_RESET) begin
+      after_port_reset();
+    end
+    port_watch = (bits & (CONTROL_CORE_RESET | CONTROL_EMU_PORT_RESET)) != 0;
+    fork
+      spi.write(REG_CONTROL, 0);
+      begin
+        wait_ns(80.0 * spi.half_period + 75.0 + 2.0 * ref_period + delay);
+        resume_clock(emulator_side);
+      end
+    join
+  endtask
+
+  function automatic void resume_clock(bit emulator_side);
+    clock_resumed_at = $realtime;
+    if (emulator_side)
+      emu_clk_held = 0;
+    else
+      rx_clk_held = 0;
+  endfunction
+
+  // Open the port with a command waiting. Its first byte must move at the first edge at
+  // which emu_in_ready is high, and the watch of the closed port ends at the last bit of
+  // EMU_RESTART, from which the port may open.
+  task automatic reopen_port(string what);
+    // Drop bytes that moved through the closed port, which the watch has reported, so that
+    // they do not spill into the records checked next
+    emulator.restart_partial_input();
+    emulator.rewind_output();
+    if (emulator.input_idle())
+      void'(issue("test_unit_ready"));
+    fork
+      open_port();
+      begin
+        wait_ns(80.0 * spi.half_period - 10.0);
+        port_watch = 0;
+      end
+      check_first_input_byte(what);
+    join
+  endtask
+
+  task automatic check_first_input_byte(string what);
+    int sent;
+    for (int cycle = 0; cycle < 200 && emu_in_ready !== 1'b1; cycle++)
+      @(posedge emu_clk or posedge emu_in_ready);
+    if (emu_in_ready !== 1'b1)
+      return;
+    sent = emulator.bytes_sent;
+    @(negedge emu_clk);
+    @(negedge emu_clk);
+    if (emulator.bytes_sent != sent + 1)
+      fail($sformatf("%s: %0d bytes moved at the first edge of emu_in_ready after the port reopened",
+                     what, emulator.bytes_sent - sent));
+  endtask
+
+  // Every reset with emu_clk stopped in each cycle around an output record's first byte.
+  // The case starts from a TEST UNIT READY and a read of random length, and a third command
+  // sends its input bytes while the first record's last bytes leave.
+  localparam int EMU_PHASES = 6;
+
+  task automatic sweep_stopped_emu_clk();
+    int fcp_lengths[3];
+    fcp_lengths = '{8, 64, 128};
+    set_timeout(4);
+    emulator.in_gap_max = 0;
+    for (int kind = 0; kind < STOPPED_KINDS; kind++)
+      for (int phase = 0; phase < EMU_PHASES; phase++)
+        for (int spacing = 0; spacing < 3; spacing++) begin
+          string   what;
+          int      records;
+          int      lead;
+          int      sizes[$];
+          if (kind != 0 && spacing != (phase + kind) % 3)
+            continue;
+          what = $sformatf("%s with emu_clk stopped %0d edges after a record's last byte, resumed %s",
+                           kind_name(kind, 1), phase, spacing_name(spacing));
+          $display("[%0t] bench: %s", $realtime, what);
+
+          // Send two records back to back and a third command's input
+          sizes = '{$urandom_range(2, 1) * 4, 64, 100};
+          void'(issue("test_unit_ready"));
+          void'(issue_read(fcp_lengths[$urandom_range(2, 0)], sizes));
+          if (kind == KIND_PIN)
+            fork
+              spi.read_held(REG_ID, 8 + phase);
+            join_none
+          lead = $urandom_range(18, 10);
+          records = emulator.records_received;
+          while (emulator.record.size() < STATUS_BYTES - lead)
+            @(negedge emu_clk);
+          wait_ns(emu_period / 4.0);
+          void'(issue("test_unit_ready"));
+
+          // Hold emu_clk after the chosen edge, then reset
+          while (emulator.records_received == records)
+            @(negedge emu_clk);
+          repeat (phase)
+            @(posedge emu_clk);
+          emu_clk_held = 1;
+          wait (!emu_clk);
+          wait_ns(1.0);
+          if (kind == KIND_PIN)
+            wait (spi.holding);
+          stopped_reset(kind, 1, spacing, what);
+
+          // Keep the port closed for 20 cycles, then reopen it
+          repeat (20)
+            @(posedge emu_clk);
+          fork
+            if (kind != 1)
+              wait_link_active();
+            reopen_port(what);
+          join
+          wait_quiet();
+        end
+  endtask
+
+  // Every reset of the receive FIFO with rx_clk stopped in each cycle of a frame's EOF on its
+  // way into the FIFO. The target sends a read's data in two frames of random length, and
+  // sends the second again after a receive link reset, with the FCP_RSP.
+  localparam int RX_PHASES = 4;
+
+  task automatic sweep_stopped_rx_clk();
+    int number;
+    number = case_index("read_512");
+    for (int kind = 0; kind < STOPPED_KINDS; kind++)
+      for (int phase = 0; phase < RX_PHASES; phase++)
+        for (int spacing = 0; spacing < 3; spacing++) begin
+          string   what;
+          int      tag;
+          int      exchange;
+          int      split;
+          realtime sampled;
+          if (kind > 1 && spacing != (phase + kind) % 3)
+            continue;
+          what = $sformatf("%s with rx_clk stopped %0d edges after an EOF was sampled, resumed %s",
+                           kind_name(kind, 0), phase, spacing_name(spacing));
+          $display("[%0t] bench: %s", $realtime, what);
+
+          // Start a read whose frames the bench sends
+          tag = next_tag++;
+          target.plan_begin(tag);
+          send(tag, number, 1, 0, 512, 8'h28);
+          emulator.expect_flexible(tag, 1, 512, FLAG_RSP_VALID | FLAG_LINK_RESET | FLAG_FRAME_ERROR
+                                   | FLAG_TIMEOUT | FLAG_LENGTH_MISMATCH);
+          while (!target.tag_exchange.exists(tag))
+            @(posedge rx_clk);
+          exchange = target.tag_exchange[tag];
+          if (kind == KIND_PIN)
+            fork
+              spi.read_held(REG_ID, 8 + EMU_PHASES + phase);
+            join_none
+          split = 4 * $urandom_range(127, 1);
+          target.send_data(exchange, 0, split, 0);
+          target.send_data(exchange, split, 512 - split, 0);
+
+          // Hold rx_clk after the chosen edge, then reset
+          while (target.frames_out.size() > 0)
+            @(negedge rx_clk);
+          sampled = target.last_eof_time;
+          while (target.last_eof_time == sampled)
+            @(negedge rx_clk);
+          sampled = target.last_eof_time;
+          while ($realtime < sampled - 1.0)
+            @(posedge rx_clk);
+          repeat (phase)
+            @(posedge rx_clk);
+          rx_clk_held = 1;
+          wait (!rx_clk);
+          wait_ns(1.0);
+          if (kind == KIND_PIN)
+            wait (spi.holding);
+          stopped_reset(kind, 0, spacing, what);
+
+          // Bring the link back and finish the read, or reopen the port after a core reset
+          if (kind != 1) begin
+            repeat (20)
+              @(posedge emu_clk);
+            fork
+              wait_link_active();
+              reopen_port(what);
+            join
+          end else begin
+            wait_link_active();
+            target.send_data(exchange, split, 512 - split, 0);
+            target.send_response(exchange, case_rsp_first(number), 24, 0, 0);
+            void'(issue("test_unit_ready"));
+          end
+          wait_quiet();
+        end
+  endtask
+
   // A reset started in each cycle of a transfer between clocks
   task automatic test_reset_crossing();
     watchdog_ns = 6_000_000.0;
@@ -398,6 +729,7 @@
     sweep_pin_reset();
     sweep_link_answer();
     sweep_release_after_sync_loss();
+    sweep_stopped_rx_clk();
   endtask
 
   // CORE_RESET released in each of sixteen phases after the receiver lost and regained sync
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -75,7 +75,10 @@
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
 )
-bench=(tb/fcsa_tb_pkg.sv tb/fcsa_target.sv tb/fcsa_emulator.sv tb/fcsa_spi_host.sv tb/fcsa_tb.sv)
+# The receive FIFO check binds into async_fifo, which a netlist does not have, so design.json's
+# bench leaves it out
+bench=(tb/fcsa_tb_pkg.sv tb/fcsa_target.sv tb/fcsa_emulator.sv tb/fcsa_spi_host.sv tb/fcsa_tb.sv
+  tb/fcsa_rx_fifo_check.sv)
 
 # Write the file list for other simulators
 printf '%s\n' "+incdir+tb" "+define+FUNCTIONAL" "${cells[@]}" "${rtl[@]}" "${bench[@]}" \
