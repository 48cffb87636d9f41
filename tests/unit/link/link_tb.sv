// Transmit and receive link loopback bench

`timescale 1ns/1ps

module link_tb #(
  parameter int BANK_LATENCY   = 4,
  parameter int CMDMEM_LATENCY = 3
);

  localparam realtime REF_PERIOD = 9.412;
  localparam realtime RX_PERIOD  = 2.0 * REF_PERIOD;

  localparam logic [3:0] STEP_SOF = 4'd1;
  localparam logic [3:0] STEP_EOF = 4'd10;
  localparam logic [3:0] STEP_GAP = 4'd0;

  logic        ref_clk;
  logic        chip_rst_n;
  logic        tx_div_q;
  logic        core_rst_n_a;
  logic        core_rst_n_b;
  logic        rx_rst_n_a;
  logic        rx_rst_n_b;
  logic [19:0] tx_data_a;
  logic [19:0] tx_data_b;
  logic        tx_clk_a;
  logic        tx_clk_b;
  logic [19:0] rx_data_a;
  logic [19:0] rx_data_b;
  logic        sigdet_a;
  logic        sigdet_b;

  // Wire faults: bit slip and corruption on the way from A to B
  int          slip_ab;
  logic [19:0] previous_ab;
  logic [19:0] previous_ba;
  logic [19:0] corrupt_ab;
  logic [19:0] replace_value;
  bit          replace_ab;

  int passed;
  int failed;

  // 8b/10b codes by byte and starting disparity
  logic [20:0] code_vectors [536];

  link_node #(
    .BANK_LATENCY   (BANK_LATENCY),
    .CMDMEM_LATENCY (CMDMEM_LATENCY)
  ) u_a (
    .ref_clk    (ref_clk),
    .tx_clk_div (tx_div_q),
    .tx_phase   (tx_div_q),
    .core_rst_n (core_rst_n_a),
    .rx_rst_n   (rx_rst_n_a),
    .rx_clk     (tx_clk_b),
    .rx_data    (rx_data_a),
    .rx_sigdet  (sigdet_a),
    .tx_data    (tx_data_a),
    .tx_clk     (tx_clk_a)
  );

  link_node #(
    .BANK_LATENCY   (BANK_LATENCY),
    .CMDMEM_LATENCY (CMDMEM_LATENCY)
  ) u_b (
    .ref_clk    (ref_clk),
    .tx_clk_div (tx_div_q),
    .tx_phase   (tx_div_q),
    .core_rst_n (core_rst_n_b),
    .rx_rst_n   (rx_rst_n_b),
    .rx_clk     (tx_clk_a),
    .rx_data    (rx_data_b),
    .rx_sigdet  (sigdet_b),
    .tx_data    (tx_data_b),
    .tx_clk     (tx_clk_b)
  );

  initial ref_clk = 1'b0;
  always #(REF_PERIOD / 2.0) ref_clk = !ref_clk;

  // Divider as in the clock and reset unit
  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) tx_div_q <= 1'b0;
    else tx_div_q <= !tx_div_q;
  end

  // Delay A's stream by slip_ab bits; B's stream goes straight to A
  always @(posedge tx_clk_a) previous_ab <= replace_ab ? replace_value : tx_data_a ^ corrupt_ab;
  always @(posedge tx_clk_b) previous_ba <= tx_data_b;

  logic [39:0] stream_ab;
  assign stream_ab = {(replace_ab ? replace_value : tx_data_a ^ corrupt_ab), previous_ab};
  assign rx_data_b = stream_ab[20 - slip_ab +: 20];
  assign rx_data_a = tx_data_b;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  function automatic logic [9:0] code_of(input logic [7:0] value, input logic control, input logic disparity);
    foreach (code_vectors[i]) begin
      if (code_vectors[i][20] == control && code_vectors[i][19:12] == value && code_vectors[i][11] == disparity) begin
        return code_vectors[i][10:1];
      end
    end
    return '0;
  endfunction

  function automatic logic [31:0] crc_of(input logic [31:0] words[$]);
    logic [31:0] crc;
    logic [7:0]  value;
    crc = '1;
    foreach (words[i]) begin
      for (int b = 0; b < 4; b++) begin
        value = words[i][31 - 8 * b -: 8];
        crc   = crc ^ 32'(value);
        repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Expected frames, header words then payload
  function automatic void command_frame(input logic [2:0] slot, input logic [15:0] oxid, input logic [7:0] sequence_id,
                                        ref logic [31:0] words[$]);
    words.delete();
    words.push_back({8'h06, u_a.d_id});
    words.push_back({8'h00, u_a.s_id});
    words.push_back(32'h0829_0000);
    words.push_back({sequence_id, 24'h0});
    words.push_back({oxid, 16'hFFFF});
    words.push_back(32'h0);
    for (int p = 0; p < 4; p++) begin
      words.push_back(u_a.command_value({slot, 1'b0, 2'(p)})[63:32]);
      words.push_back(u_a.command_value({slot, 1'b0, 2'(p)})[31:0]);
    end
  endfunction

  function automatic void data_frame(input logic [2:0] slot, input logic [15:0] oxid, input logic [15:0] rxid,
                                     input int offset, input int length, input int index,
                                     input logic [7:0] sequence_id, ref logic [31:0] words[$]);
    int frame_offset;
    int bytes;
    int fill;
    bit last;
    logic [31:0] value;
    frame_offset = offset + 1024 * index;
    bytes        = (length - 1024 * index > 1024) ? 1024 : length - 1024 * index;
    last         = (length - 1024 * index <= 1024);
    fill         = last ? (4 - bytes % 4) % 4 : 0;
    words.delete();
    words.push_back({8'h01, u_a.d_id});
    words.push_back({8'h00, u_a.s_id});
    words.push_back({8'h08, last ? 24'h09_0008 | 24'(fill) : 24'h00_0008});
    words.push_back({sequence_id, 8'h00, 16'(index)});
    words.push_back({oxid, rxid});
    words.push_back(32'(frame_offset));
    for (int k = 0; k < (bytes + 3) / 4; k++) begin
      value = u_a.bank_value(slot, 10'(frame_offset / 4 + k));
      if (k == (bytes + 3) / 4 - 1 && fill != 0) value = value & (32'hFFFF_FFFF << (8 * fill));
      words.push_back(value);
    end
  endfunction

  // Take the next frame from B's entries: SOF code, words, EOF data; skip events before it
  function automatic bit next_frame(output logic [1:0] sof, ref logic [31:0] words[$], output logic [31:0] eof);
    words.delete();
    sof = '0;
    eof = '0;
    while (u_b.entries.size() != 0 && u_b.entries[0][33:32] != 2'b01) void'(u_b.entries.pop_front());
    if (u_b.entries.size() == 0) return 1'b0;
    sof = u_b.entries.pop_front()[1:0];
    while (u_b.entries.size() != 0) begin
      logic [33:0] entry;
      entry = u_b.entries.pop_front();
      if (entry[33:32] == 2'b00) begin
        words.push_back(entry[31:0]);
      end else if (entry[33:32] == 2'b10) begin
        eof = entry[31:0];
        return 1'b1;
      end else if (entry[33:32] == 2'b01) begin
        u_b.entries.push_front(entry);
        eof = 32'h0000_0400;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string compare_words(input logic [31:0] got[$], input logic [31:0] want[$]);
    if (got.size() != want.size()) return $sformatf("%0d words, expected %0d", got.size(), want.size());
    foreach (want[i]) begin
      if (got[i] !== want[i]) return $sformatf("word %0d is %08x, expected %08x", i, got[i], want[i]);
    end
    return "";
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge ref_clk);
  endtask

  task automatic wait_active(input int limit, output bit reached);
    reached = 1'b0;
    for (int i = 0; i < limit; i++) begin
      @(posedge ref_clk);
      if (u_a.link_state == 3'd0 && u_b.link_state == 3'd0) begin
        reached = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_frames(input int frames, input int limit);
    int ends;
    for (int i = 0; i < limit; i++) begin
      @(posedge ref_clk);
      ends = 0;
      foreach (u_b.entries[k]) if (u_b.entries[k][33:32] == 2'b10) ends++;
      if (ends >= frames && u_a.u_tx.u_framer.step_q == 4'd0) return;
    end
  endtask

  // Count the primitive signals between each EOF and the next SOF in A's word log
  task automatic gaps_between_frames(output int gaps[$]);
    int  count;
    bit  after_eof;
    gaps.delete();
    after_eof = 1'b0;
    foreach (u_a.words_sent[i]) begin
      if (u_a.words_sent[i][35:32] == STEP_EOF) begin
        after_eof = 1'b1;
        count     = 0;
      end else if (u_a.words_sent[i][35:32] == STEP_GAP && after_eof) begin
        count++;
      end else if (u_a.words_sent[i][35:32] == STEP_SOF && after_eof) begin
        gaps.push_back(count);
        after_eof = 1'b0;
      end
    end
  endtask

  logic [7:0]  next_sequence_id;
  realtime     rx_capture_time;
  int          rx_latency_cycles;
  int          rx_latency_worst;
  realtime     credit_return_worst;
  realtime     credit_return_best;
  int          tx_latency_best;
  int          tx_latency_worst;

  // RX latency on B: from the capture edge of the EOF's last pair to the FIFO write of its entry
  logic [19:0] eof_last_pair_t;
  logic [19:0] eof_last_pair_n;
  int          rx_cycle;
  int          eof_capture_cycle;
  realtime     eof_capture_time;

  // With a slip, the pair's last bit reaches B one rx_clk edge later
  always @(posedge tx_clk_a) begin
    rx_cycle++;
    if (tx_data_a == eof_last_pair_t || tx_data_a == eof_last_pair_n) begin
      eof_capture_cycle = rx_cycle + ((slip_ab != 0) ? 1 : 0);
      eof_capture_time  = $realtime + ((slip_ab != 0) ? RX_PERIOD : 0.0);
    end
    if (u_b.fifo_write && u_b.fifo_ready && u_b.fifo_write_data[33:32] == 2'b10 && !u_b.fifo_write_data[10]) begin
      rx_latency_cycles = rx_cycle - eof_capture_cycle;
      if (rx_latency_cycles > rx_latency_worst) rx_latency_worst = rx_latency_cycles;
    end
  end

  // Credit return at B: last EOF character captured to the R_RDY's K28.5 in B's output register
  logic [19:0] rrdy_first_pair;
  logic [19:0] rrdy_second_pair;
  realtime     credit_return_last;

  task automatic measure_credit_return(input realtime from, output realtime elapsed);
    elapsed = -1.0;
    for (int i = 1; i < u_b.pairs.size(); i++) begin
      if (u_b.pair_times[i-1] > from && u_b.pairs[i-1] == rrdy_first_pair && u_b.pairs[i] == rrdy_second_pair) begin
        elapsed = u_b.pair_times[i-1] - from;
        return;
      end
    end
  endtask

  // Run one frame check on B
  task automatic expect_frame(input string name, input logic [1:0] sof_code, input logic [31:0] want[$],
                              input logic [1:0] eof_code, input logic [31:0] crc_word);
    logic [1:0]  sof;
    logic [31:0] got[$];
    logic [31:0] eof;
    string       difference;
    if (!next_frame(sof, got, eof)) begin
      check(1'b0, $sformatf("%s: no frame received", name));
      return;
    end
    difference = compare_words(got, want);
    check(sof == sof_code, $sformatf("%s: SOF code %0d, expected %0d", name, sof, sof_code));
    check(difference == "", $sformatf("%s: %s", name, difference));
    check(eof[1:0] == eof_code && eof[8] && !eof[9] && !eof[10],
          $sformatf("%s: EOF entry %03x, expected code %0d with a good CRC", name, eof[10:0], eof_code));
    check(crc_word == crc_of(want), $sformatf("%s: CRC word %08x, expected %08x", name, crc_word, crc_of(want)));
  endtask

  initial begin
    bit          reached;
    logic [31:0] want[$];
    logic [31:0] got[$];
    logic [1:0]  sof;
    logic [31:0] eof;
    int          gaps[$];
    int          frames_before;
    realtime     elapsed;
    realtime     request_time;
    int          latency;
    logic [1:0]  index_at_request;
    int          rrdy_words;
    int          frames_received;
    realtime     release_time;
    int          first_lr;
    int          sync_reports[2];

    passed = 0;
    failed = 0;
    rx_latency_worst    = 0;
    credit_return_worst = 0.0;
    credit_return_best  = 1000.0;
    tx_latency_best     = 1000;
    tx_latency_worst    = 0;
    rx_cycle            = 0;
    eof_capture_cycle   = 0;
    slip_ab       = 0;
    corrupt_ab    = '0;
    replace_ab    = 1'b0;
    replace_value = '0;
    sigdet_a      = 1'b1;
    sigdet_b      = 1'b1;
    $readmemh("tests/unit/link/code_8b10b.vec", code_vectors);
    eof_last_pair_t  = {code_of(8'h75, 1'b0, 1'b0), code_of(8'h75, 1'b0, 1'b0)};
    eof_last_pair_n  = {code_of(8'hD5, 1'b0, 1'b0), code_of(8'hD5, 1'b0, 1'b0)};
    rrdy_first_pair  = {code_of(8'h95, 1'b0, 1'b1), code_of(8'hBC, 1'b1, 1'b0)};
    rrdy_second_pair = {code_of(8'h4A, 1'b0, 1'b0), code_of(8'h4A, 1'b0, 1'b0)};
    $display("link bench: bank read latency %0d, command memory read latency %0d", BANK_LATENCY, CMDMEM_LATENCY);

    // Reset both ends together; both start in LR1
    chip_rst_n   = 1'b0;
    core_rst_n_a = 1'b0;
    core_rst_n_b = 1'b0;
    rx_rst_n_a   = 1'b0;
    rx_rst_n_b   = 1'b0;
    #50;
    chip_rst_n   = 1'b1;
    wait_cycles(2);
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    rx_rst_n_a   = 1'b1;
    rx_rst_n_b   = 1'b1;

    $display("link reset from both ends after reset");
    wait_active(4000, reached);
    check(reached, "both ends reach ACTIVE after reset");
    check(u_a.states.size() >= 4 && u_a.states[0] == 3'd1 && u_a.states[1] == 3'd2 && u_a.states[2] == 3'd3
          && u_a.states[$] == 3'd0, "A goes LR1, LR2, LR3, ACTIVE");
    check(u_a.rx_sync && u_b.rx_sync, "both ends report receiver sync");
    wait_cycles(100);
    next_sequence_id = 8'd0;

    // Command frame
    $display("command frame A to B");
    u_b.entries.delete();
    u_a.crc_words.delete();
    u_a.send_command(3'd3, 16'h1233);
    wait_frames(1, 3000);
    command_frame(3'd3, 16'h1233, next_sequence_id, want);
    expect_frame("command", 2'd1, want, 2'd2, u_a.crc_words.size() > 0 ? u_a.crc_words[0] : 32'h0);
    next_sequence_id++;
    check(u_a.commands_sent == 1, "tx_cmd_sent pulses once");
    wait_cycles(200);
    check(u_a.credit_in_use == 8'd0, "B's R_RDY returns A's credit");
    measure_credit_return(eof_capture_time, elapsed);
    check(elapsed > 0.0, "B returns an R_RDY for the command frame");
    if (elapsed > credit_return_worst) credit_return_worst = elapsed;
    if (elapsed < credit_return_best) credit_return_best = elapsed;

    // Data burst of three frames, the last with two fill bytes
    $display("data burst of 2502 bytes at offset 0x104");
    u_b.entries.delete();
    u_a.crc_words.delete();
    u_a.words_sent.delete();
    u_a.send_burst(3'd5, 16'h2235, 16'h4321, 13'h104, 13'd2502);
    wait_frames(3, 10000);
    for (int f = 0; f < 3; f++) begin
      data_frame(3'd5, 16'h2235, 16'h4321, 'h104, 2502, f, next_sequence_id, want);
      expect_frame($sformatf("burst frame %0d", f), f == 0 ? 2'd1 : 2'd2, want, f == 2 ? 2'd2 : 2'd1,
                   u_a.crc_words.size() > f ? u_a.crc_words[f] : 32'h0);
    end
    next_sequence_id++;
    gaps_between_frames(gaps);
    check(gaps.size() == 2 && gaps[0] == 6 && gaps[1] == 6, $sformatf("frames of a burst go back to back with six primitive signals (%p)", gaps));
    check(u_a.bursts_done == 1, "tx_data_done pulses once");
    check(u_a.underruns == 0, "the payload never waits");

    // A command queued during a burst goes between its frames
    $display("command between the frames of a 4096-byte burst");
    u_b.entries.delete();
    u_a.crc_words.delete();
    frames_before = u_a.frames_started;
    fork
      u_a.send_burst(3'd2, 16'h3332, 16'h5555, 13'h0, 13'd4096);
      begin
        wait (u_a.frames_started == frames_before + 1);
        u_a.send_command(3'd1, 16'h4441);
      end
    join
    wait_frames(5, 20000);
    data_frame(3'd2, 16'h3332, 16'h5555, 0, 4096, 0, next_sequence_id, want);
    expect_frame("burst frame 0", 2'd1, want, 2'd1, u_a.crc_words.size() > 0 ? u_a.crc_words[0] : 32'h0);
    command_frame(3'd1, 16'h4441, next_sequence_id + 8'd1, want);
    expect_frame("command inside the burst", 2'd1, want, 2'd2, u_a.crc_words.size() > 1 ? u_a.crc_words[1] : 32'h0);
    for (int f = 1; f < 4; f++) begin
      data_frame(3'd2, 16'h3332, 16'h5555, 0, 4096, f, next_sequence_id, want);
      expect_frame($sformatf("burst frame %0d", f), 2'd2, want, f == 3 ? 2'd2 : 2'd1,
                   u_a.crc_words.size() > f + 1 ? u_a.crc_words[f + 1] : 32'h0);
    end
    next_sequence_id += 8'd2;
    check(u_a.underruns == 0, "the payload never waits");

    // Bad CRC: swap one D21.5 for D10.2, both balanced, so no code violation shows
    $display("bad CRC without a code violation");
    u_b.entries.delete();
    fork
      u_a.send_burst(3'd6, 16'h6666, 16'h7777, 13'h0, 13'd64);
      begin
        wait (u_a.u_tx.u_framer.step_q == 4'd8);
        @(negedge tx_clk_a);
        #1;
        while (tx_data_a != {code_of(8'hB5, 1'b0, 1'b0), code_of(8'hB5, 1'b0, 1'b0)}) begin
          @(negedge tx_clk_a);
          #1;
        end
        replace_value = {code_of(8'h4A, 1'b0, 1'b0), code_of(8'h4A, 1'b0, 1'b0)};
        replace_ab    = 1'b1;
        @(posedge tx_clk_a);
        #1 replace_ab = 1'b0;
      end
    join
    wait_frames(1, 3000);
    next_sequence_id++;
    check(next_frame(sof, got, eof), "a frame arrives");
    check(eof[8] == 1'b0 && eof[9] == 1'b0 && eof[10] == 1'b0, $sformatf("EOF reports a bad CRC only (%03x)", eof[10:0]));
    check(got.size() == 22 && got[6][31:16] == 16'h4A4A,
          $sformatf("the swapped characters arrive as data (%0d words, payload word 0 %08x)", got.size(), got.size() > 6 ? got[6] : 0));

    // Code violation: flip one bit in the payload
    $display("code violation inside a frame");
    u_b.entries.delete();
    fork
      u_a.send_burst(3'd4, 16'h6664, 16'h7777, 13'h0, 13'd64);
      begin
        wait (u_a.u_tx.u_framer.step_q == 4'd8);
        repeat (3) @(posedge tx_clk_a);
        #1 corrupt_ab = 20'h00010;
        @(posedge tx_clk_a);
        #1 corrupt_ab = '0;
      end
    join
    wait_frames(1, 3000);
    next_sequence_id++;
    check(next_frame(sof, got, eof), "a frame arrives");
    check(eof[8] == 1'b0 && eof[9] == 1'b1, $sformatf("EOF reports the code violation and a bad CRC (%03x)", eof[10:0]));

    // FIFO full in mid-frame: the frame ends at once with a cut EOF and nothing more
    $display("receive FIFO full in mid-frame");
    u_b.entries.delete();
    fork
      u_a.send_burst(3'd4, 16'h6665, 16'h7777, 13'h0, 13'd256);
      begin
        wait (u_a.u_tx.u_framer.step_q == 4'd8);
        repeat (20) @(posedge tx_clk_a);
        u_b.fifo_ready = 1'b0;
        repeat (6) @(posedge tx_clk_a);
        u_b.fifo_ready = 1'b1;
      end
    join
    wait_frames(1, 3000);
    next_sequence_id++;
    check(next_frame(sof, got, eof), "the cut frame arrives");
    check(eof[10] == 1'b1 && eof[8] == 1'b0, $sformatf("its EOF entry is marked cut (%03x)", eof[10:0]));
    check(got.size() < 70, $sformatf("no data follows the cut (%0d words)", got.size()));
    wait_cycles(300);
    check(u_b.entries.size() == 0 || u_b.entries[0][33:32] == 2'b11, "nothing but events follow the cut frame");
    check(u_a.credit_in_use == 8'd0, "the cut frame is still answered by an R_RDY");

    // Credit stall: with one credit and no R_RDY, the second frame waits
    $display("credit stall with PEER_BB_CREDIT = 1");
    u_b.entries.delete();
    u_a.peer_credit   = 8'd1;
    u_b.return_rrdy   = 1'b0;
    frames_before     = u_a.frames_started;
    u_a.send_command(3'd0, 16'h0100);
    u_a.send_command(3'd7, 16'h0107);
    wait_cycles(3000);
    check(u_a.frames_started == frames_before + 1, "only one frame starts without credit");
    check(u_a.credit_in_use == 8'd1, "credit in use is 1");
    u_b.return_rrdy = 1'b1;
    u_b.owe_rrdy();
    wait_cycles(1000);
    check(u_a.frames_started == frames_before + 2, "the R_RDY releases the second frame");
    next_sequence_id += 8'd2;
    u_a.peer_credit = 8'd4;
    wait_frames(2, 2000);

    // R_RDY latency from the request to the K28.5 in A's output register, at each phase
    $display("R_RDY insertion latency at eight request phases");
    wait_cycles(200);
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(40 + phase);
      @(negedge ref_clk);
      u_a.pairs.delete();
      u_a.pair_times.delete();
      u_a.extra_rrdy = 1'b1;
      index_at_request = u_a.u_tx.u_framer.char_index;
      @(posedge ref_clk);
      request_time = $realtime;
      @(negedge ref_clk);
      u_a.extra_rrdy = 1'b0;
      wait_cycles(30);
      latency = -1;
      for (int i = 1; i < u_a.pairs.size(); i++) begin
        if (latency < 0 && u_a.pairs[i-1] == rrdy_first_pair && u_a.pairs[i] == rrdy_second_pair) begin
          latency = int'((u_a.pair_times[i-1] - request_time) / REF_PERIOD);
        end
      end
      check(latency > 0, $sformatf("R_RDY sent at phase %0d", phase));
      $display("  phase %0d: %0d ref_clk cycles, requested at character %0d of a word", phase, latency, index_at_request);
      if (latency > 0 && latency < tx_latency_best) tx_latency_best = latency;
      if (latency > tx_latency_worst) tx_latency_worst = latency;
    end

    // Comma alignment at every bit offset; each change goes through loss of sync and recovery
    $display("comma alignment at every bit offset");
    for (int offset = 1; offset <= 20; offset++) begin
      sigdet_b = 1'b0;
      slip_ab  = offset % 20;
      repeat (4) @(posedge tx_clk_a);
      sigdet_b = 1'b1;
      wait_cycles(10);
      wait_active(6000, reached);
      check(reached, $sformatf("link recovers at offset %0d", offset % 20));
      if (offset == 1) begin
        check(u_b.states.size() >= 4 && u_b.states[$-3] == 3'd5 && u_b.states[$-2] == 3'd1 && u_b.states[$-1] == 3'd3
              && u_b.states[$] == 3'd0, $sformatf("B goes LF2, LR1, LR3, ACTIVE (%p)", u_b.states));
        check(u_a.states.size() >= 3 && u_a.states[$-2] == 3'd4 && u_a.states[$-1] == 3'd2 && u_a.states[$] == 3'd0,
              $sformatf("A goes OL1, LR2, ACTIVE (%p)", u_a.states));
      end
      wait_cycles(100);
      u_b.entries.delete();
      u_a.crc_words.delete();
      u_b.pairs.delete();
      u_b.pair_times.delete();
      u_a.send_command(3'(offset), 16'h0200 + 16'(offset));
      wait_frames(1, 3000);
      command_frame(3'(offset), 16'h0200 + 16'(offset), next_sequence_id, want);
      expect_frame($sformatf("command at offset %0d", offset % 20), 2'd1, want, 2'd2,
                   u_a.crc_words.size() > 0 ? u_a.crc_words[0] : 32'h0);
      next_sequence_id++;
      wait_cycles(60);
      measure_credit_return(eof_capture_time, elapsed);
      check(elapsed > 0.0, $sformatf("B returns an R_RDY at offset %0d", offset % 20));
      if (elapsed > credit_return_worst) credit_return_worst = elapsed;
      if (elapsed < credit_return_best) credit_return_best = elapsed;
    end
    check(u_b.states.size() > 0, "B logged its states");

    // Link reset from A alone: LR, LRR, IDLE, ACTIVE
    $display("link reset requested at A");
    u_a.states.delete();
    u_b.states.delete();
    u_a.request_link_reset();
    wait_cycles(20);
    wait_active(4000, reached);
    check(reached, "both ends return to ACTIVE");
    check(u_a.states.size() == 4 && u_a.states[1] == 3'd1 && u_a.states[2] == 3'd3 && u_a.states[3] == 3'd0,
          $sformatf("A goes LR1, LR3, ACTIVE (%p)", u_a.states));
    check(u_b.states.size() == 3 && u_b.states[1] == 3'd2 && u_b.states[2] == 3'd0,
          $sformatf("B goes LR2, ACTIVE (%p)", u_b.states));

    // A link reset asked for during a frame waits for its EOF
    $display("link reset requested during a frame");
    u_b.entries.delete();
    fork
      u_a.send_burst(3'd3, 16'h7773, 16'h7777, 13'h0, 13'd1024);
      begin
        wait (u_a.u_tx.u_framer.step_q == 4'd8);
        u_a.request_link_reset();
      end
    join
    wait_cycles(20);
    wait_active(6000, reached);
    wait_cycles(100);
    check(next_frame(sof, got, eof) && eof[8] && !eof[10] && got.size() == 262, "the frame in progress finishes whole");

    // Traffic both ways: every frame received is answered by one R_RDY, sent only between frames
    $display("bursts both ways");
    wait_cycles(200);
    u_a.words_sent.delete();
    u_a.entries.delete();
    u_b.entries.delete();
    fork
      u_a.send_burst(3'd1, 16'h8881, 16'h9999, 13'h0, 13'd4096);
      begin
        u_b.send_burst(3'd2, 16'h8882, 16'h9999, 13'h0, 13'd4096);
        u_b.send_burst(3'd3, 16'h8883, 16'h9999, 13'h0, 13'd2048);
      end
    join
    wait_cycles(12000);
    rrdy_words = 0;
    foreach (u_a.words_sent[i]) begin
      if (u_a.words_sent[i][31:0] == 32'hBC95_4A4A) rrdy_words++;
    end
    frames_received = 0;
    foreach (u_a.entries[i]) if (u_a.entries[i][33:32] == 2'b10 && u_a.entries[i][8]) frames_received++;
    check(frames_received == 6, $sformatf("A receives B's six frames with good CRCs (%0d)", frames_received));
    check(rrdy_words == 6, $sformatf("A sends one R_RDY per frame received (%0d)", rrdy_words));
    check(u_a.credit_in_use == 8'd0 && u_b.credit_in_use == 8'd0, "both ends get all their credit back");
    gaps_between_frames(gaps);
    check(gaps.size() == 3 && gaps[0] == 6 && gaps[1] == 6 && gaps[2] == 6,
          $sformatf("R_RDYs fill the six-word gaps without widening them (%p)", gaps));
    next_sequence_id++;

    // Core reset of A in mid-frame: the pins show 0, B cuts the frame, the link resets and recovers
    $display("core reset of A in mid-frame");
    u_b.entries.delete();
    u_a.pairs.delete();
    u_a.pair_times.delete();
    fork
      u_a.send_burst(3'd3, 16'hAAA3, 16'h9999, 13'h0, 13'd1024);
      begin
        wait (u_a.u_tx.u_framer.step_q == 4'd8);
        wait_cycles(30);
        @(negedge ref_clk);
        core_rst_n_a = 1'b0;
        wait_cycles(10);
        @(negedge ref_clk);
        core_rst_n_a = 1'b1;
        release_time = $realtime;
        u_a.entries.delete();
      end
    join
    wait_cycles(20);
    wait_active(8000, reached);
    check(reached, "both ends return to ACTIVE after A's core reset");
    sync_reports = '{0, 0};
    foreach (u_a.entries[i]) begin
      if (u_a.entries[i] == {2'b11, 32'd7}) sync_reports[0]++;
      if (u_a.entries[i] == {2'b11, 32'd8}) sync_reports[1]++;
    end
    check(sync_reports[0] == 0 && sync_reports[1] == 1,
          $sformatf("A's receiver, still in sync, reports sync acquired once after the flush (lost %0d, acquired %0d)",
                    sync_reports[0], sync_reports[1]));
    first_lr = -1;
    for (int i = 1; i < u_a.pairs.size(); i++) begin
      if (first_lr < 0 && u_a.pair_times[i] > release_time
          && u_a.pairs[i] == {code_of(8'h49, 1'b0, 1'b1), code_of(8'hBC, 1'b1, 1'b0)}) begin
        first_lr = int'((u_a.pair_times[i] - release_time) / REF_PERIOD);
      end
    end
    $display("  first LR at the output register %0d ref_clk cycles after the core reset ends", first_lr);
    check(first_lr > 0 && first_lr <= 14, "first LR within 14 ref_clk cycles of the core reset's end");
    check(next_frame(sof, got, eof) && eof[10] == 1'b1, $sformatf("B cuts the frame (EOF %03x)", eof[10:0]));
    frames_received = 0;
    foreach (u_b.entries[i]) if (u_b.entries[i] == {2'b11, 32'd7}) frames_received++;
    check(frames_received == 1, "B reports sync lost once");
    wait_cycles(100);
    next_sequence_id = 8'd0;
    u_b.entries.delete();
    u_a.crc_words.delete();
    u_a.send_command(3'd2, 16'h0B02);
    wait_frames(1, 3000);
    command_frame(3'd2, 16'h0B02, next_sequence_id, want);
    expect_frame("command after the core reset", 2'd1, want, 2'd2, u_a.crc_words.size() > 0 ? u_a.crc_words[0] : 32'h0);
    next_sequence_id++;

    // Receive-link reset at B: B's transmitter enters LR1 when it ends
    $display("receive-link reset at B");
    u_b.states.delete();
    @(negedge tx_clk_a);
    rx_rst_n_b = 1'b0;
    repeat (8) @(negedge tx_clk_a);
    u_b.entries.delete();
    rx_rst_n_b = 1'b1;
    u_b.report_rx_reset_done();
    wait_cycles(20);
    wait_active(8000, reached);
    check(reached && u_b.states.size() >= 2 && u_b.states[1] == 3'd1, $sformatf("B goes through LR1 back to ACTIVE (%p)", u_b.states));
    sync_reports = '{0, 0};
    foreach (u_b.entries[i]) begin
      if (u_b.entries[i] == {2'b11, 32'd7}) sync_reports[0]++;
      if (u_b.entries[i] == {2'b11, 32'd8}) sync_reports[1]++;
    end
    check(sync_reports[0] == 0 && sync_reports[1] == 1,
          $sformatf("B's receiver, out of sync at the flush, reports only its new sync (lost %0d, acquired %0d)",
                    sync_reports[0], sync_reports[1]));
    wait_cycles(100);
    u_b.entries.delete();
    u_a.crc_words.delete();
    u_a.send_command(3'd4, 16'h0C04);
    wait_frames(1, 3000);
    command_frame(3'd4, 16'h0C04, next_sequence_id, want);
    expect_frame("command after B's receive reset", 2'd1, want, 2'd2, u_a.crc_words.size() > 0 ? u_a.crc_words[0] : 32'h0);
    next_sequence_id++;

    $display("holding register changed on a rising tx_clk_div edge %0d times", u_a.holding_faults + u_b.holding_faults);
    check(u_a.holding_faults == 0 && u_b.holding_faults == 0, "holding register stable across tx_clk_div rising edges");
    check(u_a.underruns == 0 && u_b.underruns == 0, "no payload underrun anywhere");

    $display("rx latency: EOF entry written %0d rx_clk cycles after its last character is captured", rx_latency_worst);
    $display("tx latency: R_RDY K28.5 in the output register %0d to %0d ref_clk cycles after the request",
             tx_latency_best, tx_latency_worst);
    $display("credit return in the bench: %0.1f to %0.1f ns from the EOF capture edge to the R_RDY output edge",
             credit_return_best, credit_return_worst);
    check(credit_return_worst < 290.0, "credit return within 290 ns in simulation");
    check(rx_latency_worst <= 3 && rx_latency_worst > 0, "rx latency at most 3 rx_clk cycles");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
