// Runs of the testbench, included in fcsa_tb

  // Sustained workload: read data lands while write data leaves. The target holds its
  // answers until it has every command, sends the FCP_XFER_RDYs first and starts the read
  // data once their R_RDYs are back, so that the receive phase never waits for credit.
  task automatic test_workload();
    int sizes_a[$];
    int sizes_b[$];
    real receive_rate;
    real transmit_rate;
    real rate;
    longint start_cycles;
    watchdog_ns = 3_000_000.0;
    bring_up(16);

    $display("[%0t] bench: two 4 KB reads and two 4 KB writes", $realtime);
    target.hold_commands = target.commands_seen + 4;
    target.release_writes_first = 1;
    target.reads_wait_full_credit = 1;
    target.hold_rsp = 1;
    target.clear_line_rate();
    start_cycles = ref_cycles;
    sizes_a = '{2048, 1024, 512, 512};
    sizes_b = '{512, 1024, 2048, 512};
    for (int index = 0; index < 2; index++)
      void'(issue_read(4096, index % 2 == 0 ? sizes_a : sizes_b));
    for (int index = 0; index < 2; index++)
      void'(issue_write(4096, 4096));
    wait_quiet(2_500_000.0);

    receive_rate = target.receive_line_rate();
    transmit_rate = target.transmit_line_rate();
    rate = receive_rate < transmit_rate ? receive_rate : transmit_rate;
    $display("[%0t] bench: receive at %0.2f%% and transmit at %0.2f%% of line rate", $realtime,
             receive_rate, transmit_rate);
    $display("[%0t] bench: the target waited %0d words for credit", $realtime,
             target.credit_waits);
    $display("FIGURE line_rate_pct %0.2f", rate);
    $display("FIGURE cycles %0d", ref_cycles - start_cycles);
    if (rate < 100.0)
      fail($sformatf("line rate %0.2f%% is below full rate", rate));
  endtask

  // Credit return with the transmitter idle, over frames of many lengths and alignments.
  // Each frame waits for the R_RDY of the one before it, so that R_RDYs pair with frames.
  task automatic test_credit();
    int alignments[4];
    int sizes[$];
    watchdog_ns = 2_000_000.0;
    alignments = '{0, 7, 13, 19};
    bring_up(4);
    target.space_frames = 1;
    target.space_extra_max = 9;
    for (int group = 0; group < 4; group++) begin
      if (group > 0)
        relink(alignments[group]);
      $display("[%0t] bench: credit return at bit alignment %0d", $realtime, alignments[group]);
      target.eof_times.delete();
      target.credit_measure = 1;
      target.hold_commands = target.commands_seen + 2;
      for (int index = 0; index < 2; index++) begin
        int tag;
        int number;
        sizes = '{4, 28, 60, 100, 132, 64, 124};
        tag = next_tag++;
        number = case_index("read_512");
        target.plan_read(tag, 512, sizes, number);
        send(tag, number, 1, 0, 512, 8'h28);
        emulator.expect_case(tag, number);
      end
      wait_quiet(400_000.0);
      target.credit_measure = 0;
    end
    $display("[%0t] bench: %0d credit returns, the longest %0.1f ns", $realtime,
             target.credit_samples, target.credit_worst);
    $display("FIGURE credit_return_ns %0.1f", target.credit_worst);
    if (target.credit_samples < 50)
      fail($sformatf("only %0d credit returns measured", target.credit_samples));
    if (target.credit_worst > 290.0)
      fail($sformatf("credit return of %0.1f ns exceeds the 290 ns allowed in simulation",
                     target.credit_worst));
  endtask

  // Drop the signal, move the bit alignment and bring the link back
  task automatic relink(int alignment);
    target.rx_sigdet = 1'b0;
    wait_ns(1000.0);
    target.align_offset = alignment;
    target.rx_sigdet = 1'b1;
    wait_link_active();
    check_link_status("after realignment");
  endtask

  // Reset helpers

  // Wait until an emulator-port reset that starts now cannot meet the end of an input record
  task automatic wait_input_safe();
    while (!((emulator.input_idle() && $realtime - emulator.last_record_time > 700.0)
             || (emulator.in_sent > 0 && emulator.in_record_length.size() > 0
                 && emulator.in_record_length[0] - emulator.in_sent > 150)))
      @(posedge emu_clk);
  endtask

  // Bookkeeping after each kind of reset
  task automatic after_chip_reset();
    emulator.port_closed = 1;
    emulator.drop_expected();
    emulator.drop_input();
    target.forget_exchanges();
    reset_use_counts();
  endtask

  task automatic after_core_reset();
    report_input("core reset");
    emulator.port_closed = 1;
    emulator.drop_expected();
    emulator.restart_partial_input();
    reexpect_pending_input();
    target.forget_exchanges();
    relax_use_counts();
  endtask

  function automatic void report_input(string what);
    if (verbose)
      $display("[%0t] bench: %s with %0d of %0d bytes of a record sent, %0d records sent, %0d bytes waiting",
               $realtime, what, emulator.in_sent,
               emulator.in_record_length.size() > 0 ? emulator.in_record_length[0] : 0,
               emulator.records_sent, emulator.in_bytes.size());
  endfunction

  task automatic after_port_reset();
    report_input("port reset");
    emulator.port_closed = 1;
    emulator.restart_partial_input();
    emulator.rewind_output();
    relax_use_counts();
  endtask

  function automatic void reexpect_pending_input();
    foreach (emulator.in_record_tag[index])
      if (emulator.in_record_case[index] >= 0)
        emulator.expect_case(emulator.in_record_tag[index], emulator.in_record_case[index]);
      else
        emulator.expect_flexible(emulator.in_record_tag[index], 1, 4096, FLAG_RSP_VALID);
  endfunction

  task automatic check_port_stays_closed(realtime span_ns);
    realtime start;
    start = $realtime;
    while ($realtime - start < span_ns)
      @(posedge emu_clk);
    expect_register(REG_STATUS, 32'h0, 32'h10, "emulator port closed");
  endtask

  task automatic check_transmitter_quiet(string what);
    for (int sample = 0; sample < 8; sample++) begin
      @(posedge ref_clk);
      if (tx_data !== 20'h0)
        fail($sformatf("%s: tx_data is 'h%05x during the reset", what, tx_data));
    end
  endtask

  // Resets start clear of an emu_clk edge, so that a byte moving at that edge is not in
  // question
  task automatic wait_mid_traffic(int sent, int received);
    while (emulator.bytes_sent < sent || emulator.bytes_received < received)
      @(posedge emu_clk);
    wait_ns(reset_offset_ns);
  endtask

  task automatic recover_link_and_port();
    wait_link_active();
    open_port();
  endtask

  task automatic check_directed_after(string what);
    $display("[%0t] bench: exchanges after %s", $realtime, what);
    void'(issue("read_512"));
    void'(issue("write_1k_split"));
    wait_quiet(600_000.0);
  endtask

  // Each reset alone in mid-traffic, then an access at once
  task automatic test_resets();
    watchdog_ns = 4_000_000.0;
    bring_up(4);
    set_timeout(6);
    reset_by_pin();
    reset_receive_link();
    reset_emulator_port();
    reset_core();
    restart_rule();
  endtask

  task automatic reset_by_pin();
    realtime released;
    realtime first_edge;
    $display("[%0t] bench: rst_n in mid-traffic", $realtime);
    void'(issue("read_2k"));
    void'(issue("write_2k_split"));
    wait_mid_traffic(1000, 500);
    target.allow_violations = 1;
    rst_n = 1'b0;
    after_chip_reset();
    wait_ns(60.0);
    if (tx_clk !== 1'b1 || tx_data !== 20'h0 || spi_miso !== 1'b0)
      fail($sformatf("during rst_n: tx_clk %b tx_data 'h%05x spi_miso %b", tx_clk, tx_data,
                     spi_miso));
    wait_ns(140.0);

    // A record waits at the port from the first cycle after the reset
    void'(issue("read_1k"));
    target.first_set_time = -1;
    rst_n = 1'b1;
    released = $realtime;
    released_at = released;
    @(negedge tx_clk);
    first_edge = $realtime;
    if (first_edge - released > 5 * ref_period)
      fail($sformatf("tx_clk started %0.1f ns after rst_n rose", first_edge - released));
    fork
      check_first_lr("rst_n in mid-traffic", 17 * ref_period);
      begin
        wait_ns(100.0 - (first_edge - released));
        expect_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "first transfer after rst_n");
      end
    join
    wait_link_active();
    check_port_stays_closed(1000.0);
    spi.write(REG_TIMEOUT, 6);
    open_port();
    wait_quiet();
    check_directed_after("rst_n");
  endtask

  task automatic reset_receive_link();
    int tag;
    int frames;
    int sizes[$];
    $display("[%0t] bench: RX_LINK_RESET in mid-frame", $realtime);
    frames = target.frames_sent;
    tag = next_tag++;
    sizes = '{2048};
    target.plan_read(tag, 4096, sizes, case_index("read_4k"));
    send(tag, case_index("read_4k"), 1, 0, 4096, 8'h28);
    emulator.expect_flexible(tag, 1, 4096,
                             FLAG_RSP_VALID | FLAG_LINK_RESET | FLAG_TIMEOUT | FLAG_LENGTH_MISMATCH);
    while (target.frames_sent < frames + 2)
      @(posedge rx_clk);
    spi.write(REG_CONTROL, CONTROL_RX_LINK_RESET);
    spi.write(REG_CONTROL, 0);
    wait_link_active();
    wait_quiet();
    expect_counters(0, 0, 1, "after RX_LINK_RESET");
    check_directed_after("RX_LINK_RESET");
  endtask

  task automatic reset_emulator_port();
    $display("[%0t] bench: EMU_PORT_RESET in mid-record both ways", $realtime);
    void'(issue("read_2k"));
    void'(issue("write_2k_split"));
    wait_mid_traffic(1200, 700);
    wait_input_safe();
    spi.write(REG_CONTROL, CONTROL_EMU_PORT_RESET);
    after_port_reset();
    spi.write(REG_CONTROL, 0);
    check_port_stays_closed(2000.0);
    open_port();
    wait_quiet();
    check_directed_after("EMU_PORT_RESET");
  endtask

  task automatic reset_core();
    $display("[%0t] bench: CORE_RESET in mid-traffic", $realtime);
    void'(issue("read_2k"));
    void'(issue("write_2k_split"));
    wait_mid_traffic(1200, 700);
    target.allow_violations = 1;
    spi.write(REG_CONTROL, CONTROL_CORE_RESET);
    after_core_reset();
    check_transmitter_quiet("CORE_RESET");
    target.first_set_time = -1;
    spi.write(REG_CONTROL, 0);
    released_at = $realtime;
    check_first_lr("CORE_RESET", 1000.0);
    expect_register(REG_STATUS, 32'h8, 32'h8, "receiver still in sync after CORE_RESET");
    wait_link_active();
    check_port_stays_closed(2000.0);
    open_port();
    wait_quiet();
    check_directed_after("CORE_RESET");
  endtask

  // EMU_RESTART opens the port only when written with both port resets at 0
  task automatic restart_rule();
    $display("[%0t] bench: EMU_RESTART rule", $realtime);
    spi.write(REG_CONTROL, CONTROL_EMU_PORT_RESET | CONTROL_EMU_RESTART);
    after_port_reset();
    void'(issue("test_unit_ready"));
    check_port_stays_closed(1000.0);
    spi.write(REG_CONTROL, CONTROL_EMU_PORT_RESET | CONTROL_EMU_RESTART);
    check_port_stays_closed(1000.0);
    spi.write(REG_CONTROL, 0);
    check_port_stays_closed(1000.0);
    target.allow_violations = 1;
    spi.write(REG_CONTROL, CONTROL_CORE_RESET | CONTROL_EMU_RESTART);
    after_core_reset();
    check_port_stays_closed(1000.0);
    spi.write(REG_CONTROL, 0);
    wait_link_active();
    check_port_stays_closed(1000.0);
    open_port();
    wait_quiet();
  endtask

  // Resets at their minimum length, alone and together, from random traffic
  task automatic test_reset_min();
    string kinds[6];
    watchdog_ns = 6_000_000.0;
    kinds = '{"rst_n", "RX_LINK_RESET", "EMU_PORT_RESET", "CORE_RESET", "all bits",
              "rst_n and all bits"};
    bring_up(4);
    set_timeout(10);
    foreach (kinds[kind]) begin
      start_random_traffic(3);
      wait_ns($urandom_range(30_000, 5_000));
      $display("[%0t] bench: %s at minimum length", $realtime, kinds[kind]);
      case (kind)
        0: begin
          target.allow_violations = 1;
          rst_n = 1'b0;
          after_chip_reset();
          wait_ns(100.0);
          rst_n = 1'b1;
          wait_ns(100.0);
          set_timeout(10);
          spi.write(REG_PEER_BB_CREDIT, 4);
        end
        1: begin
          emulator.make_flexible_all(8'h7F);
          spi.write(REG_CONTROL, CONTROL_RX_LINK_RESET);
          spi.write(REG_CONTROL, 0);
        end
        2: begin
          wait_input_safe();
          spi.write(REG_CONTROL, CONTROL_EMU_PORT_RESET);
          after_port_reset();
          spi.write(REG_CONTROL, 0);
        end
        3: begin
          target.allow_violations = 1;
          spi.write(REG_CONTROL, CONTROL_CORE_RESET);
          after_core_reset();
          spi.write(REG_CONTROL, 0);
        end
        4: begin
          target.allow_violations = 1;
          spi.write(REG_CONTROL, CONTROL_RX_LINK_RESET | CONTROL_EMU_PORT_RESET
                    | CONTROL_CORE_RESET);
          after_core_reset();
          spi.write(REG_CONTROL, 0);
        end
        default: begin
          target.allow_violations = 1;
          spi.write(REG_CONTROL, CONTROL_RX_LINK_RESET | CONTROL_EMU_PORT_RESET
                    | CONTROL_CORE_RESET);
          after_chip_reset();
          rst_n = 1'b0;
          wait_ns(100.0);
          rst_n = 1'b1;
          wait_ns(100.0);
          expect_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after rst_n");
          set_timeout(10);
          spi.write(REG_PEER_BB_CREDIT, 4);
        end
      endcase
      recover_link_and_port();
      wait_quiet(600_000.0);
      check_directed_after(kinds[kind]);
    end
  endtask

  task automatic start_random_traffic(int count);
    string names[4];
    names = '{"read_1k", "write_1k_split", "test_unit_ready", "read_512"};
    for (int index = 0; index < count; index++)
      void'(issue(names[$urandom_range(3, 0)]));
  endtask

  // A reset started in each cycle of a transfer between clocks
  task automatic test_reset_crossing();
    watchdog_ns = 6_000_000.0;
    bring_up(4);
    set_timeout(4);
    sweep_input_crossing();
    sweep_output_crossing();
    sweep_receive_crossing();
    sweep_pin_reset();
    sweep_link_answer();
  endtask

  // CORE_RESET with the target answering the chip's first LR at different delays, so that
  // its LRR meets each cycle of the receive FIFO's reset handshake
  task automatic sweep_link_answer();
    for (int step = 0; step < 8; step++) begin
      $display("[%0t] bench: CORE_RESET with the LRR %0d words after the LR", $realtime,
               2 * step);
      target.response_delay_words = 2 * step;
      target.allow_violations = 1;
      spi.write(REG_CONTROL, CONTROL_CORE_RESET);
      after_core_reset();
      spi.write(REG_CONTROL, 0);
      wait_link_active();
      target.response_delay_words = 0;
      open_port();
      void'(issue("test_unit_ready"));
      wait_quiet();
    end
  endtask

  // EMU_PORT_RESET against byte 16 of a record crossing from emu_clk to ref_clk
  task automatic sweep_input_crossing();
    realtime base;
    for (int step = 0; step < 8; step++) begin
      $display("[%0t] bench: EMU_PORT_RESET %0d ns into an input byte's crossing", $realtime,
               step * 10);
      @(posedge emu_clk);
      base = $realtime;
      fork
        begin
          wait_ns(step * 10.0);
          spi.write(REG_CONTROL, CONTROL_EMU_PORT_RESET);
        end
        begin
          wait_ns(3320.0 - 1.0);
          void'(issue("test_unit_ready"));
        end
      join
      after_port_reset();
      spi.write(REG_CONTROL, 0);
      open_port();
      wait_quiet();
    end
  endtask

  // CORE_RESET against a status byte crossing from ref_clk to emu_clk. The output is held
  // back so that its bytes then leave at known edges.
  task automatic sweep_output_crossing();
    for (int step = 0; step < 8; step++) begin
      $display("[%0t] bench: CORE_RESET %0d ns into an output byte's crossing", $realtime,
               step * 10);
      emulator.out_stall_percent = 100;
      void'(issue("test_unit_ready"));
      while (emulator.expected.size() > 0 && emu_out_valid !== 1'b1)
        @(posedge emu_clk);
      wait_ns(1000.0);
      @(posedge emu_clk);
      fork
        begin
          wait_ns(step * 10.0);
          target.allow_violations = 1;
          spi.write(REG_CONTROL, CONTROL_CORE_RESET);
        end
        begin
          wait_ns(4000.0 - 20 * emu_period - 1.0);
          emulator.out_stall_percent = 0;
        end
      join
      after_core_reset();
      spi.write(REG_CONTROL, 0);
      wait_link_active();
      open_port();
      void'(issue("test_unit_ready"));
      wait_quiet();
    end
  endtask

  // RX_LINK_RESET against the end of a frame crossing from rx_clk to ref_clk. The target
  // sends the frame itself at a set time, and again after the link reset.
  task automatic sweep_receive_crossing();
    int number;
    number = case_index("read_512");
    for (int step = 0; step < 8; step++) begin
      int tag;
      int exchange;
      $display("[%0t] bench: RX_LINK_RESET %0d ns from a frame's end", $realtime, step * 15);
      tag = next_tag++;
      target.plan_begin(tag);
      send(tag, number, 1, 0, 512, 8'h28);
      emulator.expect_flexible(tag, 1, 512, FLAG_RSP_VALID | FLAG_LINK_RESET | FLAG_FRAME_ERROR
                               | FLAG_TIMEOUT | FLAG_LENGTH_MISMATCH);
      while (!target.tag_exchange.exists(tag))
        @(posedge rx_clk);
      exchange = target.tag_exchange[tag];
      wait_ns(2000.0);
      @(posedge emu_clk);
      fork
        target.send_data(exchange, 0, 512, 0);
        begin
          wait_ns(1170.0 + step * 15.0);
          spi.write(REG_CONTROL, CONTROL_RX_LINK_RESET);
        end
      join
      spi.write(REG_CONTROL, 0);
      wait_link_active();
      target.send_data(exchange, 0, 512, 0);
      target.send_response(exchange, case_rsp_first(number), 24, 0, 0);
      wait_quiet();
      spi.write(REG_FRAMES_CUT, 0);
      spi.write(REG_FRAMES_DROPPED, 0);
    end
  endtask

  function automatic int case_rsp_first(int number);
    for (int index = 0; index < CASE_STEP_COUNT[number]; index++)
      if (STEP_KIND[CASE_STEP_FIRST[number] + index] == STEP_RSP)
        return STEP_BYTE_FIRST[CASE_STEP_FIRST[number] + index];
    return 0;
  endfunction

  // rst_n against byte 16 of a record crossing from emu_clk to ref_clk
  task automatic sweep_pin_reset();
    for (int step = 0; step < 8; step++) begin
      $display("[%0t] bench: rst_n %0d ns into an input byte's crossing", $realtime, step * 10);
      @(posedge emu_clk);
      void'(issue("test_unit_ready"));
      wait_ns(17 * emu_period + 1.0 + step * 10.0);
      target.allow_violations = 1;
      rst_n = 1'b0;
      after_chip_reset();
      wait_ns(100.0);
      rst_n = 1'b1;
      wait_ns(100.0);
      set_timeout(4);
      spi.write(REG_PEER_BB_CREDIT, 4);
      recover_link_and_port();
      void'(issue("test_unit_ready"));
      wait_quiet();
    end
  endtask

  // Reads that return less than FCP_DL, timeouts, aborts and rejected commands
  task automatic test_short_reads();
    int tag;
    logic [31:0] value;
    watchdog_ns = 3_000_000.0;
    bring_up(4);

    $display("[%0t] bench: reads answered short", $realtime);
    set_timeout(8);
    void'(issue("read_no_data_check"));
    void'(issue("inquiry_short"));
    void'(issue("read_short_resid"));
    void'(issue("read_resid_below_landed"));
    void'(issue("read_resid_beyond_dl"));
    void'(issue("read_odd_length"));
    void'(issue("write_odd_length"));
    void'(issue("test_unit_ready"));
    wait_quiet();
    reuse_slot_zero_beside_read();

    $display("[%0t] bench: FCP_RSP ahead of the data, in every slot", $realtime);
    target.hold_commands = target.commands_seen + 8;
    for (int slot = 0; slot < 8; slot++)
      void'(issue("read_rsp_first"));
    wait_quiet();

    $display("[%0t] bench: exchanges ended by timeout, and one behind them", $realtime);
    set_timeout(6);
    tag = issue("read_lost_frame");
    void'(issue("read_1k"));
    void'(issue("read_resid_above_landed"));
    void'(issue("read_lost_rsp"));
    void'(issue("read_no_answer"));
    check_timeout_span(tag, 6);
    wait_quiet();
    set_timeout(0);

    $display("[%0t] bench: an aborted read", $realtime);
    tag = issue("read_aborted");
    wait_steps_done(tag);
    wait_ns(5000.0);
    spi.write(REG_ABORT, 32'(1) << (target.tag_ox_id[tag] & 7));
    wait_quiet();
    abort_during_burst();
    timeout_during_frame();

    $display("[%0t] bench: rejected commands", $realtime);
    void'(issue("reject_long_read"));
    void'(issue("reject_both_directions"));
    void'(issue("reject_long_write"));
    void'(issue("read_1k"));
    wait_quiet();
    expect_register(REG_STATUS, 32'h0, 32'h00FF_0000, "no slot in use at the end");
  endtask

  // Slot 0 is taken again while the read in slot 1 has landed part of its data. The read
  // must still complete from its own counts.
  task automatic reuse_slot_zero_beside_read();
    int first;
    int read;
    int again;
    int frames;
    $display("[%0t] bench: slot 0 taken again while slot 1 holds landed data", $realtime);
    frames = target.frames_sent;
    first = issue("test_unit_ready");
    read = issue("read_4k");
    while (target.frames_sent < frames + 3)
      @(posedge rx_clk);
    wait_ns(1000.0);
    again = issue("test_unit_ready");
    wait_quiet();
    if ((target.tag_ox_id[first] & 7) != 0 || (target.tag_ox_id[read] & 7) != 1
        || (target.tag_ox_id[again] & 7) != 0)
      fail($sformatf("slots %0d, %0d and %0d, expected 0, 1 and 0", target.tag_ox_id[first] & 7,
                     target.tag_ox_id[read] & 7, target.tag_ox_id[again] & 7));
  endtask

  // A write aborted while its burst is on the link. Its record waits behind a read that is
  // answered only after the burst, so the flags must hold through the end of the burst.
  task automatic abort_during_burst();
    int read;
    int write;
    int number;
    int exchange;
    $display("[%0t] bench: a write aborted during its burst, behind an open read", $realtime);
    number = case_index("read_1k");
    read = next_tag++;
    target.plan_begin(read);
    send(read, number, 1, 0, 1024, 8'h28);
    emulator.expect_case(read, number);
    write = issue("write_aborted_in_burst");
    while (!target.tag_exchange.exists(write))
      @(posedge rx_clk);
    exchange = target.tag_exchange[write];
    while (!target.ex_burst_active[exchange])
      @(posedge rx_clk);
    spi.write(REG_ABORT, 32'(1) << (target.tag_ox_id[write] & 7));
    while (target.ex_bursts_done[exchange] == 0)
      @(posedge rx_clk);
    wait_ns(2000.0);
    target.plan_case(read, number);
    target.start_exchange(target.tag_exchange[read]);
    wait_quiet();
  endtask

  // The read in slot 0 times out inside a long FCP_DATA frame while the seven other slots
  // are open. Its status leaves before the frame's EOF, and the next command must wait for
  // that EOF. The others are issued 60 us later, so TIMEOUT 10 ends only the first.
  task automatic timeout_during_frame();
    int first;
    int next;
    int exchange;
    int records;
    realtime sent;
    $display("[%0t] bench: a read timing out inside a frame, the other slots busy", $realtime);
    set_timeout(0);
    first = next_tag++;
    target.plan_begin(first);
    send(first, case_index("read_timeout_in_frame"), 1, 0, 4, 8'h28);
    emulator.expect_case(first, case_index("read_timeout_in_frame"));
    while (!target.tag_exchange.exists(first))
      @(posedge rx_clk);
    sent = $realtime;
    exchange = target.tag_exchange[first];
    records = emulator.records_received;

    wait_ns(60_000.0);
    for (int slot = 1; slot < 8; slot++) begin
      int tag;
      tag = next_tag++;
      target.plan_begin(tag);
      send(tag, case_index("test_unit_ready"), 0, 0, 0, 8'h00);
      emulator.expect_flexible(tag, 0, 0, FLAG_TIMEOUT);
    end
    next = issue("read_512");

    // Start the frame 1 us before the TIMEOUT write takes effect
    wait_ns(104_000.0 - ($realtime - sent));
    target.reuse_watch_ox_id = target.tag_ox_id[first];
    fork
      set_timeout(10);
      begin
        wait_ns(3000.0);
        target.send_data(exchange, 0, 2112, 0);
      end
    join
    while (emulator.records_received == records)
      @(posedge emu_clk);
    if (!(target.sending && target.current.ox_id == target.tag_ox_id[first]))
      fail("the timed-out record left after the end of its frame");
    wait_quiet();
    target.reuse_watch_ox_id = -1;
    if ((target.tag_ox_id[next] & 7) != (target.tag_ox_id[first] & 7))
      fail($sformatf("the next command took slot %0d, not the freed slot %0d",
                     target.tag_ox_id[next] & 7, target.tag_ox_id[first] & 7));
    set_timeout(0);
    spi.write(REG_FRAMES_DROPPED, 0);
    spi.write(REG_CRC_ERRORS, 0);
    spi.write(REG_FRAMES_CUT, 0);
  endtask

  // The record of a timed-out exchange ends within TIMEOUT to TIMEOUT + 1 units of its
  // FCP_CMND, plus the time to drain its bytes
  task automatic check_timeout_span(int tag, int units);
    realtime sent;
    realtime limit;
    while (!target.tag_exchange.exists(tag))
      @(posedge rx_clk);
    sent = $realtime;
    limit = (units + 1) * 1024.0 * ref_period + 1200 * emu_period;
    fork
      begin : watch
        int exchange_records;
        exchange_records = emulator.records_received;
        while (emulator.records_received == exchange_records && $realtime - sent < limit)
          @(posedge emu_clk);
        if ($realtime - sent < units * 1024.0 * ref_period)
          fail($sformatf("timed-out record ended %0.1f us after its FCP_CMND",
                         ($realtime - sent) / 1000.0));
        else if ($realtime - sent >= limit)
          fail($sformatf("no record %0.1f us after the FCP_CMND of a lost frame",
                         limit / 1000.0));
      end
    join
  endtask

  // Frame errors and late frames of a reused slot
  task automatic test_frame_errors();
    int first;
    int second;
    watchdog_ns = 3_000_000.0;
    bring_up(4);
    set_timeout(20);

    $display("[%0t] bench: bad CRC, offsets out of range, EOFa, stale OX_ID, repeats", $realtime);
    void'(issue("read_crc_error"));
    void'(issue("read_offset_beyond"));
    void'(issue("read_offset_bit12"));
    void'(issue("read_offset_unaligned"));
    void'(issue("read_offset_straddles"));
    void'(issue("read_repeated_frame"));
    void'(issue("read_eofa_resent"));
    void'(issue("read_eof_d21_4_resent"));
    void'(issue("read_stale_ox_id"));
    wait_quiet();
    expect_counters(3, 1, 0, "after the read frame errors");
    void'(issue("read_rsp_crc_error"));
    wait_quiet();
    expect_counters(0, 1, 0, "after an FCP_RSP with a bad CRC");

    $display("[%0t] bench: FCP_XFER_RDY out of range or while a burst is due", $realtime);
    void'(issue("write_xfer_beyond"));
    void'(issue("write_xfer_zero"));
    void'(issue("write_xfer_unaligned"));
    void'(issue("write_xfer_while_pending"));
    wait_quiet();
    expect_counters(4, 0, 0, "after the failing FCP_XFER_RDYs");

    $display("[%0t] bench: a late frame of a timed-out exchange after its slot is reused",
             $realtime);
    set_timeout(3);
    first = issue("read_no_answer");
    wait_quiet();
    set_timeout(20);
    second = issue("read_stale_ox_id");
    wait_quiet();
    if (target.tag_ox_id[second] != ((target.tag_ox_id[first] + 8) & 16'hFFFF))
      fail($sformatf("reused slot: OX_ID 'h%04x after 'h%04x", target.tag_ox_id[second],
                     target.tag_ox_id[first]));
    expect_counters(1, 0, 0, "after the late frame");

    $display("[%0t] bench: a late FCP_RSP of a timed-out exchange after its slot is reused",
             $realtime);
    set_timeout(3);
    first = issue("read_no_answer");
    wait_quiet();
    set_timeout(20);
    second = issue("read_stale_rsp");
    wait_quiet();
    if (target.tag_ox_id[second] != ((target.tag_ox_id[first] + 8) & 16'hFFFF))
      fail($sformatf("reused slot: OX_ID 'h%04x after 'h%04x", target.tag_ox_id[second],
                     target.tag_ox_id[first]));
    expect_counters(1, 0, 0, "after the late FCP_RSP");

    // Hold the output so that the drain reads the granule only after the rest has landed
    $display("[%0t] bench: a partial frame sent twice, then the rest of its granule",
             $realtime);
    emulator.out_hold = 1;
    first = issue("read_repeated_partial");
    wait_steps_done(first);
    wait_ns(3000.0);
    emulator.out_hold = 0;
    wait_quiet();
    expect_counters(0, 0, 0, "after the repeated partial frame");

    $display("[%0t] bench: RX_ID taken from the first good frame, in every slot", $realtime);
    set_timeout(0);
    target.hold_commands = target.commands_seen + 8;
    for (int slot = 0; slot < 8; slot++)
      void'(issue("write_rx_id_rule"));
    wait_quiet();
  endtask

  // Responses with response information and sense data
  task automatic test_rsp_sense();
    int tag;
    watchdog_ns = 2_000_000.0;
    bring_up(4);
    emulator.out_stall_percent = 40;
    emulator.in_gap_max = 3;
    $display("[%0t] bench: FCP_RSP of 52 and 128 bytes", $realtime);
    void'(issue("rsp_info_and_sense"));
    void'(issue("read_with_sense"));
    wait_quiet();

    // The next slot's FCP_CMND waits in the command memory while the long FCP_RSP lands
    $display("[%0t] bench: a long FCP_RSP beside a staging write", $realtime);
    void'(issue("rsp_longer_than_64"));
    void'(issue("write_4k"));
    void'(issue("write_long_rsp"));
    void'(issue("rsp_longer_than_256"));
    wait_quiet();
    emulator.out_stall_percent = 0;

    // Hold the output so that the bad copy arrives while the status still waits to leave
    $display("[%0t] bench: a copy of a stored FCP_RSP with a bad CRC", $realtime);
    emulator.out_hold = 1;
    tag = issue("read_rsp_bad_repeat");
    wait_steps_done(tag);
    wait_ns(2000.0);
    emulator.out_hold = 0;
    wait_quiet();
    expect_counters(0, 1, 0, "after the bad copy of an FCP_RSP");

    $display("[%0t] bench: the slot stays in use until the last byte is taken", $realtime);
    emulator.hold_last_byte = 1;
    tag = issue("test_unit_ready");
    while (!emulator.last_byte_next())
      @(posedge emu_clk);
    wait_ns(2000.0);
    expect_register(REG_STATUS, 32'h0001_0000 << (target.tag_ox_id[tag] & 7), 32'h00FF_0000,
                    "slot of a record whose last byte waits");
    emulator.hold_last_byte = 0;
    wait_quiet();
    expect_register(REG_STATUS, 32'h0, 32'h00FF_0000, "slot after its last byte");

    $display("[%0t] bench: last words of granules in frames of their own", $realtime);
    void'(issue("read_last_words_alone"));
    wait_quiet();
  endtask

  // Registers over SPI
  task automatic test_spi();
    logic [31:0] value;
    logic [6:0] unused[6];
    watchdog_ns = 2_000_000.0;
    unused = '{7'h0B, 7'h0F, 7'h10, 7'h3F, 7'h40, 7'h7F};
    power_on();
    wait_ns(100.0);

    $display("[%0t] bench: reset values", $realtime);
    expect_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "first transfer after rst_n");
    expect_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reset value");
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFF0, "STATUS reset value");
    expect_register(REG_S_ID, 32'h1, 32'hFFFF_FFFF, "S_ID reset value");
    expect_register(REG_D_ID, 32'h2, 32'hFFFF_FFFF, "D_ID reset value");
    expect_register(REG_PEER_BB_CREDIT, 32'h1, 32'hFFFF_FFFF, "PEER_BB_CREDIT reset value");
    expect_register(REG_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "TIMEOUT reset value");
    expect_register(REG_ABORT, 32'h0, 32'hFFFF_FFFF, "ABORT reads 0");
    expect_register(REG_FRAMES_DROPPED, 32'h0, 32'hFFFF_FFFF, "FRAMES_DROPPED reset value");
    expect_register(REG_CRC_ERRORS, 32'h0, 32'hFFFF_FFFF, "CRC_ERRORS reset value");
    expect_register(REG_FRAMES_CUT, 32'h0, 32'hFFFF_FFFF, "FRAMES_CUT reset value");
    foreach (unused[index])
      expect_register(unused[index], 32'h0, 32'hFFFF_FFFF, "unused address");

    $display("[%0t] bench: writes and read-back", $realtime);
    write_and_check(REG_S_ID, 32'hFFFF_FFFF, 32'h00FF_FFFF);
    write_and_check(REG_S_ID, 32'h005A_A5C3, 32'h005A_A5C3);
    write_and_check(REG_D_ID, 32'hFFFF_FFFF, 32'h00FF_FFFF);
    write_and_check(REG_D_ID, 32'h00A5_5A3C, 32'h00A5_5A3C);
    write_and_check(REG_PEER_BB_CREDIT, 32'hFFFF_FFFF, 32'h0000_00FF);
    write_and_check(REG_PEER_BB_CREDIT, 32'h0000_0004, 32'h0000_0004);
    write_and_check(REG_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_FFFF);
    write_and_check(REG_TIMEOUT, 32'h0000_0000, 32'h0000_0000);
    write_and_check(REG_ID, 32'h0000_0000, CHIP_ID);
    write_and_check(REG_ABORT, 32'h0000_00FF, 32'h0000_0000);
    write_and_check(REG_FRAMES_DROPPED, 32'hFFFF_FFFF, 32'h0000_0000);
    foreach (unused[index])
      write_and_check(unused[index], 32'hFFFF_FFFF, 32'h0000_0000);
    spi.write_cut(REG_TIMEOUT, 32'h0000_1234, 39);
    expect_register(REG_TIMEOUT, 32'h0, 32'hFFFF_FFFF, "a write cut before its last bit");
    spi.write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_0010, "STATUS after a write");

    // CONTROL levels read back, the request bits read 0
    target.allow_violations = 1;
    write_and_check(REG_CONTROL, CONTROL_RX_LINK_RESET | CONTROL_EMU_PORT_RESET
                    | CONTROL_CORE_RESET, 32'h7);
    write_and_check(REG_CONTROL, 32'h0000_0000, 32'h0);
    wait_link_active();
    write_and_check(REG_CONTROL, CONTROL_LINK_RESET, 32'h0);
    wait_link_active();

    // Frames carry the new addresses
    $display("[%0t] bench: frames with the new S_ID and D_ID", $realtime);
    target.chip_s_id = 24'h5A_A5C3;
    target.chip_d_id = 24'hA5_5A3C;
    target.peer_credit = 4;
    open_port();
    expect_register(REG_STATUS, 32'h10, 32'h10, "emulator port open");
    void'(issue("test_unit_ready"));
    void'(issue("read_1k"));
    wait_quiet();
    spi.write(REG_S_ID, 32'h1);
    spi.write(REG_D_ID, 32'h2);
    target.chip_s_id = 24'h1;
    target.chip_d_id = 24'h2;
    void'(issue("write_2k_split"));
    wait_quiet();
  endtask

  task automatic write_and_check(logic [6:0] address, logic [31:0] value, logic [31:0] reads);
    spi.write(address, value);
    expect_register(address, reads, 32'hFFFF_FFFF, $sformatf("after writing 'h%08x", value));
  endtask

  // Long frames with rx_clk off by +ppm
  task automatic test_ppm();
    int sizes[$];
    watchdog_ns = 2_000_000.0;
    if (!ppm_given)
      fail("this run needs +ppm=N");
    bring_up(8);
    $display("[%0t] bench: 2 KB frames with rx_clk at %0d ppm", $realtime, ppm);
    sizes = '{2048};
    target.clear_line_rate();
    void'(issue_read(4096, sizes));
    void'(issue_write(4096, 4096));
    wait_quiet();
    $display("[%0t] bench: receive at %0.2f%% of line rate", $realtime,
             target.receive_line_rate());
  endtask

  // Link reset, offline and loss of sync
  task automatic test_link();
    int tag;
    int seen_before;
    watchdog_ns = 3_000_000.0;
    bring_up(4);

    $display("[%0t] bench: link reset from the target", $realtime);
    seen_before = target.seen_lrr;
    target.link_reset_request = 1;
    wait_ns(2000.0);
    wait_link_active();
    if (target.seen_lrr == seen_before)
      fail("no LRR answered the target's LR");
    check_link_status("after the target's link reset");

    $display("[%0t] bench: LINK_RESET with an exchange open", $realtime);
    target.hold_commands = 1 << 30;
    tag = issue("tur_link_reset");
    while (!target.tag_exchange.exists(tag))
      @(posedge rx_clk);
    seen_before = target.seen_lr;
    spi.write(REG_CONTROL, CONTROL_LINK_RESET);
    wait_ns(2000.0);
    wait_link_active();
    if (target.seen_lr == seen_before)
      fail("no LR after LINK_RESET");
    expect_register(REG_STATUS, 32'h0, 32'hFF00, "credit in use after the link reset");
    target.hold_commands = 0;
    wait_quiet();

    $display("[%0t] bench: NOS from the target", $realtime);
    seen_before = target.seen_ols;
    target.force_state(LINK_LF2);
    wait_ns(2000.0);
    wait_link_active();
    if (target.seen_ols == seen_before)
      fail("no OLS answered NOS");

    $display("[%0t] bench: OLS from the target", $realtime);
    seen_before = target.seen_lr;
    target.force_state(LINK_OL1);
    wait_ns(2000.0);
    wait_link_active();
    if (target.seen_lr == seen_before)
      fail("no LR answered OLS");

    $display("[%0t] bench: loss of signal", $realtime);
    seen_before = target.seen_nos;
    target.rx_sigdet = 1'b0;
    wait_ns(1500.0);
    expect_register(REG_STATUS, LINK_LF2, 32'hF, "loss of sync");
    target.align_offset = 11;
    target.rx_sigdet = 1'b1;
    wait_link_active();
    if (target.seen_nos == seen_before)
      fail("no NOS while the signal was lost");
    check_link_status("after loss of signal");

    $display("[%0t] bench: code violations", $realtime);
    seen_before = target.seen_nos;
    target.violations_to_send = 12;
    wait_ns(3000.0);
    wait_link_active();
    if (target.seen_nos == seen_before)
      fail("no NOS after code violations");
    check_link_status("after code violations");

    $display("[%0t] bench: frames cut by an IDLE, an SOF and loss of sync", $realtime);
    void'(issue("read_cut_by_idle"));
    void'(issue("read_cut_by_sof"));
    wait_quiet();
    void'(issue("read_cut_by_sync_loss"));
    wait_quiet();
    expect_counters(0, 0, 3, "after the cut frames");

    $display("[%0t] bench: frames two IDLEs apart", $realtime);
    target.gap_min = 2;
    void'(issue("read_gap_of_two"));
    wait_quiet();
    target.gap_min = 6;

    $display("[%0t] bench: PEER_BB_CREDIT of 0 and 2", $realtime);
    spi.write(REG_PEER_BB_CREDIT, 0);
    target.peer_credit = 0;
    seen_before = target.frames_received;
    tag = issue("write_4k");
    wait_ns(200_000.0);
    if (target.frames_received != seen_before)
      fail("a frame left with PEER_BB_CREDIT 0");
    target.withhold_rrdy = 1;
    target.peer_credit = 2;
    spi.write(REG_PEER_BB_CREDIT, 2);
    wait_ns(60_000.0);
    if (target.frames_received != seen_before + 2)
      fail($sformatf("%0d frames left with PEER_BB_CREDIT 2 and no R_RDY",
                     target.frames_received - seen_before));
    expect_register(REG_STATUS, 32'h0200, 32'hFF00, "two frames awaiting R_RDY");
    target.withhold_rrdy = 0;
    wait_quiet();
  endtask

  // One read left unanswered with TIMEOUT at its largest value, about 0.63 s of chip time.
  // FCP_CMND counts as sent 5 ref_clk cycles before its EOF reaches tx_data. The record can
  // start only after the exchange finishes, so its first byte bounds the finish from above.
  task automatic test_timeout_max();
    int      units;
    int      tag;
    realtime unit_ns;
    realtime sent;
    realtime started;
    realtime earliest;
    realtime latest;
    realtime output_allowance_ns;
    units = 16'hFFFF;
    void'($value$plusargs("timeout=%d", units));
    unit_ns = 1024 * ref_period;
    output_allowance_ns = 1000.0;
    watchdog_ns = (units + 2) * unit_ns + 300_000.0;
    bring_up(4);

    // Program TIMEOUT and read it back
    set_timeout(units);
    expect_register(REG_TIMEOUT, units, 32'hFFFF_FFFF, "TIMEOUT before the command");

    // Send the command and take the instant its FCP_CMND counts as sent
    $display("[%0t] bench: a read that the target never answers, TIMEOUT %0d", $realtime,
             units);
    tag = issue("read_no_answer");
    while (!target.tag_exchange.exists(tag))
      @(negedge tx_clk);
    sent = target.word_start_time - 5 * ref_period;
    earliest = sent + units * unit_ns;
    latest = sent + (units + 1) * unit_ns + output_allowance_ns;
    $display("[%0t] bench: FCP_CMND sent at %0.1f ns, the record may start from %0.1f to %0.1f ns",
             $realtime, sent, earliest, latest);

    // Wait for the record's first byte at the pins
    while (emu_out_valid !== 1'b1 && $realtime < latest)
      @(emu_out_valid or posedge emu_clk);
    started = $realtime;
    if (emu_out_valid !== 1'b1) begin
      fail($sformatf("no record %0.4f units after FCP_CMND was sent, TIMEOUT %0d",
                     (started - sent) / unit_ns, units));
      return;
    end
    $display("[%0t] bench: the record started %0.4f units after FCP_CMND was sent", $realtime,
             (started - sent) / unit_ns);
    $display("FIGURE timeout_span_units %0.4f", (started - sent) / unit_ns);
    if (started <= earliest)
      fail($sformatf("the timed-out record started %0.4f units after FCP_CMND was sent, not more than TIMEOUT %0d",
                     (started - sent) / unit_ns, units));
    else if (started > latest)
      fail($sformatf("the timed-out record started %0.4f units after FCP_CMND was sent, later than TIMEOUT %0d + 1 and %0.0f ns",
                     (started - sent) / unit_ns, units, output_allowance_ns));

    // Let the emulator check the record's flags and bytes
    wait_quiet(200_000.0);
  endtask
