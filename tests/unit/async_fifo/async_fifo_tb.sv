// Asynchronous FIFO unit bench

`timescale 1ps / 1ps

module async_fifo_tb;

  localparam int WIDTH = 32;
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int TRIALS = 240;

  logic             write_clk = 1'b0;
  logic             write_rst_n = 1'b0;
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_ready;
  logic             write_flushed;
  logic             read_clk = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_ready = 1'b0;
  logic             read_flushed;

  int write_half_ps = 5000;
  int read_half_ps = 5000;
  int write_chance = 50;
  int read_chance = 50;
  bit traffic_on = 1'b0;
  bit reading_on = 1'b0;

  int next_sequence = 0;
  int last_read = -1;
  longint write_time [int];
  bit was_read [int];
  longint write_flush_times [$];

  int trial_errors = 0;
  int passed = 0;
  int failed = 0;
  int reads_total = 0;
  int writes_total = 0;
  int resets_total = 0;

  async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .write_clk     (write_clk),
    .write_rst_n   (write_rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .write_flushed (write_flushed),
    .read_clk      (read_clk),
    .read_rst_n    (read_rst_n),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_ready    (read_ready),
    .read_flushed  (read_flushed)
  );

  // Generate both clocks
  always #(write_half_ps) write_clk = ~write_clk;
  always #(read_half_ps) read_clk = ~read_clk;

  function automatic logic [WIDTH-1:0] pattern(input int entry_number);
    return {~entry_number[15:0], entry_number[15:0]};
  endfunction

  function automatic int gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return int'(binary);
  endfunction

  function automatic bit flush_between(input longint after_time, input longint until_time);
    foreach (write_flush_times[i]) begin
      if (write_flush_times[i] > after_time && write_flush_times[i] <= until_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic report_error(input string text);
    trial_errors++;
    if (trial_errors <= 5) begin
      $display("  ERROR at %0t ps: %s", $time, text);
    end
  endtask

  // Drive and record writes
  always @(posedge write_clk) begin
    if (write_flushed) begin
      write_flush_times.push_back($time);
    end
    if (write_valid && write_ready) begin
      write_time[next_sequence] = $time;
      next_sequence++;
      writes_total++;
    end
    if (traffic_on && ($urandom_range(99) < write_chance)) begin
      write_valid <= 1'b1;
      write_data <= pattern(next_sequence);
    end else begin
      write_valid <= 1'b0;
    end
  end

  // Check every read against the write record
  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      int value;
      value = int'(read_data[15:0]);
      reads_total++;
      if (read_data[31:16] != ~read_data[15:0]) begin
        report_error($sformatf("torn entry %h", read_data));
      end else begin
        value = value | (last_read & ~32'hFFFF);
        if (value <= last_read) begin
          value += 32'h10000;
        end
        if (!write_time.exists(value)) begin
          report_error($sformatf("phantom entry %0d (last read %0d)", value, last_read));
        end else if (was_read.exists(value)) begin
          report_error($sformatf("entry %0d read twice", value));
        end else begin
          if (flush_between(write_time[value], $time)) begin
            report_error($sformatf("entry %0d read after a flush that followed its write", value));
          end
          for (int skipped = last_read + 1; skipped < value; skipped++) begin
            if (!flush_between(write_time[skipped], write_time[value])) begin
              report_error($sformatf("entry %0d lost with no reset between it and entry %0d", skipped, value));
            end
          end
          was_read[value] = 1'b1;
          last_read = value;
        end
      end
    end
    read_ready <= reading_on && ($urandom_range(99) < read_chance);
  end

  // Watch for pointer jumps that the other side could still sample
  // A pointer may change by more than one bit only while the other side is closed, and the
  // other side may look again only after two of its own edges have passed since the jump.
  logic [POINTER_BITS-1:0] write_gray_before = '0;
  logic [POINTER_BITS-1:0] read_gray_before = '0;
  longint write_jump_time = -1;
  longint read_jump_time = -1;
  longint read_edge_times [3] = '{0, 0, 0};
  longint write_edge_times [3] = '{0, 0, 0};

  always @(posedge write_clk) begin
    if ($countones(dut.write_gray_q ^ write_gray_before) > 1) begin
      write_jump_time = $time;
    end
    write_gray_before = dut.write_gray_q;
    write_edge_times = '{write_edge_times[1], write_edge_times[2], $time};
    if (dut.write_open_q && read_jump_time >= write_edge_times[0]) begin
      report_error("write side open within two edges of a read pointer jump");
    end
    if (dut.write_open_q &&
        (((int'(dut.write_binary_q) - gray_to_binary(dut.read_gray_seen)) & ((1 << POINTER_BITS) - 1)) > DEPTH)) begin
      report_error("write side sees more entries than the depth");
    end
  end

  always @(posedge read_clk) begin
    if ($countones(dut.read_gray_q ^ read_gray_before) > 1) begin
      read_jump_time = $time;
    end
    read_gray_before = dut.read_gray_q;
    read_edge_times = '{read_edge_times[1], read_edge_times[2], $time};
    if (dut.read_open_q && write_jump_time >= read_edge_times[0]) begin
      report_error("read side open within two edges of a write pointer jump");
    end
    if (dut.read_open_q &&
        (((gray_to_binary(dut.write_gray_seen) - int'(dut.read_binary_q)) & ((1 << POINTER_BITS) - 1)) > DEPTH)) begin
      report_error("read side sees more entries than the depth");
    end
  end

  // Pulse one reset, released just after an edge of its own clock as a reset synchronizer would
  task automatic pulse_write_reset(input int length_ps);
    write_rst_n = 1'b0;
    #(length_ps);
    @(posedge write_clk);
    #1;
    write_rst_n = 1'b1;
  endtask

  task automatic pulse_read_reset(input int length_ps);
    read_rst_n = 1'b0;
    #(length_ps);
    @(posedge read_clk);
    #1;
    read_rst_n = 1'b1;
  endtask

  task automatic wait_both_open();
    int guard;
    guard = 0;
    while (!(dut.write_open_q && dut.read_open_q) && guard < 100000) begin
      #1000;
      guard++;
    end
    if (guard >= 100000) begin
      report_error("handshake never completed");
    end
  endtask

  // Check that nothing outside a reset was lost once traffic has drained
  task automatic check_drained();
    for (int entry_number = last_read + 1; entry_number < next_sequence; entry_number++) begin
      if (!flush_between(write_time[entry_number], $time)) begin
        report_error($sformatf("entry %0d never read", entry_number));
      end
    end
    last_read = next_sequence - 1;
  endtask

  int slow_ps;
  int minimum_ps;
  int kind;
  int offset_ps;
  int length_ps;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("async_fifo bench: %0d trials, seed %0d", TRIALS, seed);

    // Leave the power-on reset
    #50000;
    fork
      pulse_write_reset(0);
      pulse_read_reset(0);
    join
    wait_both_open();

    for (int trial = 0; trial < TRIALS; trial++) begin
      trial_errors = 0;
      write_half_ps = $urandom_range(2000, 25000);
      read_half_ps = $urandom_range(2000, 25000);
      write_chance = $urandom_range(10, 100);
      read_chance = $urandom_range(10, 100);
      slow_ps = 2 * ((write_half_ps > read_half_ps) ? write_half_ps : read_half_ps);
      minimum_ps = 3 * slow_ps;
      kind = trial % 4;
      traffic_on = 1'b1;
      reading_on = 1'b1;

      // Run traffic with resets at swept and random offsets
      for (int step = 0; step < 12; step++) begin
        @(posedge write_clk);
        offset_ps = (kind == 0) ? (step * slow_ps) / 6 : $urandom_range(0, 4 * slow_ps);
        #(offset_ps);
        length_ps = minimum_ps + $urandom_range(0, 2 * slow_ps);
        resets_total++;
        case (kind)
          0: begin
            if (step % 2 == 0) pulse_write_reset(length_ps);
            else pulse_read_reset(length_ps);
          end
          1: begin
            fork
              pulse_write_reset(length_ps);
              begin
                #($urandom_range(0, 2 * slow_ps));
                pulse_read_reset(length_ps);
              end
            join
          end
          2: begin
            // Short pulses are tested only once the previous handshake is complete.
            wait_both_open();
            if ($urandom_range(1)) pulse_write_reset($urandom_range(1, slow_ps));
            else pulse_read_reset($urandom_range(1, slow_ps));
          end
          default: begin
            if ($urandom_range(1)) pulse_write_reset(length_ps);
            else pulse_read_reset(length_ps);
            #($urandom_range(0, 3 * slow_ps));
          end
        endcase
        #($urandom_range(0, 20 * slow_ps));
      end

      // Drain with no resets
      wait_both_open();
      #(40 * slow_ps);
      traffic_on = 1'b0;
      read_chance = 100;
      #(40 * slow_ps);
      check_drained();

      if (trial_errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
      if (trial % 20 == 19 || trial_errors != 0) begin
        $display("trial %0d: write %0d ps, read %0d ps, kind %0d, %0d errors; totals %0d writes, %0d reads, %0d resets",
                 trial, 2 * write_half_ps, 2 * read_half_ps, kind, trial_errors, writes_total, reads_total, resets_total);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
