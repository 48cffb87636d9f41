// fcsa_chip testbench

`timescale 1ns/1ps

module fcsa_tb;
  import fcsa_tb_pkg::*;

  // Pins
  logic        ref_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        emu_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire  [19:0] rx_data;
  wire         rx_sigdet;
  wire  [19:0] tx_data;
  wire         tx_clk;
  wire  [7:0]  emu_in_data;
  wire         emu_in_valid;
  wire         emu_in_ready;
  wire  [7:0]  emu_out_data;
  wire         emu_out_valid;
  wire         emu_out_ready;
  wire         spi_clk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;

  fcsa_chip dut (
    .rx_data      (rx_data),
    .rx_clk       (rx_clk),
    .rx_sigdet    (rx_sigdet),
    .ref_clk      (ref_clk),
    .tx_data      (tx_data),
    .tx_clk       (tx_clk),
    .emu_in_data  (emu_in_data),
    .emu_in_valid (emu_in_valid),
    .emu_in_ready (emu_in_ready),
    .emu_clk      (emu_clk),
    .emu_out_data (emu_out_data),
    .emu_out_valid(emu_out_valid),
    .emu_out_ready(emu_out_ready),
    .spi_clk      (spi_clk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en)
  );

  fcsa_target target (
    .rx_clk   (rx_clk),
    .rx_data  (rx_data),
    .rx_sigdet(rx_sigdet),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data)
  );

  fcsa_emulator emulator (
    .emu_clk      (emu_clk),
    .emu_in_data  (emu_in_data),
    .emu_in_valid (emu_in_valid),
    .emu_in_ready (emu_in_ready),
    .emu_out_data (emu_out_data),
    .emu_out_valid(emu_out_valid),
    .emu_out_ready(emu_out_ready)
  );

  fcsa_spi_host spi (
    .spi_clk (spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // Run settings
  string   test_name = "workload";
  realtime ref_period = 9.412;
  realtime rx_period = 18.821;
  realtime emu_period = 40.0;
  int      ppm = 0;
  bit      ppm_given = 0;
  int      seed = 1;
  realtime watchdog_ns = 2_000_000.0;
  int      errors = 0;
  int      next_tag = 100;
  bit      verbose = 0;
  real     reset_offset_ns = 5.0;

  // Clocks. rx_clk starts at an odd phase to ref_clk and, with +ppm=N, runs N ppm faster
  // than twice the ref_clk period, so that the offset between the two is exact. The runs
  // ppm_fast and ppm_slow take +100 and -100 unless +ppm says otherwise.
  initial begin
    real value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", value))
      ref_period = value;
    if (test_name == "ppm_fast") begin
      ppm = 100;
      ppm_given = 1;
    end
    if (test_name == "ppm_slow") begin
      ppm = -100;
      ppm_given = 1;
    end
    if ($value$plusargs("ppm=%d", ppm))
      ppm_given = 1;
    if (ppm_given)
      rx_period = 2.0 * ref_period / (1.0 + ppm * 1.0e-6);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_offset_ns=%f", reset_offset_ns));
    verbose = $test$plusargs("verbose");
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    #3.3;
    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #7.1;
    forever #(emu_period / 2.0) emu_clk = ~emu_clk;
  end

  longint ref_cycles = 0;
  always @(posedge ref_clk)
    ref_cycles++;

  // Failures of the testbench itself
  function automatic void fail(string text);
    errors++;
    $display("[%0t] bench: ERROR %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + target.errors + emulator.errors + spi.errors;
  endfunction

  // Watchdog
  initial begin
    while ($realtime < watchdog_ns)
      #10_000;
    $display("[%0t] bench: ERROR watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // Status records against the link: slot, OX_ID and the use count of each slot
  int use_next[8];
  bit use_relaxed[8];
  int records_checked = 0;

  function automatic void reset_use_counts();
    for (int slot = 0; slot < 8; slot++) begin
      use_next[slot] = 1;
      use_relaxed[slot] = 0;
    end
  endfunction

  function automatic void relax_use_counts();
    for (int slot = 0; slot < 8; slot++)
      use_relaxed[slot] = 1;
  endfunction

  always @(posedge emu_clk) begin
    while (emulator.finished.size() > 0) begin
      finished_t done;
      done = emulator.finished.pop_front();
      records_checked++;
      if (!done.rejected)
        check_link_identity(done);
    end
  end

  function automatic void check_link_identity(finished_t done);
    int slot;
    int use_count;
    slot = done.ox_id & 7;
    use_count = done.ox_id >> 3;
    if (done.slot != slot)
      fail($sformatf("record of tag %0d has slot %0d and OX_ID 'h%04x", done.tag, done.slot,
                     done.ox_id));
    if (target.tag_ox_id.exists(done.tag) && target.tag_ox_id[done.tag] != done.ox_id)
      fail($sformatf("record of tag %0d has OX_ID 'h%04x, FCP_CMND carried 'h%04x", done.tag,
                     done.ox_id, target.tag_ox_id[done.tag]));
    if (use_relaxed[slot]) begin
      if (((use_count - use_next[slot] + USE_COUNT_LIMIT) % USE_COUNT_LIMIT) > 8)
        fail($sformatf("slot %0d use count %0d after a core reset, expected about %0d", slot,
                       use_count, use_next[slot]));
      use_relaxed[slot] = 0;
    end else if (use_count != use_next[slot]) begin
      fail($sformatf("slot %0d use count %0d, expected %0d", slot, use_count, use_next[slot]));
    end
    use_next[slot] = (use_count + 1) % USE_COUNT_LIMIT;
  endfunction

  // Helpers
  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  // The port is judged from the end of the reset, since a netlist may start anywhere
  task automatic power_on(realtime low_ns = 200.0);
    rst_n = 1'b0;
    target.allow_violations = 1;
    target.forget_exchanges();
    reset_use_counts();
    #50;
    emulator.port_closed = 1;
    #(low_ns - 50.0);
    rst_n = 1'b1;
    released_at = $realtime;
    target.first_set_time = -1;
  endtask

  realtime released_at = 0;

  // After rst_n or a core reset the transmitter starts in LR1. rst_n rises between ref_clk
  // edges, so the count of 16 cycles starts at the next edge.
  task automatic check_first_lr(string what, realtime limit_ns);
    while (target.first_set_time < 0 && $realtime - released_at < 2000.0)
      @(posedge ref_clk);
    if (target.first_set_name != "LR")
      fail($sformatf("%s: the first ordered set is %s, not LR", what, target.first_set_name));
    else if (target.first_set_time - released_at > limit_ns)
      fail($sformatf("%s: the first LR began %0.1f ns after the reset ended", what,
                     target.first_set_time - released_at));
  endtask

  task automatic wait_link_active(realtime limit_ns = 40_000.0);
    realtime start;
    start = $realtime;
    while (target.link_state != LINK_ACTIVE || target.words_active < 16) begin
      @(posedge rx_clk);
      if ($realtime - start > limit_ns) begin
        logic [31:0] status;
        spi.read(REG_STATUS, status);
        fail($sformatf("link not active after %0.0f ns: target in %s, chip in %s with sync %b, LR %0d LRR %0d NOS %0d OLS %0d seen",
                       limit_ns, link_state_name(target.link_state), link_state_name(status[2:0]),
                       status[3], target.seen_lr, target.seen_lrr, target.seen_nos,
                       target.seen_ols));
        return;
      end
    end
    target.allow_violations = 0;
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] value, logic [31:0] mask,
                                 string what);
    logic [31:0] seen;
    spi.read(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s: register 'h%02x reads 'h%08x, expected 'h%08x under mask 'h%08x",
                     what, address, seen, value, mask));
  endtask

  task automatic check_link_status(string what);
    expect_register(REG_STATUS, 32'h0000_0008, 32'h0000_000F, what);
  endtask

  // The port may open from the rising edge that samples the write's last bit
  task automatic open_port();
    realtime written;
    fork
      spi.write(REG_CONTROL, CONTROL_EMU_RESTART);
      begin
        wait_ns(3990.0);
        emulator.port_closed = 0;
      end
    join
    written = $realtime;
    if (!emulator.input_idle()) begin
      while (!emu_in_ready && $realtime - written < 2000.0)
        @(posedge emu_clk);
      if (!emu_in_ready)
        fail("emulator port not open 2 us after EMU_RESTART");
      else if ($realtime - written > 75.0 + 17 * emu_period)
        fail($sformatf("emulator port opened %0.0f ns after EMU_RESTART", $realtime - written));
    end
  endtask

  task automatic bring_up(int peer_credit);
    power_on();
    fork
      check_first_lr("rst_n", 17 * ref_period);
      begin
        wait_ns(100.0);
        expect_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "first transfer after rst_n");
      end
    join
    wait_link_active();
    check_link_status("after power-on");
    spi.write(REG_PEER_BB_CREDIT, peer_credit);
    target.peer_credit = peer_credit;
    open_port();
  endtask

  // Commands from the runs are carried out by one process, so that their code stands
  // once in the simulation model
  string issue_names[$];
  int    issue_tags[$];
  int    issue_requested = 0;
  int    issue_done = 0;
  event  issue_event;

  function automatic int issue(string name);
    int tag;
    tag = next_tag++;
    issue_names.push_back(name);
    issue_tags.push_back(tag);
    issue_requested++;
    -> issue_event;
    return tag;
  endfunction

  initial begin
    forever begin
      string name;
      int tag;
      int number;
      while (issue_requested == issue_done)
        @(issue_event);
      name = issue_names.pop_front();
      tag = issue_tags.pop_front();
      number = case_index(name);
      if (number < 0) begin
        fail($sformatf("no case named %s", name));
      end else begin
        target.plan_case(tag, number);
        send(tag, number, CASE_RDDATA[number], CASE_WRDATA[number], CASE_FCP_DL[number],
             CASE_OPCODE[number]);
        emulator.expect_case(tag, number);
      end
      issue_done++;
    end
  end

  function automatic void send(int tag, int number, bit rddata, bit wrdata, int fcp_dl,
                               int opcode);
    target.expect_command(tag, rddata, wrdata, fcp_dl, opcode);
    emulator.send_record(tag, number, rddata, wrdata, fcp_dl, opcode);
  endfunction

  function automatic int issue_read(int fcp_dl, int sizes[$]);
    int tag;
    int number;
    tag = next_tag++;
    number = case_index("read_4k");
    target.plan_read(tag, fcp_dl, sizes, number);
    send(tag, number, 1, 0, fcp_dl, 8'h28);
    if (fcp_dl == 4096)
      emulator.expect_case(tag, number);
    else
      emulator.expect_flexible(tag, 1, fcp_dl, FLAG_RSP_VALID);
    return tag;
  endfunction

  function automatic int issue_write(int fcp_dl, int burst);
    int tag;
    int number;
    tag = next_tag++;
    number = case_index("write_4k");
    target.plan_write(tag, fcp_dl, burst, number);
    send(tag, number, 0, 1, fcp_dl, 8'h2A);
    emulator.expect_case(tag, number);
    return tag;
  endfunction

  task automatic wait_quiet(realtime limit_ns = 600_000.0);
    realtime start;
    start = $realtime;
    while (issue_done != issue_requested || emulator.expected.size() > 0
           || !emulator.input_idle()) begin
      @(posedge emu_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d records still expected after %0.0f us", emulator.expected.size(),
                       limit_ns / 1000.0));
        return;
      end
    end
    repeat (4) @(posedge emu_clk);
  endtask

  task automatic wait_steps_done(int tag);
    while (!target.tag_exchange.exists(tag) || !target.ex_steps_done[target.tag_exchange[tag]]
           || target.frames_out.size() > 0 || target.sending)
      @(posedge rx_clk);
  endtask

  task automatic set_timeout(int units);
    spi.write(REG_TIMEOUT, units);
  endtask

  task automatic read_counters(output int dropped, output int crc_errors, output int cut);
    logic [31:0] value;
    spi.read(REG_FRAMES_DROPPED, value);
    dropped = value;
    spi.read(REG_CRC_ERRORS, value);
    crc_errors = value;
    spi.read(REG_FRAMES_CUT, value);
    cut = value;
  endtask

  task automatic expect_counters(int dropped, int crc_errors, int cut, string what);
    int seen_dropped;
    int seen_crc;
    int seen_cut;
    read_counters(seen_dropped, seen_crc, seen_cut);
    if (seen_dropped != dropped || seen_crc != crc_errors || seen_cut != cut)
      fail($sformatf("%s: FRAMES_DROPPED %0d CRC_ERRORS %0d FRAMES_CUT %0d, expected %0d %0d %0d",
                     what, seen_dropped, seen_crc, seen_cut, dropped, crc_errors, cut));
    spi.write(REG_FRAMES_DROPPED, 0);
    spi.write(REG_CRC_ERRORS, 0);
    spi.write(REG_FRAMES_CUT, 0);
  endtask

  `include "fcsa_tb_tests.svh"

  // Each run has its own process, so that the simulation model keeps them apart
  initial begin
    #0;
    $timeformat(-9, 1, "", 1);
    $urandom(seed);
    target.verbose = verbose;
    emulator.verbose = verbose;
    $display("bench: test %s, ref_clk %0.3f ns, rx_clk %0.4f ns, seed %0d", test_name,
             ref_period, rx_period, seed);
    case (test_name)
      "workload", "credit", "resets", "reset_min", "reset_crossing", "short_reads",
      "frame_errors", "rsp_sense", "spi", "ppm_fast", "ppm_slow", "link", "timeout_max": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_test();
      end
    endcase
  end

  initial begin #1; if (test_name == "workload") begin test_workload(); finish_test(); end end
  initial begin #1; if (test_name == "credit") begin test_credit(); finish_test(); end end
  initial begin #1; if (test_name == "resets") begin test_resets(); finish_test(); end end
  initial begin #1; if (test_name == "reset_min") begin test_reset_min(); finish_test(); end end
  initial begin
    #1;
    if (test_name == "reset_crossing") begin
      test_reset_crossing();
      finish_test();
    end
  end
  initial begin
    #1;
    if (test_name == "short_reads") begin
      test_short_reads();
      finish_test();
    end
  end
  initial begin
    #1;
    if (test_name == "frame_errors") begin
      test_frame_errors();
      finish_test();
    end
  end
  initial begin #1; if (test_name == "rsp_sense") begin test_rsp_sense(); finish_test(); end end
  initial begin #1; if (test_name == "spi") begin test_spi(); finish_test(); end end
  initial begin
    #1;
    if (test_name == "ppm_fast" || test_name == "ppm_slow") begin
      test_ppm();
      finish_test();
    end
  end
  initial begin #1; if (test_name == "link") begin test_link(); finish_test(); end end

  // Runs outside the sign-off bench
  initial begin
    #1;
    if (test_name == "timeout_max") begin
      test_timeout_max();
      finish_test();
    end
  end

  task automatic finish_test();
    if (emulator.expected.size() > 0)
      fail($sformatf("%0d output records never came", emulator.expected.size()));
    if (total_errors() == 0 && rst_n && target.link_state == LINK_ACTIVE) begin
      wait_ns(2000.0);
      expect_register(REG_STATUS, 32'h0, 32'h00FF_FF00, "no slot in use and no frame awaiting R_RDY at the end");
    end
    $display("bench: %0d records checked, %0d frames received from the chip, %0d sent to it",
             records_checked, target.frames_received, target.frames_sent);
    if (total_errors() == 0) begin
      $display("[%0t] bench: test %s passed", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] bench: test %s failed with %0d errors", $realtime, test_name,
               total_errors());
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

endmodule
