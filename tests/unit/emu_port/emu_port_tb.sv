// Emulator port unit bench

`timescale 1ps / 1ps

module emu_port_tb;

  localparam int REF_HALF_PS = 4706;
  localparam int IDLE_BOUND  = 4;

  logic       emu_clk = 1'b0;
  logic       ref_clk = 1'b0;
  logic       emu_rst_n = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       emu_open = 1'b0;
  logic [7:0] emu_in_data_pad = 8'h00;
  logic       emu_in_valid_pad = 1'b0;
  logic       emu_in_ready_pad;
  logic [7:0] emu_out_data_func;
  logic       emu_out_valid_pad;
  logic       emu_out_ready_pad = 1'b0;
  logic       emu_in_valid;
  logic [7:0] emu_in_data;
  logic       emu_in_ready = 1'b0;
  logic       emu_out_valid = 1'b0;
  logic [7:0] emu_out_data = 8'h00;
  logic       emu_out_ready;
  logic       emu_out_idle;

  int emu_half_ps = 20000;
  int pin_valid_chance = 100;
  int pin_ready_chance = 100;
  int host_ready_chance = 100;
  int host_valid_chance = 100;
  bit traffic_on = 1'b0;
  bit port_closed_expected = 1'b1;

  byte unsigned in_sent [$];
  byte unsigned out_sent [$];
  byte unsigned in_counter = 8'd0;
  byte unsigned out_counter = 8'd0;
  int in_moved = 0;
  int out_moved = 0;
  int emu_cycles = 0;
  int quiet_cycles = 0;
  int idle_rises = 0;
  int idle_lag_max = 0;
  bit idle_before = 1'b1;

  int errors = 0;
  int passed = 0;
  int failed = 0;

  emu_port dut (
    .emu_clk           (emu_clk),
    .emu_rst_n         (emu_rst_n),
    .ref_clk           (ref_clk),
    .core_rst_n        (core_rst_n),
    .emu_open          (emu_open),
    .emu_in_data_pad   (emu_in_data_pad),
    .emu_in_valid_pad  (emu_in_valid_pad),
    .emu_in_ready_pad  (emu_in_ready_pad),
    .emu_out_data_func (emu_out_data_func),
    .emu_out_valid_pad (emu_out_valid_pad),
    .emu_out_ready_pad (emu_out_ready_pad),
    .emu_in_valid      (emu_in_valid),
    .emu_in_data       (emu_in_data),
    .emu_in_ready      (emu_in_ready),
    .emu_out_valid     (emu_out_valid),
    .emu_out_data      (emu_out_data),
    .emu_out_ready     (emu_out_ready),
    .emu_out_idle      (emu_out_idle)
  );

  // Generate the clocks
  always #(emu_half_ps) emu_clk = ~emu_clk;
  always #(REF_HALF_PS) ref_clk = ~ref_clk;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("  ERROR at %0t ps: %s", $time, text);
    end
  endtask

  // Act as the emulator at the pins
  always @(posedge emu_clk) begin
    emu_cycles++;
    if (port_closed_expected && (emu_in_ready_pad || emu_out_valid_pad)) begin
      report_error("port open while it must be closed");
    end
    if (emu_in_valid_pad && emu_in_ready_pad) begin
      in_sent.push_back(emu_in_data_pad);
      in_counter++;
      in_moved++;
    end
    if (emu_out_valid_pad && emu_out_ready_pad) begin
      out_moved++;
      if (out_sent.size() == 0) begin
        report_error($sformatf("emulator got byte %h that was never sent", emu_out_data_func));
      end else begin
        if (out_sent[0] != emu_out_data_func) begin
          report_error($sformatf("emulator got %h, expected %h", emu_out_data_func, out_sent[0]));
        end
        void'(out_sent.pop_front());
      end
    end
    if (emu_in_valid_pad && !emu_in_ready_pad) begin
      emu_in_valid_pad <= 1'b1;
    end else begin
      emu_in_valid_pad <= traffic_on && ($urandom_range(99) < pin_valid_chance);
      emu_in_data_pad <= (emu_in_valid_pad && emu_in_ready_pad) ? in_counter + 8'd1 : in_counter;
    end
    emu_out_ready_pad <= $urandom_range(99) < pin_ready_chance;
  end

  // Act as the exchange table in ref_clk
  always @(posedge ref_clk) begin
    if (emu_in_valid && emu_in_ready) begin
      if (in_sent.size() == 0) begin
        report_error($sformatf("core got byte %h that was never sent", emu_in_data));
      end else begin
        if (in_sent[0] != emu_in_data) begin
          report_error($sformatf("core got %h, expected %h", emu_in_data, in_sent[0]));
        end
        void'(in_sent.pop_front());
      end
    end
    if (emu_out_valid && emu_out_ready) begin
      out_sent.push_back(emu_out_data);
      out_counter++;
    end
    emu_in_ready <= $urandom_range(99) < host_ready_chance;
    if (!(emu_out_valid && !emu_out_ready)) begin
      emu_out_valid <= traffic_on && emu_open && core_rst_n && ($urandom_range(99) < host_valid_chance);
      emu_out_data <= (emu_out_valid && emu_out_ready) ? out_counter + 8'd1 : out_counter;
    end
  end

  // Let the ref_clk synchronizers behind the idle flag resolve late
  // A first stage that has just taken a new value is put back to its old one at random, which
  // is the extra cycle that metastability can add. Each bit is held back once at most, and the
  // pointer bits and the register flag are held back independently.
  logic       held_stage_before;
  logic [3:0] pointer_stage_before;
  bit         held_stage_delayed = 1'b0;
  logic [3:0] pointer_stage_delayed = '0;
  int         late_resolutions = 0;

  always @(negedge ref_clk) begin
    logic [3:0] pointer_stage;
    pointer_stage = dut.u_out_fifo.u_read_pointer_sync.stage1_q;
    if (dut.u_out_held_sync.stage1_q !== held_stage_before && !held_stage_delayed && $urandom_range(1) == 1) begin
      dut.u_out_held_sync.stage1_q = held_stage_before;
      held_stage_delayed = 1'b1;
      late_resolutions++;
    end else begin
      held_stage_delayed = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      if (pointer_stage[i] !== pointer_stage_before[i] && !pointer_stage_delayed[i] && $urandom_range(1) == 1) begin
        pointer_stage[i] = pointer_stage_before[i];
        pointer_stage_delayed[i] = 1'b1;
        late_resolutions++;
      end else begin
        pointer_stage_delayed[i] = 1'b0;
      end
    end
    dut.u_out_fifo.u_read_pointer_sync.stage1_q = pointer_stage;
    held_stage_before = dut.u_out_held_sync.stage1_q;
    pointer_stage_before = pointer_stage;
  end

  // Check the idle flag against the bytes still in flight
  // out_sent holds every byte pushed and not yet taken at the pins. The flag may never be 1
  // while it holds one, and must be 1 within IDLE_BOUND ref_clk cycles of it emptying.
  always @(negedge ref_clk) begin
    if (port_closed_expected || !emu_open || !emu_rst_n || !core_rst_n) begin
      quiet_cycles = 0;
      idle_before = emu_out_idle;
    end else begin
      if (out_sent.size() != 0) begin
        quiet_cycles = 0;
        if (emu_out_idle) begin
          report_error($sformatf("idle with %0d bytes not yet taken at the pins", out_sent.size()));
        end
      end else begin
        quiet_cycles++;
        if (quiet_cycles > IDLE_BOUND && !emu_out_idle) begin
          report_error($sformatf("not idle %0d cycles after the last byte was taken", quiet_cycles));
        end
      end
      if (emu_out_idle && !idle_before) begin
        idle_rises++;
        if (quiet_cycles > idle_lag_max) begin
          idle_lag_max = quiet_cycles;
        end
      end
      idle_before = emu_out_idle;
    end
  end

  // Open the port the way an EMU_RESTART write does, once the resets are over
  task automatic open_port();
    repeat (40) @(posedge emu_clk);
    in_sent.delete();
    out_sent.delete();
    @(posedge ref_clk);
    emu_open <= 1'b1;
    repeat (2) @(posedge emu_clk);
    port_closed_expected = 1'b0;
  endtask

  // Close the port and hold one or both resets
  task automatic pulse_resets(input bit emulator, input bit core, input int length_ps);
    emu_open = 1'b0;
    port_closed_expected = 1'b1;
    if (emulator) emu_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    #(length_ps);
    fork
      if (emulator) begin
        @(posedge emu_clk);
        #1;
        emu_rst_n = 1'b1;
      end
      if (core) begin
        @(posedge ref_clk);
        #1;
        core_rst_n = 1'b1;
      end
    join
  endtask

  // Wait for traffic to drain and check that nothing was left behind
  task automatic drain_and_check(input string name);
    int before_in;
    int before_out;
    traffic_on = 1'b0;
    pin_ready_chance = 100;
    host_ready_chance = 100;
    repeat (60) @(posedge emu_clk);
    if (in_sent.size() != 0) begin
      report_error($sformatf("%0d input bytes never reached the core", in_sent.size()));
    end
    if (out_sent.size() != 0) begin
      report_error($sformatf("%0d output bytes never reached the emulator", out_sent.size()));
    end
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s: emu_clk %0d ps, %0d bytes in, %0d bytes out, %0d errors", name, 2 * emu_half_ps, in_moved, out_moved, errors);
    errors = 0;
  endtask

  string reset_names [3] = '{"emulator", "core", "both"};
  int kind;
  int start_in;
  int start_cycles;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("emu_port bench, seed %0d", seed);

    // Leave the chip reset and check that the port stays closed
    pulse_resets(1'b1, 1'b1, 100000);
    repeat (50) @(posedge emu_clk);
    open_port();

    // Measure the input rate with both sides always ready
    traffic_on = 1'b1;
    repeat (20) @(posedge emu_clk);
    start_in = in_moved;
    start_cycles = emu_cycles;
    repeat (400) @(posedge emu_clk);
    if (in_moved - start_in < 395) begin
      report_error($sformatf("input moved %0d bytes in 400 cycles", in_moved - start_in));
    end
    drain_and_check("full rate");

    // Run random traffic at several emulator clocks
    for (int trial = 0; trial < 12; trial++) begin
      emu_half_ps = $urandom_range(20000, 60000);
      pin_valid_chance = $urandom_range(20, 100);
      pin_ready_chance = $urandom_range(20, 100);
      host_ready_chance = $urandom_range(5, 100);
      host_valid_chance = $urandom_range(5, 100);
      traffic_on = 1'b1;
      repeat (600) @(posedge emu_clk);
      drain_and_check($sformatf("traffic %0d", trial));
    end

    // Send single bytes at many clock ratios so that the idle flag falls and rises at every phase
    for (int trial = 0; trial < 24; trial++) begin
      emu_half_ps = 20000 + trial * 1733;
      pin_valid_chance = 0;
      pin_ready_chance = (trial % 2 == 0) ? 100 : 40;
      host_ready_chance = 100;
      host_valid_chance = 3;
      traffic_on = 1'b1;
      repeat (400) @(posedge emu_clk);
      drain_and_check($sformatf("single bytes %0d", trial));
    end

    // Reset one side or both in mid-traffic at swept offsets
    for (int trial = 0; trial < 36; trial++) begin
      kind = trial % 3;
      emu_half_ps = $urandom_range(20000, 50000);
      pin_valid_chance = 100;
      pin_ready_chance = $urandom_range(50, 100);
      host_ready_chance = $urandom_range(30, 100);
      host_valid_chance = $urandom_range(30, 100);
      traffic_on = 1'b1;
      repeat (30) @(posedge emu_clk);
      #((trial / 3) * emu_half_ps / 6);
      pulse_resets(kind != 1, kind != 0, 8 * 2 * emu_half_ps);
      repeat (30) @(posedge emu_clk);
      open_port();
      repeat (200) @(posedge emu_clk);
      drain_and_check($sformatf("%s reset %0d", reset_names[kind], trial));
      traffic_on = 1'b1;
    end

    // Report the idle flag
    if (idle_rises < 500) begin
      $display("  ERROR: the idle flag rose only %0d times", idle_rises);
      failed++;
    end else begin
      passed++;
    end
    $display("synchronizers resolved late %0d times", late_resolutions);
    $display("idle flag: %0d rises, at most %0d ref_clk cycles after the last take (bound %0d)", idle_rises, idle_lag_max, IDLE_BOUND);

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
