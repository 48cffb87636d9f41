// Receive link bench with a character-level stream

`timescale 1ns/1ps

module rx_link_tb;

  localparam realtime RX_PERIOD = 18.824;

  localparam logic [31:0] IDLE  = 32'hBC95_B5B5;
  localparam logic [31:0] R_RDY = 32'hBC95_4A4A;
  localparam logic [31:0] SOFI3 = 32'hBCB5_5656;
  localparam logic [31:0] SOFN3 = 32'hBCB5_3636;
  localparam logic [31:0] NOS   = 32'hBC55_BF45;
  localparam logic [31:0] OLS   = 32'hBC35_8A55;
  localparam logic [31:0] LR    = 32'hBC49_BF49;
  localparam logic [31:0] LRR   = 32'hBC35_BF49;

  // Characters waiting to be sent: {control, EOF second character, byte}
  logic [9:0]  characters[$];
  logic [20:0] code_vectors [536];
  logic        disparity;

  logic        rx_clk;
  logic        rx_rst_n;
  logic [19:0] rx_data;
  logic        rx_sigdet;
  logic        fifo_write;
  logic [33:0] fifo_write_data;
  logic        fifo_write_ready;
  logic        fifo_write_flushed;

  int          slip;
  logic [19:0] pair_q;
  logic [19:0] pair_next;
  logic [19:0] flip;
  logic [33:0] entries[$];
  int          cycle;
  int          last_pair_cycle;
  int          eof_latency;
  logic [19:0] eof_pair [3];

  int passed;
  int failed;

  rx_link u_dut (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .rx_data_pad        (rx_data),
    .rx_sigdet_pad      (rx_sigdet),
    .fifo_write         (fifo_write),
    .fifo_write_data    (fifo_write_data),
    .fifo_write_ready   (fifo_write_ready),
    .fifo_write_flushed (fifo_write_flushed)
  );

  initial rx_clk = 1'b0;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Encode from the reference table, tracking running disparity
  function automatic logic [9:0] encode(input logic [9:0] character);
    logic [7:0] value;
    value = character[7:0];
    if (character[8]) value = disparity ? 8'h95 : 8'hB5;
    foreach (code_vectors[i]) begin
      if (code_vectors[i][20] == character[9] && code_vectors[i][19:12] == value && code_vectors[i][11] == disparity) begin
        disparity = code_vectors[i][0];
        return code_vectors[i][10:1];
      end
    end
    return '0;
  endfunction

  task automatic send_word(input logic [31:0] word, input bit ordered);
    for (int i = 0; i < 4; i++) begin
      characters.push_back({ordered && i == 0, 1'b0, word[31 - 8 * i -: 8]});
    end
  endtask

  // A K28.0 in byte 2 is a code violation that leaves the running disparity intact
  localparam logic [31:0] BAD_WORD = 32'h1122_1C33;

  task automatic send_bad_word();
    for (int i = 0; i < 4; i++) begin
      characters.push_back({i == 2, 1'b0, BAD_WORD[31 - 8 * i -: 8]});
    end
  endtask

  task automatic send_eof(input logic [7:0] kind);
    characters.push_back({1'b1, 1'b0, 8'hBC});
    characters.push_back({1'b0, 1'b1, 8'h95});
    characters.push_back({1'b0, 1'b0, kind});
    characters.push_back({1'b0, 1'b0, kind});
  endtask

  function automatic logic [31:0] crc_of(input logic [31:0] words[$]);
    logic [31:0] crc;
    crc = '1;
    foreach (words[i]) begin
      for (int b = 0; b < 4; b++) begin
        crc = crc ^ 32'(words[i][31 - 8 * b -: 8]);
        repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  task automatic send_frame(input logic [31:0] sof, input logic [31:0] words[$], input logic [7:0] eof_kind,
                            input bit bad_crc);
    send_word(sof, 1'b1);
    foreach (words[i]) send_word(words[i], 1'b0);
    send_word(crc_of(words) ^ (bad_crc ? 32'h1 : 32'h0), 1'b0);
    send_eof(eof_kind);
  endtask

  task automatic send_idles(input int count);
    repeat (count) send_word(IDLE, 1'b1);
  endtask

  // Open the FIFO with a flush pulse in its first open cycle, as its write side does after a reset
  task automatic reopen_fifo();
    @(negedge rx_clk);
    fifo_write_ready   = 1'b1;
    fifo_write_flushed = 1'b1;
    @(negedge rx_clk);
    fifo_write_flushed = 1'b0;
  endtask

  task automatic drain();
    while (characters.size() != 0) @(posedge rx_clk);
    repeat (8) @(posedge rx_clk);
  endtask

  // Present two characters per rx_clk, IDLE when nothing waits, delayed by slip bits
  always @(negedge rx_clk) begin
    logic [9:0] low;
    logic [9:0] high;
    if (characters.size() < 2) send_word(IDLE, 1'b1);
    low  = encode(characters.pop_front());
    high = encode(characters.pop_front());
    pair_q    <= pair_next;
    pair_next <= {high, low} ^ flip;
  end

  assign rx_data = 40'({pair_next, pair_q} >> (20 - slip));

  // Log entries and the receive latency of each EOF from the edge that captures its last pair
  always @(posedge rx_clk) begin
    cycle++;
    if (slip == 0 && (rx_data == eof_pair[0] || rx_data == eof_pair[1] || rx_data == eof_pair[2])) begin
      last_pair_cycle = cycle;
    end
    if (fifo_write && fifo_write_ready) begin
      entries.push_back(fifo_write_data);
      if (fifo_write_data[33:32] == 2'b10 && !fifo_write_data[10]) eof_latency = cycle - last_pair_cycle;
    end
  end

  function automatic string describe(input logic [33:0] entry);
    case (entry[33:32])
      2'b00:   return $sformatf("DATA %08x", entry[31:0]);
      2'b01:   return $sformatf("SOF %0d", entry[1:0]);
      2'b10:   return $sformatf("EOF %03x", entry[10:0]);
      default: return $sformatf("EVENT %0d", entry[3:0]);
    endcase
  endfunction

  // Compare the log with a list of expected entries
  task automatic expect_entries(input string name, input logic [33:0] want[$]);
    string text;
    bit    same;
    same = (entries.size() == want.size());
    foreach (want[i]) begin
      if (same && entries[i] !== want[i]) same = 1'b0;
    end
    text = "";
    foreach (entries[i]) text = {text, describe(entries[i]), "; "};
    check(same, $sformatf("%s: got %s", name, text));
    entries.delete();
  endtask

  function automatic logic [33:0] event_entry(input int code);
    return {2'b11, 28'd0, 4'(code)};
  endfunction

  function automatic logic [33:0] eof_entry(input int code, input bit good, input bit violation, input bit cut);
    return {2'b10, 21'd0, cut, violation, good, 6'd0, 2'(code)};
  endfunction

  initial begin
    logic [31:0] payload[$];
    logic [31:0] empty[$];
    logic [33:0] want[$];
    logic [31:0] payload_bad[$];

    passed = 0;
    failed = 0;
    cycle  = 0;
    slip   = 0;
    flip   = '0;
    disparity        = 1'b0;
    fifo_write_ready   = 1'b1;
    fifo_write_flushed = 1'b0;
    rx_sigdet          = 1'b1;
    $readmemh("tests/unit/link/code_8b10b.vec", code_vectors);
    eof_pair[0] = {encode(10'h075), encode(10'h075)};
    eof_pair[1] = {encode(10'h0D5), encode(10'h0D5)};
    eof_pair[2] = {encode(10'h0F5), encode(10'h0F5)};
    disparity   = 1'b0;
    for (int i = 0; i < 20; i++) payload.push_back(32'h1000_0000 + 32'(i * 32'h0101_0101));

    rx_rst_n = 1'b0;
    repeat (4) @(posedge rx_clk);
    rx_rst_n = 1'b1;

    // Sync after three ordered sets, then the first IDLE
    $display("sync acquisition");
    send_idles(8);
    drain();
    want = '{event_entry(8), event_entry(2)};
    expect_entries("sync acquired, then one IDLE event", want);

    // Two frames two IDLEs apart, good CRCs, EOFn then EOFt
    $display("frames two IDLEs apart");
    send_frame(SOFI3, payload, 8'hD5, 1'b0);
    send_idles(2);
    send_frame(SOFN3, payload[0:5], 8'h75, 1'b0);
    send_idles(4);
    drain();
    want.delete();
    want.push_back({2'b01, 32'd1});
    foreach (payload[i]) want.push_back({2'b00, payload[i]});
    want.push_back(eof_entry(1, 1, 0, 0));
    want.push_back(event_entry(2));
    want.push_back({2'b01, 32'd2});
    for (int i = 0; i < 6; i++) want.push_back({2'b00, payload[i]});
    want.push_back(eof_entry(2, 1, 0, 0));
    want.push_back(event_entry(2));
    expect_entries("two frames", want);
    $display("  EOF entry %0d rx_clk cycles after its last pair", eof_latency);

    // Bad CRC, EOFa, and a frame with no words before its CRC
    $display("bad CRC, EOFa and an empty frame");
    send_frame(SOFI3, payload[0:3], 8'h75, 1'b1);
    send_idles(2);
    send_frame(SOFI3, payload[0:3], 8'hF5, 1'b0);
    send_idles(2);
    send_word(SOFI3, 1'b1);
    send_eof(8'h75);
    send_idles(2);
    drain();
    want.delete();
    want.push_back({2'b01, 32'd1});
    for (int i = 0; i < 4; i++) want.push_back({2'b00, payload[i]});
    want.push_back(eof_entry(2, 0, 0, 0));
    want.push_back(event_entry(2));
    want.push_back({2'b01, 32'd1});
    for (int i = 0; i < 4; i++) want.push_back({2'b00, payload[i]});
    want.push_back(eof_entry(3, 1, 0, 0));
    want.push_back(event_entry(2));
    want.push_back({2'b01, 32'd1});
    want.push_back(eof_entry(2, 0, 0, 0));
    want.push_back(event_entry(2));
    expect_entries("bad CRC, EOFa, empty frame", want);

    // Ordered sets inside a frame cut it; a stray EOF is ignored
    $display("SOF and R_RDY inside a frame, stray EOF");
    send_word(SOFI3, 1'b1);
    foreach (payload[i]) if (i < 4) send_word(payload[i], 1'b0);
    send_frame(SOFN3, payload[0:1], 8'hD5, 1'b0);
    send_word(SOFI3, 1'b1);
    send_word(payload[0], 1'b0);
    send_word(payload[1], 1'b0);
    send_word(R_RDY, 1'b1);
    send_eof(8'h75);
    send_idles(2);
    drain();
    want.delete();
    want.push_back({2'b01, 32'd1});
    for (int i = 0; i < 3; i++) want.push_back({2'b00, payload[i]});
    want.push_back(eof_entry(3, 0, 0, 1));
    want.push_back({2'b01, 32'd2});
    for (int i = 0; i < 2; i++) want.push_back({2'b00, payload[i]});
    want.push_back(eof_entry(1, 1, 0, 0));
    want.push_back({2'b01, 32'd1});
    want.push_back({2'b00, payload[0]});
    want.push_back(eof_entry(3, 0, 0, 1));
    want.push_back(event_entry(1));
    want.push_back(event_entry(2));
    expect_entries("cuts by ordered sets", want);

    // Primitive sequences count after three in a row, once, and IDLE after another set
    $display("primitive sequences and IDLE events");
    repeat (5) send_word(LR, 1'b1);
    send_word(LRR, 1'b1);
    send_word(LRR, 1'b1);
    send_word(IDLE, 1'b1);
    repeat (3) send_word(LRR, 1'b1);
    repeat (2) send_word(NOS, 1'b1);
    repeat (3) send_word(OLS, 1'b1);
    send_word(R_RDY, 1'b1);
    send_word(R_RDY, 1'b1);
    send_idles(3);
    drain();
    want = '{event_entry(3), event_entry(2), event_entry(4), event_entry(6), event_entry(1), event_entry(1),
             event_entry(2)};
    expect_entries("sequences", want);

    // Three violation words in sixteen keep sync, four lose it and cut the frame in progress
    $display("loss of sync by code violations");
    send_word(SOFI3, 1'b1);
    payload_bad.delete();
    for (int i = 0; i < 16; i++) begin
      if (i % 4 == 1 && i < 12) begin
        send_bad_word();
        payload_bad.push_back(BAD_WORD);
      end else begin
        send_word(payload[i], 1'b0);
        payload_bad.push_back(payload[i]);
      end
    end
    send_word(crc_of(payload_bad), 1'b0);
    send_eof(8'h75);
    send_idles(2);
    drain();
    want.delete();
    want.push_back({2'b01, 32'd1});
    foreach (payload_bad[i]) want.push_back({2'b00, payload_bad[i]});
    want.push_back(eof_entry(2, 1, 1, 0));
    want.push_back(event_entry(2));
    expect_entries("three bad words in sixteen: violation flagged, sync kept", want);

    send_word(SOFI3, 1'b1);
    for (int i = 0; i < 16; i++) begin
      if (i % 4 == 1) send_bad_word();
      else send_word(payload[i], 1'b0);
    end
    send_word(32'h0, 1'b0);
    send_eof(8'h75);
    send_idles(8);
    drain();
    want.delete();
    want.push_back({2'b01, 32'd1});
    want.push_back({2'b00, payload[0]});
    want.push_back({2'b00, BAD_WORD});
    want.push_back({2'b00, payload[2]});
    want.push_back({2'b00, payload[3]});
    want.push_back({2'b00, payload[4]});
    want.push_back({2'b00, BAD_WORD});
    want.push_back({2'b00, payload[6]});
    want.push_back({2'b00, payload[7]});
    want.push_back({2'b00, payload[8]});
    want.push_back({2'b00, BAD_WORD});
    want.push_back({2'b00, payload[10]});
    want.push_back({2'b00, payload[11]});
    want.push_back({2'b00, payload[12]});
    want.push_back(eof_entry(3, 0, 1, 1));
    want.push_back(event_entry(7));
    want.push_back(event_entry(8));
    want.push_back(event_entry(2));
    expect_entries("four bad words: cut, sync lost, acquired again", want);

    // A closed FIFO at the SOF: the frame is answered by a cut EOF alone, its data dropped
    $display("FIFO closed at SOF");
    fifo_write_ready = 1'b0;
    send_frame(SOFI3, payload[0:7], 8'h75, 1'b0);
    send_idles(2);
    wait (u_dut.u_word.in_frame_q == 1'b1);
    repeat (4) @(posedge rx_clk);
    fifo_write_ready = 1'b1;
    drain();
    check(entries.size() >= 1 && entries[0] == eof_entry(3, 0, 0, 1), $sformatf("cut EOF first (%s)",
          entries.size() > 0 ? describe(entries[0]) : "none"));
    check(entries.size() == 2 && entries[1] == event_entry(2), $sformatf("then only the IDLE event (%0d entries)", entries.size()));
    entries.delete();

    // A refused sequence is reported after three more, a refused IDLE at the next IDLE
    $display("sequence event refused by a full FIFO");
    repeat (3) send_word(LRR, 1'b1);
    send_idles(2);
    drain();
    entries.delete();
    fifo_write_ready = 1'b0;
    repeat (4) send_word(LR, 1'b1);
    drain();
    fifo_write_ready = 1'b1;
    repeat (4) send_word(LR, 1'b1);
    send_idles(2);
    drain();
    want = '{event_entry(2), event_entry(3), event_entry(2)};
    expect_entries("refused IDLE and LR reported again once the FIFO takes entries", want);

    // sigdet low loses sync at once
    $display("sigdet low");
    rx_sigdet = 1'b0;
    repeat (3) @(posedge rx_clk);
    rx_sigdet = 1'b1;
    send_idles(8);
    drain();
    want = '{event_entry(7), event_entry(8), event_entry(2)};
    expect_entries("sigdet", want);

    // A core reset closes the FIFO while the receiver stays in sync
    $display("FIFO flushed from the core side while in sync");
    fifo_write_ready = 1'b0;
    send_idles(6);
    drain();
    reopen_fifo();
    send_idles(4);
    drain();
    want = '{event_entry(8)};
    expect_entries("sync acquired reported again after the flush", want);

    // Sync lost behind a closed FIFO is reported once it opens, and sync acquired is not
    $display("FIFO flushed from the core side after sync was lost");
    fifo_write_ready = 1'b0;
    rx_sigdet        = 1'b0;
    repeat (4) @(posedge rx_clk);
    reopen_fifo();
    repeat (8) @(posedge rx_clk);
    want = '{event_entry(7)};
    expect_entries("only sync lost after the flush", want);
    rx_sigdet = 1'b1;
    send_idles(8);
    drain();
    want = '{event_entry(8), event_entry(2)};
    expect_entries("sync acquired once the signal returns", want);

    // A receive-side reset leaves the receiver out of sync at the flush, so only the new sync is reported
    $display("FIFO flushed from the receive side");
    fifo_write_ready = 1'b0;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (4) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (3) @(posedge rx_clk);
    reopen_fifo();
    send_idles(8);
    drain();
    want = '{event_entry(8), event_entry(2)};
    expect_entries("sync acquired once after the receive-side reset", want);

    // Every bit offset: lose sync on the slip, acquire again, and take a good frame
    $display("comma alignment at every bit offset");
    for (int offset = 1; offset <= 20; offset++) begin
      rx_sigdet = 1'b0;
      slip      = offset % 20;
      repeat (2) @(posedge rx_clk);
      rx_sigdet = 1'b1;
      send_idles(6);
      send_frame(SOFI3, payload[0:offset - 1], 8'h75, 1'b0);
      send_idles(2);
      drain();
      want.delete();
      want.push_back(event_entry(7));
      want.push_back(event_entry(8));
      want.push_back(event_entry(2));
      want.push_back({2'b01, 32'd1});
      for (int i = 0; i < offset; i++) want.push_back({2'b00, payload[i]});
      want.push_back(eof_entry(2, 1, 0, 0));
      want.push_back(event_entry(2));
      expect_entries($sformatf("offset %0d", offset % 20), want);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
