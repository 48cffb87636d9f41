// Storage target on the SerDes side

`timescale 1ns/1ps

module fcsa_target
  import fcsa_tb_pkg::*;
(
  input  logic        rx_clk,
  output logic [19:0] rx_data,
  output logic        rx_sigdet,
  input  logic        tx_clk,
  input  logic [19:0] tx_data
);

  typedef struct {
    int          count;
    logic [31:0] sof;
    logic [15:0] eof_kind;
    bit          corrupt_crc;
    bit          read_data;
    bit          cut_by_idle;
    bit          cut_by_sync_loss;
    bit          cut_by_sof;
    int          exchange;
    int          ox_id;
  } frame_t;

  typedef struct {
    int kind;
    int offset;
    int length;
    int modifiers;
    int byte_first;
  } step_t;

  // Settings the tests change
  int          chip_buffers = 4;
  int          peer_credit = 1;
  int          align_offset = 0;
  int          gap_min = 6;
  bit          space_frames = 0;
  int          space_extra_max = 0;
  bit          withhold_rrdy = 0;
  int          hold_commands = 0;
  bit          hold_rsp = 0;
  bit          allow_violations = 1;
  bit          check_seq_id = 1;
  logic [23:0] chip_s_id = 24'h000001;
  logic [23:0] chip_d_id = 24'h000002;
  int          errors = 0;
  bit          verbose = 0;

  // Transmit side (target to chip, rx_clk)
  int          link_state = LINK_LF2;
  bit          link_reset_request = 0;
  frame_t      frames_out[$];
  logic [31:0] words_out[$];
  int          credit = 4;
  int          rrdy_owed = 0;
  int          gap_count = 0;
  int          gap_extra = 0;
  bit          sending = 0;
  frame_t      current;
  int          current_index = 0;
  logic [31:0] current_crc;
  logic        disparity = 1'b0;
  logic [39:0] word_codes;
  bit          second_half = 0;
  logic [19:0] previous_bits = '0;
  longint      chars_sent = 0;
  int          violations_to_send = 0;
  bit          sync_loss_request = 0;
  realtime     sync_loss_ns = 1000.0;
  int          frames_sent = 0;
  int          words_active = 0;
  realtime     rx_period = 18.821;
  realtime     rx_edge_previous = 0;
  int          credit_waits = 0;
  bit          reads_wait_full_credit = 0;

  // Receive side (chip to target, tx_clk)
  logic        rx_disparity = 1'b0;
  bit          in_sync = 0;
  int          good_sets = 0;
  logic [31:0] word_in;
  int          char_position = 0;
  bit          word_is_set = 0;
  logic [31:0] last_set = '0;
  int          set_repeats = 0;
  bit          in_frame_in = 0;
  logic [31:0] frame_in[$];
  logic [31:0] frame_in_sof;
  longint      chars_received = 0;
  longint      frame_in_start = 0;
  int          gap_in = 0;
  bit          gap_counting = 0;
  int          outstanding = 0;
  int          frames_received = 0;
  int          violations_seen = 0;
  int          last_seq_id = 255;
  realtime     first_set_time = -1;
  string       first_set_name = "";
  realtime     tx_edge_previous = 0;
  realtime     word_start_time = 0;
  realtime     tx_period = 18.824;

  // Counts of primitive sequences and signals seen from the chip
  int          seen_lr = 0;
  int          seen_lrr = 0;
  int          seen_nos = 0;
  int          seen_ols = 0;
  int          seen_rrdy = 0;
  int          seen_idle_after_set = 0;

  // Credit return measurement
  realtime     eof_times[$];
  realtime     credit_worst = 0;
  int          credit_samples = 0;
  bit          credit_measure = 0;

  // Line rate measurement, as character indexes
  longint      receive_frame_start[$];
  longint      receive_frame_end[$];
  bit          receive_frame_counted[$];
  longint      transmit_frame_start[$];
  longint      transmit_frame_end[$];
  bit          transmit_frame_counted[$];

  // Exchanges seen as FCP_CMND
  int          exchange_count = 0;
  int          commands_seen = 0;
  int          ex_ox_id[int];
  int          ex_rx_id[int];
  int          ex_rx_id_recorded[int];
  int          ex_tag[int];
  int          ex_fcp_dl[int];
  bit          ex_read[int];
  bit          ex_write[int];
  int          ex_burst_start[$];
  int          ex_burst_length[$];
  int          ex_burst_exchange[$];
  int          ex_burst_next[int];
  int          ex_burst_sequence[int];
  int          ex_bursts_done[int];
  int          ex_bursts_valid[int];
  bit          ex_burst_active[int];
  bit          ex_steps_done[int];
  bit          ex_forgotten[int];
  int          ox_to_exchange[int];
  int          tag_ox_id[int];
  int          tag_exchange[int];
  int          read_frames_queued = 0;
  int          read_frames_left = 0;

  // An FCP_CMND may not take the slot of this OX_ID while one of its frames is being sent
  int          reuse_watch_ox_id = -1;

  // Plans of the exchanges, by tag
  step_t       step_pool[$];
  int          plan_first[int];
  int          plan_count[int];
  logic [7:0]  extra_bytes[$];

  // Errors
  function automatic void fail(string text);
    errors++;
    $display("[%0t] target: ERROR %s", $realtime, text);
  endfunction

  // Character encoding
  function automatic logic [9:0] encode(logic [7:0] value, logic control);
    logic [10:0] entry;
    entry = encode_char(value, control, disparity);
    disparity = entry[10];
    return entry[9:0];
  endfunction

  function automatic logic [39:0] encode_word(logic [31:0] word, logic ordered_set);
    logic [39:0] codes;
    for (int index = 0; index < 4; index++)
      codes[10*index +: 10] = encode(word[31 - 8*index -: 8], ordered_set && index == 0);
    return codes;
  endfunction

  // Sequence sent in each link state
  function automatic logic [31:0] state_word();
    case (link_state)
      LINK_LR1: return OS_LR;
      LINK_LR2: return OS_LRR;
      LINK_OL1: return OS_OLS;
      LINK_LF2: return OS_NOS;
      default: return OS_IDLE;
    endcase
  endfunction

  function automatic bit frame_may_start();
    if (link_state != LINK_ACTIVE || frames_out.size() == 0)
      return 0;
    if (credit == 0) begin
      credit_waits++;
      return 0;
    end
    if (reads_wait_full_credit && frames_out[0].read_data && credit < chip_buffers)
      return 0;
    if (gap_count < gap_min + gap_extra)
      return 0;
    if (space_frames && credit < chip_buffers)
      return 0;
    return 1;
  endfunction

  // Take the next frame from the queue; returns its SOF
  function automatic logic [31:0] start_frame();
    current = frames_out.pop_front();
    current_index = 0;
    current_crc = 32'hFFFF_FFFF;
    sending = 1;
    credit--;
    frames_sent++;
    if (current.read_data) begin
      read_frames_left--;
      reads_wait_full_credit = 0;
    end
    return current.sof;
  endfunction

  // Pick the next word to send; returns {ordered set flag, word}
  function automatic logic [32:0] next_word();
    logic [31:0] word;
    if (sending) begin
      if (current_index < current.count) begin
        // An IDLE, or the next frame's SOF with no gap, cuts the frame, and the rest of it
        // is never sent
        if (current_index == 7 && (current.cut_by_idle || current.cut_by_sof)) begin
          bit by_sof;
          by_sof = current.cut_by_sof;
          for (int index = current_index; index < current.count; index++)
            void'(words_out.pop_front());
          sending = 0;
          gap_count = 1;
          if (by_sof && frames_out.size() > 0 && credit > 0)
            return {1'b1, start_frame()};
          return {1'b1, OS_IDLE};
        end
        word = words_out.pop_front();
        current_crc = crc32_word(current_crc, word);
        current_index++;
        if (current_index == 8 && current.cut_by_sync_loss) begin
          current.cut_by_sync_loss = 0;
          sync_loss_request = 1;
        end
        return {1'b0, word};
      end
      if (current_index == current.count) begin
        current_index++;
        word = ~current_crc;
        if (current.corrupt_crc)
          word ^= 32'h0001_0000;
        return {1'b0, word};
      end
      sending = 0;
      gap_count = 0;
      gap_extra = space_frames ? $urandom_range(space_extra_max, 0) : 0;
      return {1'b1, eof_word(current.eof_kind, disparity)};
    end

    if (link_reset_request && link_state == LINK_ACTIVE) begin
      link_reset_request = 0;
      enter_state(LINK_LR1);
    end

    if (frame_may_start())
      return {1'b1, start_frame()};

    if (link_state == LINK_ACTIVE) begin
      gap_count++;
      if (rrdy_owed > 0 && !withhold_rrdy) begin
        rrdy_owed--;
        outstanding--;
        return {1'b1, OS_R_RDY};
      end
      return {1'b1, OS_IDLE};
    end
    return {1'b1, state_word()};
  endfunction

  // A primitive sequence can be acted on some words after it is recognized, as a slower
  // port would
  int          response_delay_words = 0;
  int          delay_left = 0;
  logic [31:0] delayed_word;

  // Serializer toward the chip, driven at the falling edge of rx_clk
  always @(negedge rx_clk) begin
    logic [32:0] choice;
    logic [19:0] bits;
    logic [39:0] stream;
    if (!second_half) begin
      words_active++;
      if (delay_left > 0) begin
        delay_left--;
        if (delay_left == 0)
          sequence_event(delayed_word);
      end
      choice = next_word();
      word_codes = encode_word(choice[31:0], choice[32]);
      if (choice[32] && sending && current_index == 0)
        note_frame_start();
      if (choice[32] && is_eof(choice[31:0]))
        note_frame_end();
      bits = word_codes[19:0];
    end else begin
      bits = word_codes[39:20];
    end
    if (violations_to_send > 0) begin
      bits = 20'h00000;
      violations_to_send--;
    end
    second_half = !second_half;
    chars_sent += 2;
    stream = {bits, previous_bits};
    rx_data <= stream[20 - align_offset +: 20];
    previous_bits = bits;
  end

  function automatic void note_frame_start();
    receive_frame_start.push_back(chars_sent);
    receive_frame_end.push_back(-1);
    receive_frame_counted.push_back(current.read_data);
  endfunction

  // The EOF's last bit is sampled at the rising edge after this falling edge, or one
  // clock later when the bit alignment pushes it into the next bus word.
  function automatic void note_frame_end();
    realtime half;
    half = 0.5 * rx_period;
    receive_frame_end[receive_frame_end.size() - 1] = chars_sent + 4;
    if (credit_measure)
      eof_times.push_back($realtime + rx_period + half + (align_offset > 0 ? rx_period : 0));
  endfunction

  always @(posedge rx_clk) begin
    if (rx_edge_previous > 0)
      rx_period = $realtime - rx_edge_previous;
    rx_edge_previous = $realtime;
  end

  // Link state changes
  function automatic void enter_state(int state);
    if (state == link_state)
      return;
    if (verbose)
      $display("[%0t] target: link %s -> %s", $realtime, link_state_name(link_state),
               link_state_name(state));
    if (state == LINK_LR1 || state == LINK_LR2) begin
      credit = chip_buffers;
      rrdy_owed = 0;
      outstanding = 0;
      eof_times.delete();
    end
    if (state == LINK_ACTIVE) begin
      gap_count = 0;
      words_active = 0;
    end
    link_state = state;
  endfunction

  function automatic void sequence_event(logic [31:0] word);
    case (link_state)
      LINK_ACTIVE:
        case (word)
          OS_NOS: enter_state(LINK_OL1);
          OS_OLS: enter_state(LINK_LR1);
          OS_LR: enter_state(LINK_LR2);
          default: ;
        endcase
      LINK_LR1:
        case (word)
          OS_LRR: enter_state(LINK_LR3);
          OS_LR: enter_state(LINK_LR2);
          OS_NOS: enter_state(LINK_OL1);
          default: ;
        endcase
      // OLS in LR2 and LR3 restarts the link reset, as in FC-FS
      LINK_LR2:
        case (word)
          OS_LRR: enter_state(LINK_LR3);
          OS_NOS: enter_state(LINK_OL1);
          OS_OLS: enter_state(LINK_LR1);
          default: ;
        endcase
      LINK_LR3:
        case (word)
          OS_LR: enter_state(LINK_LR2);
          OS_NOS: enter_state(LINK_OL1);
          OS_OLS: enter_state(LINK_LR1);
          default: ;
        endcase
      LINK_OL1:
        case (word)
          OS_LR: enter_state(LINK_LR2);
          OS_OLS: enter_state(LINK_LR1);
          default: ;
        endcase
      LINK_LF2:
        case (word)
          OS_OLS: enter_state(LINK_LR1);
          OS_LR: enter_state(LINK_LR2);
          OS_NOS: enter_state(LINK_OL1);
          default: ;
        endcase
      default: ;
    endcase
  endfunction

  // tx_data changes at the falling edge of tx_clk and is sampled at the rising edge
  realtime tx_fall_time = 0;
  always @(negedge tx_clk)
    tx_fall_time = $realtime;

  // Deserializer from the chip, at the rising edge of tx_clk
  always @(posedge tx_clk) begin
    if (tx_edge_previous > 0)
      tx_period = $realtime - tx_edge_previous;
    tx_edge_previous = $realtime;
    receive_char(tx_data[9:0]);
    receive_char(tx_data[19:10]);
  end

  function automatic void code_violation(string text);
    violations_seen++;
    if (!allow_violations)
      fail($sformatf("code violation from the chip: %s", text));
    if (in_sync && verbose)
      $display("[%0t] target: sync lost (%s)", $realtime, text);
    in_sync = 0;
    good_sets = 0;
    last_set = '0;
    set_repeats = 0;
    char_position = 0;
    in_frame_in = 0;
    gap_counting = 0;
    enter_state(LINK_LF2);
  endfunction

  function automatic void receive_char(logic [9:0] code);
    logic [12:0] entry;
    logic [7:0] value;
    logic control;
    entry = DECODE_TABLE[code];
    chars_received++;

    // Out of sync, a character legal only at the other disparity sets the running
    // disparity, as a SerDes does on its comma. Flipping on every error can otherwise lock
    // onto the wrong disparity for good.
    if (!in_sync && !entry[9 + rx_disparity] && entry[9 + !rx_disparity])
      rx_disparity = !rx_disparity;
    if (!entry[9 + rx_disparity]) begin
      code_violation($sformatf("code 'h%03x at RD%s", code, rx_disparity ? "+" : "-"));
      rx_disparity = !rx_disparity;
      return;
    end
    value = entry[7:0];
    control = entry[8];
    rx_disparity = entry[11 + rx_disparity];
    if (control) begin
      if (value != K28_5) begin
        code_violation("control character other than K28.5");
        return;
      end
      if (char_position != 0 && in_sync)
        fail($sformatf("K28.5 at character %0d of a word", char_position));
      char_position = 0;
      word_is_set = 1;
      word_start_time = tx_fall_time;
    end else if (char_position == 0) begin
      word_is_set = 0;
    end
    word_in[31 - 8*char_position -: 8] = value;
    char_position++;
    if (char_position == 4) begin
      char_position = 0;
      receive_word(word_in, word_is_set);
    end
  endfunction

  function automatic void receive_word(logic [31:0] word, bit ordered_set);
    string name;
    if (!in_sync) begin
      if (!ordered_set || ordered_set_name(word) == "") begin
        good_sets = 0;
        return;
      end
      good_sets++;
      if (good_sets < 3)
        return;
      in_sync = 1;
      if (verbose)
        $display("[%0t] target: sync acquired", $realtime);
    end

    if (!ordered_set) begin
      if (in_frame_in)
        frame_in.push_back(word);
      else if (!allow_violations)
        fail($sformatf("data word 'h%08x outside a frame", word));
      return;
    end

    name = ordered_set_name(word);
    if (name == "") begin
      code_violation($sformatf("unknown ordered set 'h%08x", word));
      return;
    end
    if (first_set_time < 0) begin
      first_set_time = word_start_time;
      first_set_name = name;
    end
    if (in_frame_in && !is_eof(word)) begin
      fail($sformatf("%s inside a frame from the chip", name));
      in_frame_in = 0;
    end

    if (word == last_set)
      set_repeats++;
    else
      set_repeats = 1;
    last_set = word;

    case (name)
      "IDLE": begin
        if (set_repeats == 1)
          seen_idle_after_set++;
        if (link_state == LINK_LR2 || link_state == LINK_LR3)
          enter_state(LINK_ACTIVE);
        gap_in++;
      end
      "R_RDY": begin
        seen_rrdy++;
        gap_in++;
        receive_rrdy();
      end
      "SOFi3", "SOFn3": begin
        if (gap_counting && gap_in < 6)
          fail($sformatf("only %0d primitive signals before a frame from the chip", gap_in));
        if (outstanding >= peer_credit)
          fail($sformatf("frame sent with %0d frames awaiting R_RDY and PEER_BB_CREDIT %0d",
                         outstanding, peer_credit));
        outstanding++;
        in_frame_in = 1;
        frame_in.delete();
        frame_in_sof = word;
        frame_in_start = chars_received - 4;
      end
      "EOFn", "EOFt", "EOFa": begin
        if (!in_frame_in) begin
          if (!allow_violations)
            fail("EOF outside a frame from the chip");
        end else begin
          in_frame_in = 0;
          receive_frame(word);
        end
        gap_in = 0;
        gap_counting = 1;
      end
      default: begin
        if (set_repeats == 3) begin
          case (name)
            "LR": seen_lr++;
            "LRR": seen_lrr++;
            "NOS": seen_nos++;
            "OLS": seen_ols++;
            default: ;
          endcase
          if (response_delay_words == 0) begin
            sequence_event(word);
          end else begin
            delayed_word = word;
            delay_left = response_delay_words;
          end
        end
        gap_counting = 0;
      end
    endcase
  endfunction

  // The time runs from the rising edge of rx_clk that samples the EOF's last character
  // to the falling edge of tx_clk at which tx_data starts to carry the R_RDY.
  function automatic void receive_rrdy();
    realtime latency;
    credit++;
    if (credit > chip_buffers) begin
      if (link_state == LINK_ACTIVE && words_active > 64)
        fail("R_RDY from the chip with no frame awaiting it");
      credit = chip_buffers;
    end
    if (eof_times.size() > 0) begin
      latency = word_start_time - eof_times.pop_front();
      credit_samples++;
      if (latency > credit_worst)
        credit_worst = latency;
    end
  endfunction

  // Frames from the chip
  function automatic void receive_frame(logic [31:0] eof);
    logic [31:0] crc;
    int words;
    frames_received++;
    rrdy_owed++;
    words = frame_in.size();
    transmit_frame_start.push_back(frame_in_start);
    transmit_frame_end.push_back(chars_received);
    transmit_frame_counted.push_back(0);
    if (words < 7) begin
      fail($sformatf("frame of %0d words from the chip", words));
      return;
    end
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < words - 1; index++)
      crc = crc32_word(crc, frame_in[index]);
    if (~crc != frame_in[words - 1]) begin
      fail($sformatf("bad CRC on a frame from the chip: 'h%08x, expected 'h%08x",
                     frame_in[words - 1], ~crc));
      return;
    end
    if (frame_in[0][23:0] != chip_d_id || frame_in[1][23:0] != chip_s_id)
      fail($sformatf("D_ID 'h%06x S_ID 'h%06x, expected 'h%06x and 'h%06x",
                     frame_in[0][23:0], frame_in[1][23:0], chip_d_id, chip_s_id));
    if (frame_in[1][31:24] != 0 || frame_in[2][31:24] != TYPE_FCP || frame_in[3][23:16] != 0)
      fail($sformatf("CS_CTL, TYPE or DF_CTL wrong: 'h%08x 'h%08x 'h%08x", frame_in[1],
                     frame_in[2], frame_in[3]));
    case (frame_in[0][31:24])
      R_CTL_CMND: receive_command(eof);
      R_CTL_DATA: begin
        transmit_frame_counted[transmit_frame_counted.size() - 1] = 1;
        receive_write_data(eof);
      end
      default: fail($sformatf("frame with R_CTL 'h%02x from the chip", frame_in[0][31:24]));
    endcase
  endfunction

  function automatic void check_sequence_id(logic [7:0] seq_id);
    if (check_seq_id && last_seq_id >= 0 && seq_id != 8'(last_seq_id + 1))
      fail($sformatf("SEQ_ID %0d after %0d", seq_id, last_seq_id));
    last_seq_id = seq_id;
  endfunction

  function automatic void receive_command(logic [31:0] eof);
    int exchange;
    logic [31:0] control;
    int tag;
    int ox_id;
    int slot;
    if (frame_in.size() != 6 + 8 + 1)
      fail($sformatf("FCP_CMND with %0d payload words", frame_in.size() - 7));
    if (frame_in[2][23:0] != F_CTL_CMND || frame_in[3][15:0] != 0 || frame_in[4][15:0] != 16'hFFFF
        || frame_in[5] != 0)
      fail($sformatf("FCP_CMND header: F_CTL 'h%06x SEQ_CNT %0d RX_ID 'h%04x parameter 'h%08x",
                     frame_in[2][23:0], frame_in[3][15:0], frame_in[4][15:0], frame_in[5]));
    if (frame_in_sof != OS_SOFI3 || eof[15:0] != 16'h7575)
      fail("FCP_CMND delimiters are not SOFi3 and EOFt");
    check_sequence_id(frame_in[3][31:24]);

    control = frame_in[6 + 2];
    tag = {frame_in[6 + 3][15:0], frame_in[6 + 4][31:16]};
    ox_id = frame_in[4][31:16];
    if (expected_command.exists(tag)) begin
      for (int index = 0; index < 8; index++)
        if (frame_in[6 + index] != expected_command[tag][255 - 32*index -: 32])
          fail($sformatf("FCP_CMND of tag %0d: payload word %0d is 'h%08x, expected 'h%08x", tag,
                         index, frame_in[6 + index], expected_command[tag][255 - 32*index -: 32]));
    end
    ox_id = frame_in[4][31:16];
    slot = ox_id & 7;
    if (sending && current.ox_id == reuse_watch_ox_id && (reuse_watch_ox_id & 7) == slot)
      fail($sformatf("FCP_CMND OX_ID 'h%04x takes slot %0d while a frame of OX_ID 'h%04x is still arriving",
                     ox_id, slot, reuse_watch_ox_id));
    if (!plan_first.exists(tag)) begin
      fail($sformatf("FCP_CMND OX_ID 'h%04x with tag %0d that no command carried: %08x %08x %08x %08x %08x %08x %08x %08x",
                     ox_id, tag, frame_in[6], frame_in[7], frame_in[8], frame_in[9], frame_in[10],
                     frame_in[11], frame_in[12], frame_in[13]));
      return;
    end
    if (tag_exchange.exists(tag)) begin
      fail($sformatf("second FCP_CMND for tag %0d", tag));
      return;
    end
    if (ox_to_exchange.exists(ox_id) && !ex_forgotten[ox_to_exchange[ox_id]]
        && !ex_steps_done[ox_to_exchange[ox_id]])
      fail($sformatf("OX_ID 'h%04x reused while its exchange is open", ox_id));

    exchange = exchange_count++;
    commands_seen++;
    ex_ox_id[exchange] = ox_id;
    ex_rx_id[exchange] = 16'h1000 + (exchange & 16'h0FFF);
    ex_rx_id_recorded[exchange] = 16'hFFFF;
    ex_tag[exchange] = tag;
    ex_fcp_dl[exchange] = frame_in[6 + 7];
    ex_read[exchange] = control[1] && !control[0];
    ex_write[exchange] = control[0] && !control[1];
    ex_burst_next[exchange] = 0;
    ex_bursts_done[exchange] = 0;
    ex_bursts_valid[exchange] = 0;
    ex_burst_active[exchange] = 0;
    ex_steps_done[exchange] = 0;
    ex_forgotten[exchange] = 0;
    ox_to_exchange[ox_id] = exchange;
    tag_ox_id[tag] = ox_id;
    tag_exchange[tag] = exchange;
    if (verbose)
      $display("[%0t] target: FCP_CMND tag %0d OX_ID 'h%04x FCP_DL %0d", $realtime, tag, ox_id,
               ex_fcp_dl[exchange]);
  endfunction

  function automatic void receive_write_data(logic [31:0] eof);
    int exchange;
    int ox_id;
    int offset;
    int length;
    int fill;
    bit last;
    ox_id = frame_in[4][31:16];
    if (!ox_to_exchange.exists(ox_id)) begin
      fail($sformatf("FCP_DATA with unknown OX_ID 'h%04x", ox_id));
      return;
    end
    exchange = ox_to_exchange[ox_id];
    offset = frame_in[5];
    fill = frame_in[2][1:0];
    length = 4 * (frame_in.size() - 7) - fill;
    last = frame_in[2][23:0] == (F_CTL_DATA_LAST | 24'(fill));
    if (!ex_write[exchange] || ex_burst_start.size() == 0) begin
      fail($sformatf("FCP_DATA for OX_ID 'h%04x with no FCP_XFER_RDY accepted", ox_id));
      return;
    end
    if (ex_burst_exchange[0] != exchange) begin
      fail($sformatf("FCP_DATA for OX_ID 'h%04x while the burst of OX_ID 'h%04x is due", ox_id,
                     ex_ox_id[ex_burst_exchange[0]]));
      return;
    end
    if (!ex_burst_active[exchange]) begin
      ex_burst_active[exchange] = 1;
      ex_burst_next[exchange] = ex_burst_start[0];
      ex_burst_sequence[exchange] = 0;
      check_sequence_id(frame_in[3][31:24]);
      if (frame_in_sof != OS_SOFI3)
        fail("first frame of a burst does not start with SOFi3");
    end else if (frame_in_sof != OS_SOFN3) begin
      fail("later frame of a burst does not start with SOFn3");
    end
    if (offset != ex_burst_next[exchange] || frame_in[3][15:0] != ex_burst_sequence[exchange])
      fail($sformatf("FCP_DATA at offset %0d SEQ_CNT %0d, expected %0d and %0d", offset,
                     frame_in[3][15:0], ex_burst_next[exchange], ex_burst_sequence[exchange]));
    if (frame_in[4][15:0] != ex_rx_id_recorded[exchange])
      fail($sformatf("FCP_DATA RX_ID 'h%04x, expected 'h%04x", frame_in[4][15:0],
                     ex_rx_id_recorded[exchange]));
    if (length > 1024 || length <= 0)
      fail($sformatf("FCP_DATA of %0d bytes", length));
    for (int index = 0; index < length + fill; index++) begin
      logic [7:0] expected;
      logic [7:0] seen;
      seen = frame_in[6 + index / 4][31 - 8*(index % 4) -: 8];
      expected = index < length ? data_pattern(ex_tag[exchange], offset + index) : 8'h00;
      if (seen != expected) begin
        fail($sformatf("write data of OX_ID 'h%04x at byte %0d is 'h%02x, expected 'h%02x",
                       ox_id, offset + index, seen, expected));
        break;
      end
    end
    ex_burst_next[exchange] = offset + length;
    ex_burst_sequence[exchange]++;
    if (offset + length == ex_burst_start[0] + ex_burst_length[0]) begin
      if (!last || eof[15:0] != 16'h7575)
        fail("last frame of a burst lacks the last F_CTL or EOFt");
      ex_burst_active[exchange] = 0;
      ex_bursts_done[exchange]++;
      void'(ex_burst_start.pop_front());
      void'(ex_burst_length.pop_front());
      void'(ex_burst_exchange.pop_front());
    end else if (last || eof[15:0] != 16'hD5D5) begin
      fail("frame inside a burst carries the last F_CTL or no EOFn");
    end
  endfunction

  // Frames toward the chip
  task automatic queue_frame(int exchange, logic [7:0] r_ctl, int ox_id, int offset,
                             logic [31:0] payload[$], int modifiers, bit read_data,
                             bit accepted = 1);
    frame_t frame;
    logic [15:0] rx_id;
    frame.count = 6 + payload.size();
    frame.sof = r_ctl == R_CTL_DATA ? OS_SOFN3 : OS_SOFI3;
    frame.eof_kind = (modifiers & MOD_EOFA) != 0 ? 16'hF5F5
                   : (modifiers & MOD_EOF_D21_4) != 0 ? 16'h9595
                   : (r_ctl == R_CTL_DATA ? 16'hD5D5 : 16'h7575);
    frame.corrupt_crc = (modifiers & MOD_BAD_CRC) != 0;
    frame.cut_by_idle = (modifiers & MOD_CUT_BY_IDLE) != 0;
    frame.cut_by_sync_loss = (modifiers & MOD_CUT_BY_SYNC_LOSS) != 0;
    frame.cut_by_sof = (modifiers & MOD_CUT_BY_SOF) != 0;
    frame.read_data = read_data;
    frame.exchange = exchange;
    frame.ox_id = ox_id;

    // Record the RX_ID as the chip does, from the first matched frame with a good end
    rx_id = ex_rx_id[exchange];
    if ((modifiers & MOD_OTHER_RX_ID) != 0)
      rx_id ^= 16'h0A0A;
    if ((modifiers & MOD_NO_RX_ID) != 0)
      rx_id = 16'hFFFF;
    if (accepted && rx_id != 16'hFFFF && ex_rx_id_recorded[exchange] == 16'hFFFF
        && (modifiers & (MOD_BAD_CRC | MOD_STALE_OX_ID | MOD_EOFA | MOD_EOF_D21_4
                         | MOD_CUT_BY_IDLE | MOD_CUT_BY_SYNC_LOSS | MOD_CUT_BY_SOF)) == 0)
      ex_rx_id_recorded[exchange] = rx_id;

    words_out.push_back({r_ctl, chip_s_id});
    words_out.push_back({8'h00, chip_d_id});
    words_out.push_back({TYPE_FCP, r_ctl == R_CTL_DATA ? 24'h800008 : 24'h990000});
    words_out.push_back({8'h01, 8'h00, 16'h0000});
    words_out.push_back({16'(ox_id), rx_id});
    words_out.push_back(r_ctl == R_CTL_DATA ? 32'(offset) : 32'h0);
    foreach (payload[index])
      words_out.push_back(payload[index]);
    frames_out.push_back(frame);
    if (read_data) begin
      read_frames_queued++;
      read_frames_left++;
    end
  endtask

  task automatic send_data(int exchange, int offset, int length, int modifiers);
    logic [31:0] payload[$];
    int tag;
    int ox_id;
    tag = (modifiers & MOD_OTHER_DATA) != 0 ? ex_tag[exchange] ^ 8'h55 : ex_tag[exchange];
    ox_id = (modifiers & MOD_STALE_OX_ID) != 0 ? ((ex_ox_id[exchange] - 8) & 16'hFFFF)
                                                : ex_ox_id[exchange];
    for (int index = 0; index < length; index += 4)
      payload.push_back({data_pattern(tag, offset + index), data_pattern(tag, offset + index + 1),
                         data_pattern(tag, offset + index + 2),
                         data_pattern(tag, offset + index + 3)});
    queue_frame(exchange, R_CTL_DATA, ox_id, offset, payload, modifiers,
                (modifiers & (MOD_STALE_OX_ID | MOD_BAD_CRC | MOD_EOFA | MOD_EOF_D21_4
                              | MOD_CUT_BY_IDLE | MOD_CUT_BY_SYNC_LOSS | MOD_CUT_BY_SOF)) == 0);
  endtask

  function automatic bit transfer_valid(int exchange, int offset, int length);
    int fcp_dl;
    fcp_dl = ex_fcp_dl[exchange];
    if (offset % 4 != 0 || length <= 0 || offset + length > fcp_dl)
      return 0;
    if (length % 4 != 0 && offset + length != fcp_dl)
      return 0;
    return ex_bursts_done[exchange] == ex_bursts_valid[exchange];
  endfunction

  task automatic send_transfer_ready(int exchange, int offset, int length, int modifiers);
    logic [31:0] payload[$];
    bit accepted;
    payload.push_back(offset);
    payload.push_back(length);
    payload.push_back(0);
    accepted = transfer_valid(exchange, offset, length)
               && (modifiers & (MOD_BAD_CRC | MOD_EOFA | MOD_EOF_D21_4)) == 0;
    if (accepted) begin
      ex_bursts_valid[exchange]++;
      ex_burst_start.push_back(offset);
      ex_burst_length.push_back(length);
      ex_burst_exchange.push_back(exchange);
    end
    queue_frame(exchange, R_CTL_XFER_RDY, ex_ox_id[exchange], 0, payload, modifiers, 0,
                accepted);
  endtask

  task automatic send_response(int exchange, int byte_first, int length, int modifiers,
                               bit from_extra);
    logic [31:0] payload[$];
    for (int index = 0; index < length; index += 4) begin
      logic [31:0] word;
      for (int part = 0; part < 4; part++)
        word[31 - 8*part -: 8] = from_extra ? extra_bytes[byte_first + index + part]
                                            : BYTE_POOL[byte_first + index + part];
      payload.push_back(word);
    end
    queue_frame(exchange, R_CTL_RSP,
                (modifiers & MOD_STALE_OX_ID) != 0 ? ((ex_ox_id[exchange] - 8) & 16'hFFFF)
                                                   : ex_ox_id[exchange],
                0, payload, modifiers, 0);
  endtask

  // Plans
  function automatic void plan_case(int tag, int case_number);
    plan_first[tag] = step_pool.size();
    plan_count[tag] = CASE_STEP_COUNT[case_number];
    for (int index = 0; index < CASE_STEP_COUNT[case_number]; index++) begin
      step_t step;
      int source;
      source = CASE_STEP_FIRST[case_number] + index;
      step.kind = STEP_KIND[source];
      step.offset = STEP_OFFSET[source];
      step.length = STEP_LENGTH[source];
      step.modifiers = STEP_MODIFIERS[source];
      step.byte_first = STEP_BYTE_FIRST[source];
      step_pool.push_back(step);
    end
  endfunction

  function automatic void plan_begin(int tag);
    plan_first[tag] = step_pool.size();
    plan_count[tag] = 0;
  endfunction

  function automatic void plan_add(int tag, int kind, int offset, int length, int modifiers,
                                   int byte_first);
    step_t step;
    step.kind = kind;
    step.offset = offset;
    step.length = length;
    step.modifiers = modifiers;
    step.byte_first = byte_first;
    step_pool.push_back(step);
    plan_count[tag]++;
  endfunction

  // Split a read into frames of the given sizes, in a random order
  function automatic void plan_read(int tag, int fcp_dl, int sizes[$], int rsp_case);
    int offsets[$];
    int lengths[$];
    int position;
    int index;
    position = 0;
    index = 0;
    plan_begin(tag);
    while (position < fcp_dl) begin
      int size;
      size = sizes[index % sizes.size()];
      if (size > fcp_dl - position)
        size = fcp_dl - position;
      offsets.push_back(position);
      lengths.push_back(size);
      position += size;
      index++;
    end
    for (int shuffle = offsets.size() - 1; shuffle > 0; shuffle--) begin
      int other;
      int keep;
      other = $urandom_range(shuffle, 0);
      keep = offsets[shuffle];
      offsets[shuffle] = offsets[other];
      offsets[other] = keep;
      keep = lengths[shuffle];
      lengths[shuffle] = lengths[other];
      lengths[other] = keep;
    end
    foreach (offsets[frame])
      plan_add(tag, STEP_DATA, offsets[frame], lengths[frame], 0, 0);
    add_case_response(tag, rsp_case);
  endfunction

  function automatic void plan_write(int tag, int fcp_dl, int burst, int rsp_case);
    plan_begin(tag);
    for (int offset = 0; offset < fcp_dl; offset += burst) begin
      plan_add(tag, STEP_XFER_RDY, offset, offset + burst > fcp_dl ? fcp_dl - offset : burst, 0,
               0);
      plan_add(tag, STEP_WAIT_BURST, 0, 0, 0, 0);
    end
    add_case_response(tag, rsp_case);
  endfunction

  function automatic void add_case_response(int tag, int case_number);
    for (int index = 0; index < CASE_STEP_COUNT[case_number]; index++) begin
      int source;
      source = CASE_STEP_FIRST[case_number] + index;
      if (STEP_KIND[source] == STEP_RSP)
        plan_add(tag, STEP_RSP, 0, STEP_LENGTH[source], 0, STEP_BYTE_FIRST[source]);
    end
  endfunction

  // Run each exchange's plan once its FCP_CMND has arrived. A held group starts its writes
  // first, so that their FCP_XFER_RDYs go ahead of the read data.
  bit release_writes_first = 0;
  int started = 0;

  initial begin
    forever begin
      @(negedge rx_clk);
      if (started >= exchange_count || commands_seen < hold_commands)
        continue;
      if (release_writes_first)
        for (int exchange = started; exchange < exchange_count; exchange++)
          if (ex_write[exchange])
            start_exchange(exchange);
      for (int exchange = started; exchange < exchange_count; exchange++)
        if (!release_writes_first || !ex_write[exchange])
          start_exchange(exchange);
      started = exchange_count;
    end
  end

  task automatic start_exchange(int exchange);
    fork
      run_exchange(exchange);
    join_none
  endtask

  task automatic run_exchange(int exchange);
    int tag;
    tag = ex_tag[exchange];
    for (int index = 0; index < plan_count[tag]; index++) begin
      step_t step;
      step = step_pool[plan_first[tag] + index];
      if (ex_forgotten[exchange])
        return;
      case (step.kind)
        STEP_DATA: send_data(exchange, step.offset, step.length, step.modifiers);
        STEP_XFER_RDY: send_transfer_ready(exchange, step.offset, step.length, step.modifiers);
        STEP_WAIT_BURST:
          while (!ex_forgotten[exchange] && ex_bursts_done[exchange] < ex_bursts_valid[exchange])
            @(negedge rx_clk);
        STEP_RSP: begin
          while (!ex_forgotten[exchange] && hold_rsp && read_frames_left > 0)
            @(negedge rx_clk);
          if (!ex_forgotten[exchange])
            send_response(exchange, step.byte_first, step.length, step.modifiers, 0);
        end
        default: fail($sformatf("unknown plan step %0d", step.kind));
      endcase
    end
    ex_steps_done[exchange] = 1;
  endtask

  // Forget every exchange, as the chip does in a core reset
  function automatic void forget_exchanges();
    foreach (ex_forgotten[exchange])
      ex_forgotten[exchange] = 1;
    frames_out.delete();
    words_out.delete();
    ex_burst_start.delete();
    ex_burst_length.delete();
    ex_burst_exchange.delete();
    read_frames_left = 0;
    last_seq_id = 255;
  endfunction

  // Drop frames not yet started, keeping the link as it is
  function automatic void drop_queued_frames();
    frames_out.delete();
    words_out.delete();
    read_frames_left = 0;
  endfunction

  function automatic int open_exchanges();
    int count;
    count = 0;
    foreach (ex_steps_done[exchange])
      if (!ex_steps_done[exchange] && !ex_forgotten[exchange])
        count++;
    return count;
  endfunction

  // Line rate over the sustained phase of one direction
  function automatic real line_rate(longint starts[$], longint ends[$], bit counted[$]);
    longint first;
    longint last;
    longint useful;
    int frames;
    first = -1;
    last = -1;
    foreach (starts[index])
      if (counted[index] && ends[index] > 0) begin
        if (first < 0)
          first = starts[index];
        last = ends[index];
      end
    if (first < 0 || last <= first)
      return 0.0;
    useful = 0;
    frames = 0;
    foreach (starts[index])
      if (starts[index] >= first && ends[index] <= last && ends[index] > 0) begin
        useful += ends[index] - starts[index];
        if (starts[index] > first)
          useful += 24;
        frames++;
      end
    if (verbose)
      $display("target: %0d frames over %0d characters, %0d in frames or their gaps", frames,
               last - first, useful);
    return 100.0 * real'(useful) / real'(last - first);
  endfunction

  function automatic real receive_line_rate();
    return line_rate(receive_frame_start, receive_frame_end, receive_frame_counted);
  endfunction

  function automatic real transmit_line_rate();
    return line_rate(transmit_frame_start, transmit_frame_end, transmit_frame_counted);
  endfunction

  function automatic void clear_line_rate();
    receive_frame_start.delete();
    receive_frame_end.delete();
    receive_frame_counted.delete();
    transmit_frame_start.delete();
    transmit_frame_end.delete();
    transmit_frame_counted.delete();
  endfunction

  // Drop the signal detect for a while in the middle of a frame
  initial begin
    forever begin
      @(negedge rx_clk);
      if (!sync_loss_request)
        continue;
      sync_loss_request = 0;
      rx_sigdet = 1'b0;
      #(sync_loss_ns);
      rx_sigdet = 1'b1;
    end
  end

  // Put the link into a state, as a peer does on its own
  function automatic void force_state(int state);
    enter_state(state);
  endfunction

  // FCP_CMND payloads that the emulator sent, by tag
  logic [255:0] expected_command[int];

  function automatic void expect_command(int tag, bit rddata, bit wrdata, int fcp_dl,
                                         int opcode);
    logic [255:0] payload;
    payload = '0;
    payload[255 - 88 -: 8] = {6'b0, rddata, wrdata};
    payload[255 - 96 -: 8] = 8'(opcode);
    payload[255 - 112 -: 32] = 32'(tag);
    payload[255 - 152 -: 16] = 16'(fcp_dl / 512);
    payload[31:0] = 32'(fcp_dl);
    expected_command[tag] = payload;
  endfunction

  initial begin
    rx_data = '0;
    rx_sigdet = 1'b1;
  end

endmodule
