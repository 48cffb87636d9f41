// Exchange timer unit bench

module exchange_timer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int UNIT = 1024;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [15:0] timeout_limit = '0;
  logic        cmd_sent = 1'b0;
  logic [2:0]  cmd_sent_slot = '0;
  logic [7:0]  slot_timed = '0;
  logic [7:0]  timeout;

  exchange_timer dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .timeout_limit (timeout_limit),
    .cmd_sent      (cmd_sent),
    .cmd_sent_slot (cmd_sent_slot),
    .slot_timed    (slot_timed),
    .timeout       (timeout)
  );

  always #4.706 clk = ~clk;

  // Model the checks since each send
  // A slot is checked in cycle s of every unit. Its count holds the checks after the
  // cycle of its send, and it stops at 65536, where the age in the design has wrapped.
  int          phase = 0;
  longint      cycle = 0;
  bit   [7:0]  sent = '0;
  int          checks [8];
  longint      sent_at [8];
  logic [15:0] limit_at_send [8];
  bit          limit_changed [8];
  bit          timed_out [8];
  logic [7:0]  expected = '0;

  int mismatches = 0;
  int window_misses = 0;
  int pulses = 0;

  always @(posedge clk) begin
    logic [7:0] next_expected;
    next_expected = '0;
    if (core_rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (sent[s] && (timeout_limit != limit_at_send[s])) begin
          limit_changed[s] = 1'b1;
        end
      end

      if (phase < 8) begin
        if (sent[phase]) begin
          if (checks[phase] < 65536) begin
            checks[phase]++;
          end
          if (slot_timed[phase] && (timeout_limit != 0) && (checks[phase] > int'(timeout_limit))) begin
            next_expected[phase] = 1'b1;
            pulses++;
            if (!timed_out[phase] && !limit_changed[phase] && !((cycle - sent_at[phase] > longint'(timeout_limit) * UNIT)
                && (cycle - sent_at[phase] <= (longint'(timeout_limit) + 1) * UNIT))) begin
              window_misses++;
              $display("  slot %0d checked %0d cycles after its send with TIMEOUT %0d", phase,
                       cycle - sent_at[phase], timeout_limit);
            end
            timed_out[phase] = 1'b1;
          end
        end
      end

      if (cmd_sent) begin
        sent[cmd_sent_slot]          = 1'b1;
        checks[cmd_sent_slot]        = 0;
        sent_at[cmd_sent_slot]       = cycle;
        limit_at_send[cmd_sent_slot] = timeout_limit;
        limit_changed[cmd_sent_slot] = 1'b0;
        timed_out[cmd_sent_slot]     = 1'b0;
      end

      phase = (phase + 1) % UNIT;
      cycle++;
    end
    expected <= next_expected;
  end

  // Compare the pulses in every cycle
  always @(negedge clk) begin
    if (core_rst_n && (timeout !== expected)) begin
      if (mismatches < 10) begin
        $display("  cycle %0d phase %0d: timeout %b, expected %b", cycle, phase, timeout, expected);
      end
      mismatches++;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("  pass: %s", what);
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  // Send one FCP_CMND with its slot untimed in that cycle
  task automatic send(int slot);
    slot_timed[slot] = 1'b0;
    cmd_sent         = 1'b1;
    cmd_sent_slot    = 3'(slot);
    @(negedge clk);
    cmd_sent         = 1'b0;
    slot_timed[slot] = 1'b1;
  endtask

  // Wait until the given phase of a unit is next
  task automatic wait_phase(int target);
    while (phase != target) begin
      @(negedge clk);
    end
  endtask

  // Send to random slots at random points, many of them close to a check
  task automatic random_sends(int count, bit change_limit);
    int slot;
    for (int i = 0; i < count; i++) begin
      slot = $urandom_range(7);
      case ($urandom_range(3))
        0: repeat ($urandom_range(3000)) @(negedge clk);
        1: wait_phase((slot - 1 + UNIT) % UNIT);
        2: wait_phase((slot - 2 + UNIT) % UNIT);
        default: wait_phase((slot + int'($urandom_range(4)) - 3 + UNIT) % UNIT);
      endcase
      if (change_limit && ($urandom_range(7) == 0)) begin
        timeout_limit = 16'($urandom_range(4));
      end
      send(slot);
      if ($urandom_range(5) == 0) begin
        slot_timed[$urandom_range(7)] = 1'b0;
      end
    end
    repeat (6 * UNIT) @(negedge clk);
  endtask

  int mismatches_before;
  int pulses_before;

  initial begin
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;

    $display("sends at every phase with a fixed TIMEOUT");
    for (int limit = 1; limit <= 3; limit++) begin
      timeout_limit     = 16'(limit);
      mismatches_before = mismatches;
      pulses_before     = pulses;
      random_sends(400, 1'b0);
      check(mismatches == mismatches_before, $sformatf("TIMEOUT %0d pulses match the model", limit));
      check(pulses > pulses_before, $sformatf("TIMEOUT %0d timed out %0d times", limit, pulses - pulses_before));
    end
    check(window_misses == 0, "every first timeout checked more than TIMEOUT and at most TIMEOUT + 1 units after its send");

    $display("TIMEOUT changed while exchanges are open");
    mismatches_before = mismatches;
    random_sends(1000, 1'b1);
    check(mismatches == mismatches_before, "pulses match the model");

    $display("TIMEOUT of 0");
    timeout_limit     = '0;
    mismatches_before = mismatches;
    pulses_before     = pulses;
    random_sends(100, 1'b0);
    check((mismatches == mismatches_before) && (pulses == pulses_before), "no slot times out");

    $display("an exchange older than 65535 units");
    timeout_limit = 16'hFFFF;
    slot_timed    = '0;
    wait_phase(UNIT - 1);
    send(5);
    mismatches_before = mismatches;
    pulses_before     = pulses;
    repeat (65535) begin
      repeat (UNIT) @(negedge clk);
    end
    check(pulses == pulses_before, "no timeout through 65535 units");
    timeout_limit = 16'd1;
    repeat (2 * UNIT) @(negedge clk);
    timeout_limit = 16'hFFFF;
    repeat (2 * UNIT) @(negedge clk);
    check((mismatches == mismatches_before) && (pulses > pulses_before),
          "aged slot stays expired after its age wraps");

    check(mismatches == 0, $sformatf("%0d cycles compared with the model", cycle));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
