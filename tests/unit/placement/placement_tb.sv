// Placement unit testbench

`timescale 1ns / 1ps

module placement_tb #(
  parameter int GRANULE_BYTES = 256
);

  import fcsa_pkg::*;

  localparam real PERIOD        = 9.412;
  localparam int  GRANULES      = 4096 / GRANULE_BYTES;
  localparam int  GRANULE_WORDS = GRANULE_BYTES / 4;
  localparam int  COUNT_BITS    = $clog2(GRANULE_WORDS) + 1;
  localparam int  FIFO_DEPTH    = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Receive FIFO read side
  logic        rx_fifo_valid = 1'b0;
  logic [33:0] rx_fifo_data = '0;
  logic        rx_fifo_flushed = 1'b0;
  logic        rx_fifo_ready;

  // Exchange table side
  logic [15:0] oxid_table [8];
  logic [12:0] fcp_dl_table [8];
  logic [7:0]  read_open = '0;
  logic [7:0]  write_open = '0;
  logic [7:0]  rsp_open = '0;
  logic [7:0]  xfer_pending = '0;
  logic [8*16-1:0] slot_oxid;
  logic [8*13-1:0] slot_fcp_dl;

  logic                           commit_valid;
  logic [2:0]                     commit_slot;
  logic [GRANULES*COUNT_BITS-1:0] commit_counts;
  logic                           error_valid;
  logic [2:0]                     error_slot;
  logic                           xfer_valid;
  logic [2:0]                     xfer_slot;
  logic [12:0]                    xfer_offset;
  logic [12:0]                    xfer_length;
  logic                           rsp_valid;
  logic [2:0]                     rsp_slot;
  logic [15:0]                    rsp_length;
  logic [7:0]                     rsp_flags;
  logic [31:0]                    rsp_resid;
  logic                           rxid_valid;
  logic [2:0]                     rxid_slot;
  logic [15:0]                    rxid;
  logic                           busy_valid;
  logic [2:0]                     busy_slot;

  logic        place_req;
  logic [2:0]  place_exchange;
  logic [9:0]  place_word;
  logic [31:0] place_data;
  logic        place_ack;
  logic        cmdmem_place_req;
  logic [5:0]  cmdmem_place_address;
  logic [31:0] cmdmem_place_data;
  logic        cmdmem_place_half;
  logic        cmdmem_place_ack;

  logic        link_event_valid;
  logic [3:0]  link_event_code;
  logic        rrdy_request;
  logic        count_dropped;
  logic        count_crc_error;
  logic        count_cut;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_oxid[slot*16 +: 16]   = oxid_table[slot];
    assign slot_fcp_dl[slot*13 +: 13] = fcp_dl_table[slot];
  end

  placement #(
    .GRANULE_BYTES (GRANULE_BYTES)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .rx_fifo_valid        (rx_fifo_valid),
    .rx_fifo_data         (rx_fifo_data),
    .rx_fifo_flushed      (rx_fifo_flushed),
    .rx_fifo_ready        (rx_fifo_ready),
    .slot_oxid            (slot_oxid),
    .slot_read_open       (read_open),
    .slot_write_open      (write_open),
    .slot_rsp_open        (rsp_open),
    .slot_fcp_dl          (slot_fcp_dl),
    .slot_xfer_pending    (xfer_pending),
    .commit_valid         (commit_valid),
    .commit_slot          (commit_slot),
    .commit_counts        (commit_counts),
    .error_valid          (error_valid),
    .error_slot           (error_slot),
    .xfer_valid           (xfer_valid),
    .xfer_slot            (xfer_slot),
    .xfer_offset          (xfer_offset),
    .xfer_length          (xfer_length),
    .rsp_valid            (rsp_valid),
    .rsp_slot             (rsp_slot),
    .rsp_length           (rsp_length),
    .rsp_flags            (rsp_flags),
    .rsp_resid            (rsp_resid),
    .rxid_valid           (rxid_valid),
    .rxid_slot            (rxid_slot),
    .rxid                 (rxid),
    .busy_valid           (busy_valid),
    .busy_slot            (busy_slot),
    .place_req            (place_req),
    .place_exchange       (place_exchange),
    .place_word           (place_word),
    .place_data           (place_data),
    .place_ack            (place_ack),
    .cmdmem_place_req     (cmdmem_place_req),
    .cmdmem_place_address (cmdmem_place_address),
    .cmdmem_place_data    (cmdmem_place_data),
    .cmdmem_place_half    (cmdmem_place_half),
    .cmdmem_place_ack     (cmdmem_place_ack),
    .link_event_valid     (link_event_valid),
    .link_event_code      (link_event_code),
    .rrdy_request         (rrdy_request),
    .count_dropped        (count_dropped),
    .count_crc_error      (count_crc_error),
    .count_cut            (count_cut)
  );

  // Real memories behind the write ports, so that acks follow the slot schedule
  logic        drain_req = 1'b0;
  logic [2:0]  drain_exchange = '0;
  logic [9:0]  drain_word = '0;
  logic        drain_ack;
  logic        drain_rvalid;
  logic [31:0] drain_rdata;
  logic        unused_ack;
  logic        unused_rvalid;
  logic [31:0] unused_rdata;
  logic        cmd_drain_req = 1'b0;
  logic [5:0]  cmd_drain_address = '0;
  logic        cmd_drain_ack;
  logic        cmd_drain_rvalid;
  logic [63:0] cmd_drain_rdata;
  logic        cmd_unused_ack;
  logic        cmd_unused_rvalid;
  logic [63:0] cmd_unused_rdata;
  logic        cmd_stage_ack;
  logic        stage_ack;

  bank_arbiter u_bank_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .place_req         (place_req),
    .place_exchange    (place_exchange),
    .place_word        (place_word),
    .place_data        (place_data),
    .place_ack         (place_ack),
    .transmit_req      (1'b0),
    .transmit_exchange (3'd0),
    .transmit_word     (10'd0),
    .transmit_ack      (unused_ack),
    .transmit_rvalid   (unused_rvalid),
    .transmit_rdata    (unused_rdata),
    .drain_req         (drain_req),
    .drain_exchange    (drain_exchange),
    .drain_word        (drain_word),
    .drain_ack         (drain_ack),
    .drain_rvalid      (drain_rvalid),
    .drain_rdata       (drain_rdata),
    .stage_req         (1'b0),
    .stage_exchange    (3'd0),
    .stage_word        (10'd0),
    .stage_data        (32'd0),
    .stage_ack         (stage_ack)
  );

  command_memory u_command_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .place_req        (cmdmem_place_req),
    .place_address    (cmdmem_place_address),
    .place_data       (cmdmem_place_data),
    .place_half       (cmdmem_place_half),
    .place_ack        (cmdmem_place_ack),
    .transmit_req     (1'b0),
    .transmit_address (6'd0),
    .transmit_ack     (cmd_unused_ack),
    .transmit_rvalid  (cmd_unused_rvalid),
    .transmit_rdata   (cmd_unused_rdata),
    .drain_req        (cmd_drain_req),
    .drain_address    (cmd_drain_address),
    .drain_ack        (cmd_drain_ack),
    .drain_rvalid     (cmd_drain_rvalid),
    .drain_rdata      (cmd_drain_rdata),
    .stage_req        (1'b0),
    .stage_address    (6'd0),
    .stage_data       (64'd0),
    .stage_mask       (2'b00),
    .stage_ack        (cmd_stage_ack)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ------------------------------------------------------------------
  // Link and receive FIFO model

  typedef struct {
    bit          gap;
    logic [33:0] entry;
  } link_word_t;

  link_word_t  stream [$];
  logic [33:0] fifo [$];
  int          link_phase;
  bit          burst_mode;
  int          fifo_peak;
  int          overflows;
  int          cycle;

  // Send one link word every four cycles, or whenever the FIFO has room in burst mode
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      fifo.delete();
      link_phase = 0;
    end else begin
      if (rx_fifo_valid && rx_fifo_ready) begin
        void'(fifo.pop_front());
      end
      if (burst_mode) begin
        while ((stream.size() > 0) && stream[0].gap) begin
          void'(stream.pop_front());
        end
        if ((stream.size() > 0) && (fifo.size() < FIFO_DEPTH)) begin
          fifo.push_back(stream.pop_front().entry);
        end
      end else begin
        link_phase = (link_phase + 1) % 4;
        if ((link_phase == 0) && (stream.size() > 0)) begin
          link_word_t word;
          word = stream.pop_front();
          if (!word.gap) begin
            if (fifo.size() >= FIFO_DEPTH) begin
              overflows++;
            end else begin
              fifo.push_back(word.entry);
            end
          end
        end
      end
      if (fifo.size() > fifo_peak) begin
        fifo_peak = fifo.size();
      end
    end
    rx_fifo_valid <= rst_n && (fifo.size() > 0);
    rx_fifo_data  <= (fifo.size() > 0) ? fifo[0] : '0;
  end

  // ------------------------------------------------------------------
  // Expected and observed logs

  string expected_writes [$];
  string observed_writes [$];
  string expected_halves [$];
  string observed_halves [$];
  string expected_results [$];
  string observed_results [$];
  int    expected_events [$];
  int    observed_events [$];
  int    expected_rrdy;
  int    observed_rrdy;
  int    expected_dropped;
  int    observed_dropped;
  int    expected_crc;
  int    observed_crc;
  int    expected_cut;
  int    observed_cut;
  int    last_place_ack;
  int    errors;
  int    passed;
  int    failed;
  bit    check_race;
  int    race_slot;
  int    race_free_cycle;
  int    race_commits;

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic string counts_text(logic [GRANULES*COUNT_BITS-1:0] counts);
    string text;
    text = "";
    for (int granule = 0; granule < GRANULES; granule++) begin
      text = {text, $sformatf(" %0d", counts[granule*COUNT_BITS +: COUNT_BITS])};
    end
    return text;
  endfunction

  // Watch every port of the unit on each edge
  always @(posedge clk) begin
    if (!rst_n) begin
      if (commit_valid || error_valid || xfer_valid || rsp_valid || rxid_valid || rrdy_request ||
          place_ack || cmdmem_place_ack || link_event_valid || count_dropped || count_crc_error || count_cut) begin
        fail("output active in reset");
      end
    end else begin
      if ($isunknown({rx_fifo_ready, commit_valid, error_valid, xfer_valid, rsp_valid, rxid_valid, busy_valid,
                      place_req, cmdmem_place_req, link_event_valid, rrdy_request,
                      count_dropped, count_crc_error, count_cut})) begin
        fail("control output unknown after reset");
      end
      if (place_ack) begin
        observed_writes.push_back($sformatf("write %0d %0d %h", place_exchange, place_word, place_data));
        last_place_ack = cycle;
        if (!busy_valid || (busy_slot != place_exchange)) begin
          fail("bank write outside a busy frame of its slot");
        end
        if (check_race && (race_free_cycle >= 0) && (place_exchange == race_slot)) begin
          fail($sformatf("write to slot %0d after it was freed", race_slot));
        end
      end
      if (cmdmem_place_ack) begin
        observed_halves.push_back($sformatf("half %0d %0d %h", cmdmem_place_address, cmdmem_place_half, cmdmem_place_data));
        last_place_ack = cycle;
      end
      if (commit_valid) begin
        observed_results.push_back($sformatf("commit %0d%s", commit_slot, counts_text(commit_counts)));
        if (cycle - last_place_ack < BANK_WRITE_LATENCY) begin
          fail($sformatf("commit %0d cycles after the last write", cycle - last_place_ack));
        end
        if (check_race && (race_free_cycle >= 0) && (commit_slot == race_slot)) begin
          fail($sformatf("commit to slot %0d after it was freed", race_slot));
        end
        if (check_race && (commit_slot == race_slot)) begin
          race_commits++;
        end
      end
      if (error_valid) begin
        observed_results.push_back($sformatf("error %0d", error_slot));
      end
      if (xfer_valid) begin
        observed_results.push_back($sformatf("xfer %0d %0d %0d", xfer_slot, xfer_offset, xfer_length));
      end
      if (rsp_valid) begin
        observed_results.push_back($sformatf("rsp %0d %0d %h %h", rsp_slot, rsp_length, rsp_flags, rsp_resid));
      end
      if (rxid_valid) begin
        observed_results.push_back($sformatf("rxid %0d %h", rxid_slot, rxid));
      end
      if (link_event_valid) begin
        observed_events.push_back(int'(link_event_code));
      end
      observed_rrdy    += int'(rrdy_request);
      observed_dropped += int'(count_dropped);
      observed_crc     += int'(count_crc_error);
      observed_cut     += int'(count_cut);
    end
  end

  // ------------------------------------------------------------------
  // Frame builder and reference rules

  localparam int END_EOF       = 0;
  localparam int END_TRUNCATED = 1;
  localparam int END_FLUSHED   = 2;

  typedef struct {
    logic [7:0]  r_ctl;
    logic [7:0]  type_byte;
    logic [15:0] oxid;
    logic [15:0] rxid;
    logic [31:0] offset;
    int          header_words;
    logic [1:0]  eof_code;
    bit          crc_good;
    bit          violation;
    bit          cut;
    int          ending;
  } frame_t;

  function automatic frame_t new_frame(logic [7:0] r_ctl, logic [15:0] oxid, logic [31:0] offset);
    frame_t frame;
    frame.r_ctl        = r_ctl;
    frame.type_byte    = TYPE_FCP;
    frame.oxid         = oxid;
    frame.rxid         = 16'h1000 | 16'(oxid[2:0]);
    frame.offset       = offset;
    frame.header_words = 6;
    frame.eof_code     = EOF_T;
    frame.crc_good     = 1'b1;
    frame.violation    = 1'b0;
    frame.cut          = 1'b0;
    frame.ending       = END_EOF;
    return frame;
  endfunction

  function automatic link_word_t entry(logic [1:0] tag, logic [31:0] data);
    link_word_t word;
    word.gap   = 1'b0;
    word.entry = {tag, data};
    return word;
  endfunction

  function automatic link_word_t gap();
    link_word_t word;
    word.gap   = 1'b1;
    word.entry = '0;
    return word;
  endfunction

  // Queue a link event between frames
  task automatic send_event(logic [3:0] code);
    stream.push_back(entry(TAG_EVENT, {28'd0, code}));
    expected_events.push_back(int'(code));
  endtask

  // Queue the idle words of the minimum gap, one of them an R_RDY
  task automatic send_gap();
    send_event(EVENT_R_RDY);
    repeat (5) stream.push_back(gap());
  endtask

  // Queue a frame and append what the unit must do with it
  task automatic send_frame(frame_t frame, logic [31:0] payload [$]);
    logic [31:0] header [6];
    logic [2:0]  slot;
    bit          match;
    bit          is_data;
    bit          is_xfer;
    bit          is_rsp;
    bit          accepted;
    bit          range_error;
    bit          crc_bad;
    bit          good;
    bit          xfer_bad;
    int          counts [];
    logic [GRANULES*COUNT_BITS-1:0] packed_counts;
    longint      limit;
    longint      burst_end;

    header[0] = {frame.r_ctl, 24'h000001};
    header[1] = {8'h00, 24'h000002};
    header[2] = {frame.type_byte, 24'h880000};
    header[3] = {8'h01, 8'h00, 16'h0000};
    header[4] = {frame.oxid, frame.rxid};
    header[5] = frame.offset;

    stream.push_back(entry(TAG_SOF, 32'(SOF_I3)));
    for (int index = 0; index < frame.header_words; index++) begin
      stream.push_back(entry(TAG_DATA, header[index]));
    end
    if (frame.header_words == 6) begin
      foreach (payload[index]) begin
        stream.push_back(entry(TAG_DATA, payload[index]));
      end
    end
    if (frame.ending == END_EOF) begin
      stream.push_back(gap());
      stream.push_back(entry(TAG_EOF, {21'd0, frame.cut, frame.violation, frame.crc_good, 6'd0, frame.eof_code}));
    end

    // Check the header
    slot     = frame.oxid[2:0];
    match    = (frame.header_words == 6) && (frame.type_byte == TYPE_FCP) && (oxid_table[slot] == frame.oxid);
    is_data  = match && (frame.r_ctl == RCTL_FCP_DATA) && read_open[slot];
    is_xfer  = match && (frame.r_ctl == RCTL_FCP_XFER_RDY) && write_open[slot];
    is_rsp   = match && (frame.r_ctl == RCTL_FCP_RSP) && rsp_open[slot];
    accepted = is_data || is_xfer || is_rsp;

    // Predict the writes
    counts = new[GRANULES];
    range_error = 1'b0;
    if (is_data) begin
      foreach (payload[index]) begin
        longint byte_offset;
        byte_offset = longint'(frame.offset) + 4 * index;
        if ((frame.offset[1:0] == 2'd0) && (byte_offset < longint'(fcp_dl_table[slot]))) begin
          expected_writes.push_back($sformatf("write %0d %0d %h", slot, byte_offset / 4, payload[index]));
          counts[(byte_offset / 4) / GRANULE_WORDS]++;
        end else begin
          range_error = 1'b1;
        end
      end
    end
    if (is_rsp) begin
      foreach (payload[index]) begin
        if (index < 16) begin
          expected_halves.push_back($sformatf("half %0d %0d %h", {slot, 3'(index / 2)}, (index % 2) == 0, payload[index]));
        end
      end
    end

    // Predict the frame end, with no credit for a frame cut by a flush
    if (frame.ending != END_FLUSHED) begin
      expected_rrdy++;
    end
    if ((frame.ending != END_EOF) || frame.cut) begin
      expected_cut++;
      return;
    end
    crc_bad = !frame.crc_good || frame.violation;
    good    = !crc_bad && ((frame.eof_code == EOF_N) || (frame.eof_code == EOF_T));
    limit   = longint'(fcp_dl_table[slot]);
    burst_end = (payload.size() < 2) ? 0 : longint'(payload[0]) + longint'(payload[1]);
    xfer_bad = is_xfer && ((payload.size() < 2) || (payload[0][1:0] != 0) || (payload[1] == 0) ||
                           (burst_end > limit) || ((payload[1][1:0] != 0) && (burst_end != limit)));
    xfer_bad = xfer_bad || (is_xfer && xfer_pending[slot]);
    if (crc_bad) begin
      expected_crc++;
      if (accepted) begin
        expected_results.push_back($sformatf("error %0d", slot));
      end
      return;
    end
    if (!accepted || !good || xfer_bad) begin
      expected_dropped++;
    end
    if (!good) begin
      return;
    end
    if (is_data) begin
      foreach (counts[granule]) begin
        packed_counts[granule*COUNT_BITS +: COUNT_BITS] = COUNT_BITS'(counts[granule]);
      end
      expected_results.push_back($sformatf("commit %0d%s", slot, counts_text(packed_counts)));
    end
    if ((is_data && range_error) || xfer_bad) begin
      expected_results.push_back($sformatf("error %0d", slot));
    end
    if (is_xfer && !xfer_bad) begin
      expected_results.push_back($sformatf("xfer %0d %0d %0d", slot, payload[0][12:0], payload[1][12:0]));
    end
    if (is_rsp) begin
      expected_results.push_back($sformatf("rsp %0d %0d %h %h", slot, 4 * payload.size(),
                                           (payload.size() > 2) ? payload[2][15:8] : 8'h00,
                                           (payload.size() > 3) ? payload[3] : 32'h0));
    end
    if (accepted && !xfer_bad && (frame.rxid != 16'hFFFF)) begin
      expected_results.push_back($sformatf("rxid %0d %h", slot, frame.rxid));
    end
  endtask

  function automatic void make_payload(ref logic [31:0] payload [$], input int words);
    payload.delete();
    for (int index = 0; index < words; index++) begin
      payload.push_back($urandom);
    end
  endfunction

  // ------------------------------------------------------------------
  // Test control

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until the stream has drained and the unit has gone quiet
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if ((stream.size() == 0) && (fifo.size() == 0) && !busy_valid && !place_req && !cmdmem_place_req) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Wait until the unit has taken every entry, even inside an open frame
  task automatic wait_stream();
    while ((stream.size() != 0) || (fifo.size() != 0) || place_req || cmdmem_place_req) begin
      @(posedge clk);
    end
    wait_cycles(10);
  endtask

  task automatic clear_logs();
    expected_writes.delete();
    observed_writes.delete();
    expected_halves.delete();
    observed_halves.delete();
    expected_results.delete();
    observed_results.delete();
    expected_events.delete();
    observed_events.delete();
    expected_rrdy    = 0;
    observed_rrdy    = 0;
    expected_dropped = 0;
    observed_dropped = 0;
    expected_crc     = 0;
    observed_crc     = 0;
    expected_cut     = 0;
    observed_cut     = 0;
    overflows        = 0;
    fifo_peak        = 0;
  endtask

  task automatic compare_log(string name, ref string expected [$], ref string observed [$]);
    if (expected.size() != observed.size()) begin
      fail($sformatf("%s: %0d expected, %0d seen", name, expected.size(), observed.size()));
    end
    for (int index = 0; (index < expected.size()) && (index < observed.size()); index++) begin
      if (expected[index] != observed[index]) begin
        fail($sformatf("%s %0d: expected '%s', seen '%s'", name, index, expected[index], observed[index]));
        break;
      end
    end
  endtask

  task automatic start_test(string name);
    $display("test %s", name);
    errors = 0;
    clear_logs();
  endtask

  task automatic end_test(string name);
    wait_idle();
    compare_log("bank writes", expected_writes, observed_writes);
    compare_log("response halves", expected_halves, observed_halves);
    compare_log("results", expected_results, observed_results);
    if (expected_events != observed_events) begin
      fail($sformatf("events: %0d expected, %0d seen or out of order", expected_events.size(), observed_events.size()));
    end
    if (expected_rrdy != observed_rrdy) begin
      fail($sformatf("R_RDY requests: %0d expected, %0d seen", expected_rrdy, observed_rrdy));
    end
    if ((expected_dropped != observed_dropped) || (expected_crc != observed_crc) || (expected_cut != observed_cut)) begin
      fail($sformatf("counters dropped/crc/cut: expected %0d/%0d/%0d, seen %0d/%0d/%0d",
                     expected_dropped, expected_crc, expected_cut, observed_dropped, observed_crc, observed_cut));
    end
    if (overflows != 0) begin
      fail($sformatf("receive FIFO overflowed %0d times", overflows));
    end
    if (errors == 0) begin
      passed++;
      $display("  %s passed (%0d writes, %0d halves, %0d results, FIFO peak %0d)", name,
               observed_writes.size(), observed_halves.size(), observed_results.size(), fifo_peak);
    end else begin
      failed++;
      $display("  %s FAILED with %0d errors", name, errors);
    end
  endtask

  task automatic open_read(int slot, int use_count, int fcp_dl);
    oxid_table[slot]   = {13'(use_count), 3'(slot)};
    fcp_dl_table[slot] = 13'(fcp_dl);
    read_open[slot]    = 1'b1;
    write_open[slot]   = 1'b0;
    rsp_open[slot]     = 1'b1;
    xfer_pending[slot] = 1'b0;
  endtask

  task automatic open_write(int slot, int use_count, int fcp_dl);
    oxid_table[slot]   = {13'(use_count), 3'(slot)};
    fcp_dl_table[slot] = 13'(fcp_dl);
    read_open[slot]    = 1'b0;
    write_open[slot]   = 1'b1;
    rsp_open[slot]     = 1'b1;
    xfer_pending[slot] = 1'b0;
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    stream.delete();
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Pulse the flushed signal after the FIFO has dropped its entries
  task automatic flush(int delay = 3);
    @(negedge clk);
    stream.delete();
    fifo.delete();
    wait_cycles(delay);
    @(negedge clk);
    rx_fifo_flushed = 1'b1;
    @(negedge clk);
    rx_fifo_flushed = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Exchange table stand-in for the slot reuse race

  int  free_request_cycle;
  bit  busy_seen_q;
  logic [2:0] busy_slot_seen_q;

  // Free the slot at the first cycle at or after the request where the last registered busy does not cover it
  always @(posedge clk) begin
    busy_seen_q      <= busy_valid;
    busy_slot_seen_q <= busy_slot;
    if (check_race && (race_free_cycle < 0) && (free_request_cycle >= 0) && (cycle >= free_request_cycle)) begin
      if (!(busy_seen_q && (busy_slot_seen_q == 3'(race_slot)))) begin
        race_free_cycle = cycle;
        oxid_table[race_slot] <= oxid_table[race_slot] + 16'd8;
        read_open[race_slot]  <= 1'b0;
        rsp_open[race_slot]   <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tests

  initial begin
    int seed;
    logic [31:0] payload [$];
    frame_t frame;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("placement testbench, GRANULE_BYTES %0d, seed %0d", GRANULE_BYTES, seed);
    cycle = 0;
    passed = 0;
    failed = 0;
    burst_mode = 1'b0;
    check_race = 1'b0;
    free_request_cycle = -1;
    race_free_cycle = -1;
    last_place_ack = -100;
    for (int slot = 0; slot < 8; slot++) begin
      oxid_table[slot]   = 16'hFFF8 | 16'(slot);
      fcp_dl_table[slot] = '0;
    end
    apply_reset();

    // Land 512-byte frames of one read in order, one word every four cycles
    start_test("data_in_order");
    open_read(2, 5, 4096);
    for (int offset = 0; offset < 4096; offset += 512) begin
      make_payload(payload, 128);
      send_frame(new_frame(RCTL_FCP_DATA, oxid_table[2], offset), payload);
      send_gap();
    end
    end_test("data_in_order");

    // Land frames of every slot out of order, in sizes up to the largest frame
    start_test("data_out_of_order");
    for (int slot = 0; slot < 8; slot++) begin
      open_read(slot, 100 + slot, 4096);
    end
    for (int round = 0; round < 24; round++) begin
      int slot;
      int words;
      slot  = $urandom_range(7);
      words = $urandom_range(1, 528);
      make_payload(payload, words);
      send_frame(new_frame(RCTL_FCP_DATA, oxid_table[slot], 4 * $urandom_range(0, 1024 - words)), payload);
      send_gap();
    end
    end_test("data_out_of_order");

    // Drop frames whose header fails a check, before any write
    start_test("header_checks");
    open_read(1, 7, 4096);
    open_write(4, 9, 2048);
    make_payload(payload, 8);
    frame = new_frame(RCTL_FCP_DATA, oxid_table[1], 0);
    frame.type_byte = 8'h01;
    send_frame(frame, payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_CMND, oxid_table[1], 0), payload);
    send_gap();
    send_frame(new_frame(8'h22, oxid_table[1], 0), payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[1] + 16'd8, 0), payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[1] ^ 16'h8000, 0), payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[4], 0), payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, {13'd7, 3'd3}, 0), payload);
    send_gap();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[1], 0);
    frame.header_words = 4;
    send_frame(frame, payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[1], 64), payload);
    send_gap();
    end_test("header_checks");

    // Write only the words inside FCP_DL and flag the rest
    start_test("offset_range");
    open_read(6, 11, 1000);
    make_payload(payload, 16);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[6], 2), payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[6], 960), payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[6], 4096), payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[6], 32'h0001_0000), payload);
    send_gap();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[6], 936), payload);
    send_gap();
    open_read(5, 12, 4096);
    make_payload(payload, 528);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[5], 3072), payload);
    send_gap();
    end_test("offset_range");

    // Write a partial last word, and nothing from the word after it
    start_test("partial_last_word");
    open_read(6, 13, 1022);
    make_payload(payload, 128);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[6], 512), payload);
    send_gap();
    make_payload(payload, 2);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[6], 1020), payload);
    send_gap();
    open_read(5, 14, 1021);
    make_payload(payload, 4);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[5], 1012), payload);
    send_gap();
    open_read(4, 15, 4095);
    make_payload(payload, 528);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[4], 2048), payload);
    send_gap();
    open_read(3, 16, 3);
    make_payload(payload, 2);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[3], 0), payload);
    send_gap();
    end_test("partial_last_word");

    // Hold counts back on bad CRC, code violations and aborted frames
    start_test("frame_errors");
    open_read(0, 21, 4096);
    make_payload(payload, 32);
    frame = new_frame(RCTL_FCP_DATA, oxid_table[0], 0);
    frame.crc_good = 1'b0;
    send_frame(frame, payload);
    send_gap();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[0], 128);
    frame.violation = 1'b1;
    send_frame(frame, payload);
    send_gap();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[0], 256);
    frame.eof_code = EOF_OTHER;
    send_frame(frame, payload);
    send_gap();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[0], 384);
    frame.eof_code = EOF_N;
    frame.rxid = 16'hFFFF;
    send_frame(frame, payload);
    send_gap();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[0] + 16'd8, 0);
    frame.crc_good = 1'b0;
    send_frame(frame, payload);
    send_gap();
    end_test("frame_errors");

    // Cut frames by the EOF flag, by an early SOF and by a flush
    start_test("cut_frames");
    open_read(3, 31, 4096);
    make_payload(payload, 20);
    frame = new_frame(RCTL_FCP_DATA, oxid_table[3], 0);
    frame.cut = 1'b1;
    frame.crc_good = 1'b0;
    send_frame(frame, payload);
    send_gap();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[3], 512);
    frame.ending = END_TRUNCATED;
    send_frame(frame, payload);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[3], 1024), payload);
    send_gap();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[3], 1536);
    frame.header_words = 3;
    frame.ending = END_TRUNCATED;
    send_frame(frame, payload);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[3], 2048), payload);
    send_gap();
    wait_idle();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[3], 2560);
    frame.ending = END_FLUSHED;
    send_frame(frame, payload);
    wait_stream();
    flush();
    wait_idle();
    flush();
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[3], 3072), payload);
    send_gap();
    end_test("cut_frames");

    // Count stray entries outside a frame, and cut a frame by a flush in its header or after its EOF
    start_test("stray_and_flush");
    open_read(3, 32, 4096);
    stream.push_back(entry(TAG_DATA, 32'h1111_1111));
    stream.push_back(entry(TAG_DATA, 32'h2222_2222));
    stream.push_back(entry(TAG_EOF, {21'd0, 1'b1, 1'b0, 1'b0, 6'd0, EOF_N}));
    expected_rrdy++;
    expected_cut++;
    send_gap();
    stream.push_back(entry(TAG_EOF, {21'd0, 1'b0, 1'b0, 1'b1, 6'd0, EOF_T}));
    expected_rrdy++;
    expected_dropped++;
    send_gap();
    wait_idle();
    frame = new_frame(RCTL_FCP_DATA, oxid_table[3], 0);
    frame.header_words = 3;
    frame.ending = END_FLUSHED;
    make_payload(payload, 4);
    send_frame(frame, payload);
    wait_stream();
    flush();
    wait_idle();
    burst_mode = 1'b1;
    make_payload(payload, 16);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[3], 256), payload);
    while ((stream.size() != 0) || (fifo.size() != 0)) begin
      @(posedge clk);
    end
    flush(0);
    burst_mode = 1'b0;
    send_gap();
    end_test("stray_and_flush");

    // Check transfer ready ranges against FCP_DL
    start_test("xfer_rdy");
    open_write(4, 41, 2048);
    payload = '{32'd0, 32'd2048, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd1024, 32'd512, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd1024, 32'd1028, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd0, 32'd0, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd2, 32'd512, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd0, 32'h0001_0200, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd0, 32'd512, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[2], 0), payload);
    send_gap();
    wait_idle();
    xfer_pending[4] = 1'b1;
    payload = '{32'd512, 32'd512, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    wait_idle();
    xfer_pending[4] = 1'b0;
    end_test("xfer_rdy");

    // Take a burst that is not whole words only when it ends at FCP_DL
    start_test("xfer_rdy_odd_tail");
    open_write(4, 42, 4095);
    payload = '{32'd4092, 32'd3, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd0, 32'd4095, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd2048, 32'd2047, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd4092, 32'd4, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd4088, 32'd3, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd4092, 32'd2, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    payload = '{32'd4094, 32'd1, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
    send_gap();
    open_write(2, 43, 2048);
    payload = '{32'd2044, 32'd4, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[2], 0), payload);
    send_gap();
    payload = '{32'd2044, 32'd3, 32'd0};
    send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[2], 0), payload);
    send_gap();
    end_test("xfer_rdy_odd_tail");

    // Store responses as halves, cut at 64 bytes, report at a good EOF
    start_test("fcp_rsp");
    open_read(7, 51, 4096);
    open_write(4, 52, 512);
    payload = '{32'd0, 32'd0, 32'h0000_0A02, 32'd1024, 32'd0, 32'd0};
    send_frame(new_frame(RCTL_FCP_RSP, oxid_table[7], 0), payload);
    send_gap();
    make_payload(payload, 16);
    send_frame(new_frame(RCTL_FCP_RSP, oxid_table[4], 0), payload);
    send_gap();
    make_payload(payload, 25);
    send_frame(new_frame(RCTL_FCP_RSP, oxid_table[7], 0), payload);
    send_gap();
    make_payload(payload, 8);
    frame = new_frame(RCTL_FCP_RSP, oxid_table[7], 0);
    frame.crc_good = 1'b0;
    send_frame(frame, payload);
    send_gap();
    payload = '{32'd1, 32'd2};
    send_frame(new_frame(RCTL_FCP_RSP, oxid_table[7], 0), payload);
    send_gap();
    wait_idle();
    rsp_open[7] = 1'b0;
    make_payload(payload, 6);
    send_frame(new_frame(RCTL_FCP_RSP, oxid_table[7], 0), payload);
    send_gap();
    end_test("fcp_rsp");

    // Forward events in order, between frames and inside them
    start_test("events");
    open_read(2, 61, 4096);
    send_event(EVENT_IDLE);
    send_event(EVENT_LR);
    send_event(EVENT_LRR);
    make_payload(payload, 12);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[2], 0), payload);
    stream.insert(stream.size() - 6, entry(TAG_EVENT, {28'd0, EVENT_R_RDY}));
    expected_events.push_back(int'(EVENT_R_RDY));
    send_event(EVENT_NOS);
    send_event(EVENT_OLS);
    send_event(EVENT_SYNC_LOST);
    send_event(EVENT_SYNC_ACQUIRED);
    send_gap();
    end_test("events");

    // Run largest frames back to back at the link rate
    start_test("line_rate");
    for (int slot = 0; slot < 8; slot++) begin
      open_read(slot, 200 + slot, 4096);
    end
    for (int round = 0; round < 16; round++) begin
      make_payload(payload, (round % 2) ? 528 : 128);
      send_frame(new_frame(RCTL_FCP_DATA, oxid_table[round % 8], (round % 2) ? 0 : 2048), payload);
      send_gap();
    end
    end_test("line_rate");

    // Feed frames of all kinds as fast as the FIFO accepts them
    start_test("burst");
    burst_mode = 1'b1;
    open_write(4, 71, 4096);
    for (int round = 0; round < 40; round++) begin
      int kind;
      kind = $urandom_range(3);
      if (kind == 0) begin
        payload = '{32'(4 * $urandom_range(0, 512)), 32'(4 * $urandom_range(0, 512)), 32'd0};
        send_frame(new_frame(RCTL_FCP_XFER_RDY, oxid_table[4], 0), payload);
      end else if (kind == 1) begin
        make_payload(payload, $urandom_range(1, 20));
        send_frame(new_frame(RCTL_FCP_RSP, oxid_table[$urandom_range(7)], 0), payload);
      end else begin
        int slot;
        slot = $urandom_range(7);
        make_payload(payload, $urandom_range(1, 100));
        frame = new_frame(RCTL_FCP_DATA, oxid_table[slot], 4 * $urandom_range(0, 1000));
        frame.crc_good = ($urandom_range(9) != 0);
        send_frame(frame, payload);
      end
      send_event(EVENT_R_RDY);
    end
    end_test("burst");
    burst_mode = 1'b0;

    // Free a slot at every cycle around the header and check that no write follows the free
    start_test("slot_reuse_race");
    check_race = 1'b1;
    race_slot = 5;
    race_commits = 0;
    for (int delay = 0; delay < 48; delay++) begin
      open_read(race_slot, 300 + delay, 4096);
      race_free_cycle = -1;
      make_payload(payload, 6);
      stream.push_back(entry(TAG_SOF, 32'(SOF_I3)));
      stream.push_back(entry(TAG_DATA, {RCTL_FCP_DATA, 24'h000001}));
      stream.push_back(entry(TAG_DATA, 32'h0000_0002));
      stream.push_back(entry(TAG_DATA, {TYPE_FCP, 24'h880000}));
      stream.push_back(entry(TAG_DATA, 32'h0100_0000));
      stream.push_back(entry(TAG_DATA, {oxid_table[race_slot], 16'h1234}));
      stream.push_back(entry(TAG_DATA, 32'd0));
      foreach (payload[index]) begin
        stream.push_back(entry(TAG_DATA, payload[index]));
      end
      stream.push_back(entry(TAG_EOF, {21'd0, 1'b0, 1'b0, 1'b1, 6'd0, EOF_T}));
      free_request_cycle = cycle + delay;
      wait_idle();
      free_request_cycle = -1;
    end
    $display("  %0d of 48 frames landed before their slot was freed", race_commits);
    if ((race_commits == 0) || (race_commits == 48)) begin
      fail("the sweep never reached both outcomes");
    end
    clear_logs();
    check_race = 1'b0;
    end_test("slot_reuse_race");

    // Reset in mid-frame, then send a frame in the first cycle after reset
    start_test("reset_mid_frame");
    open_read(1, 81, 4096);
    make_payload(payload, 200);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[1], 0), payload);
    wait_cycles(300);
    apply_reset();
    clear_logs();
    open_read(1, 82, 4096);
    make_payload(payload, 40);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[1], 400), payload);
    send_gap();
    end_test("reset_mid_frame");

    // Give no credit for the retried cut EOF of a frame that a core reset began, nor count it
    start_test("core_reset_orphan");
    open_read(1, 83, 4096);
    make_payload(payload, 200);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[1], 0), payload);
    wait_cycles(300);
    apply_reset();
    clear_logs();
    flush();
    stream.push_back(entry(TAG_EOF, {21'd0, 1'b1, 1'b0, 1'b0, 6'd0, EOF_OTHER}));
    send_gap();
    make_payload(payload, 40);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[1], 800), payload);
    send_gap();
    end_test("core_reset_orphan");

    // Give no credit for a frame cut by a flush in its payload, nor for an EOF before the next SOF
    start_test("link_reset_flush");
    open_read(2, 84, 4096);
    make_payload(payload, 60);
    frame = new_frame(RCTL_FCP_DATA, oxid_table[2], 0);
    frame.ending = END_FLUSHED;
    send_frame(frame, payload);
    wait_stream();
    flush();
    stream.push_back(entry(TAG_DATA, 32'h3333_3333));
    stream.push_back(entry(TAG_EOF, {21'd0, 1'b1, 1'b0, 1'b0, 6'd0, EOF_OTHER}));
    expected_cut++;
    send_gap();
    make_payload(payload, 20);
    send_frame(new_frame(RCTL_FCP_DATA, oxid_table[2], 1024), payload);
    send_gap();
    stream.push_back(entry(TAG_EOF, {21'd0, 1'b1, 1'b0, 1'b0, 6'd0, EOF_OTHER}));
    expected_rrdy++;
    expected_cut++;
    send_gap();
    end_test("link_reset_flush");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 400000);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
