// Emulator bus model and output scoreboard

`timescale 1ns/1ps

module fcsa_emulator
  import fcsa_tb_pkg::*;
(
  input  logic       emu_clk,
  output logic [7:0] emu_in_data,
  output logic       emu_in_valid,
  input  logic       emu_in_ready,
  input  logic [7:0] emu_out_data,
  input  logic       emu_out_valid,
  output logic       emu_out_ready
);

  // Settings the tests change
  int  in_gap_max = 0;
  int  out_stall_percent = 0;
  bit  out_hold = 0;
  bit  hold_last_byte = 0;
  bit  port_closed = 0;
  int  errors = 0;
  bit  verbose = 0;

  // Input stream
  logic [7:0] in_bytes[$];
  int         in_record_length[$];
  int         in_record_tag[$];
  int         in_record_case[$];
  int         in_sent = 0;
  int         records_sent = 0;
  int         bytes_sent = 0;
  int         gap_left = 0;
  logic       in_ready_seen = 0;
  realtime    last_record_time = 0;

  // Output stream
  logic       out_valid_seen = 0;
  logic [7:0] out_data_seen;
  logic       out_held = 0;
  logic [7:0] out_held_data;
  expected_t  expected[$];
  logic [7:0] record[$];
  finished_t  finished[$];
  int         records_received = 0;
  int         bytes_received = 0;
  realtime    last_byte_time = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] emulator: ERROR %s", $realtime, text);
  endfunction

  // Input records
  function automatic void send_record(int tag, int case_number, bit rddata, bit wrdata,
                                      int fcp_dl, int opcode);
    logic [7:0] payload[$];
    for (int index = 0; index < 8; index++)
      payload.push_back(8'h00);
    payload.push_back(8'h00);
    payload.push_back(8'h00);
    payload.push_back(8'h00);
    payload.push_back({6'b0, rddata, wrdata});
    payload.push_back(8'(opcode));
    payload.push_back(8'h00);
    payload.push_back(8'(tag >> 24));
    payload.push_back(8'(tag >> 16));
    payload.push_back(8'(tag >> 8));
    payload.push_back(8'(tag));
    payload.push_back(8'h00);
    payload.push_back(8'((fcp_dl / 512) >> 8));
    payload.push_back(8'(fcp_dl / 512));
    for (int index = 0; index < 7; index++)
      payload.push_back(8'h00);
    payload.push_back(8'(fcp_dl >> 24));
    payload.push_back(8'(fcp_dl >> 16));
    payload.push_back(8'(fcp_dl >> 8));
    payload.push_back(8'(fcp_dl));
    if (wrdata && !rddata && fcp_dl >= 1 && fcp_dl <= 4096)
      for (int index = 0; index < fcp_dl; index++)
        payload.push_back(data_pattern(tag, index));
    foreach (payload[index])
      in_bytes.push_back(payload[index]);
    in_record_length.push_back(payload.size());
    in_record_tag.push_back(tag);
    in_record_case.push_back(case_number);
  endfunction

  // Start the record being sent again from its first byte, as a host does after the port
  // closed in the middle of it
  function automatic void restart_partial_input();
    logic [7:0] rest[$];
    if (in_sent == 0)
      return;
    rest = in_bytes;
    in_bytes.delete();
    for (int index = 0; index < in_sent; index++)
      in_bytes.push_back(sent_bytes[index]);
    foreach (rest[index])
      in_bytes.push_back(rest[index]);
    sent_bytes.delete();
    in_sent = 0;
  endfunction

  logic [7:0] sent_bytes[$];

  function automatic void drop_input();
    in_bytes.delete();
    in_record_length.delete();
    in_record_tag.delete();
    in_record_case.delete();
    sent_bytes.delete();
    in_sent = 0;
  endfunction

  function automatic bit input_idle();
    return in_bytes.size() == 0;
  endfunction

  // The chip's outputs are sampled, and the emulator's driven, half a cycle before the
  // rising edge at which a byte moves
  always @(negedge emu_clk) begin
    in_ready_seen = emu_in_ready;
    out_valid_seen = emu_out_valid;
    out_data_seen = emu_out_data;
    if (port_closed && (emu_in_ready !== 1'b0 || emu_out_valid !== 1'b0))
      fail($sformatf("port should be closed, but emu_in_ready %b emu_out_valid %b",
                     emu_in_ready, emu_out_valid));
    if (out_held && !port_closed && (emu_out_valid !== 1'b1 || emu_out_data !== out_held_data))
      fail($sformatf("emu_out_valid or emu_out_data changed before the byte 'h%02x was taken",
                     out_held_data));
    emu_in_valid <= in_bytes.size() > 0 && gap_left == 0;
    emu_in_data <= in_bytes.size() > 0 ? in_bytes[0] : 8'h00;
    emu_out_ready <= (out_stall_percent == 0 || $urandom_range(99, 0) >= out_stall_percent)
                     && !out_hold && !(hold_last_byte && last_byte_next());
  end

  // A reset can drop emu_in_ready or emu_out_valid between the sampling point and the edge,
  // so a byte moves only if the pin is still high at the edge.
  always @(posedge emu_clk) begin
    // Take the input byte
    if (emu_in_valid && in_ready_seen && emu_in_ready === 1'b1 && in_bytes.size() > 0) begin
      sent_bytes.push_back(in_bytes.pop_front());
      in_sent++;
      bytes_sent++;
      gap_left = in_gap_max > 0 ? $urandom_range(in_gap_max, 0) : 0;
      if (in_sent == in_record_length[0]) begin
        void'(in_record_length.pop_front());
        void'(in_record_tag.pop_front());
        void'(in_record_case.pop_front());
        sent_bytes.delete();
        in_sent = 0;
        records_sent++;
        last_record_time = $realtime;
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end

    // Take the output byte
    out_held = 0;
    if (out_valid_seen && emu_out_valid === 1'b1 && emu_out_ready) begin
      receive_byte(out_data_seen);
    end else if (out_valid_seen && emu_out_valid === 1'b1) begin
      out_held = 1;
      out_held_data = out_data_seen;
    end
  end

  function automatic bit last_byte_next();
    return expected.size() > 0 && record.size() == record_length(expected[0]) - 1;
  endfunction

  // Scoreboard
  function automatic void expect_case(int tag, int case_number);
    expected_t item;
    item.tag = tag;
    item.case_number = case_number;
    item.read = CASE_RDDATA[case_number] && !CASE_WRDATA[case_number]
                && CASE_FCP_DL[case_number] <= 4096;
    item.fcp_dl = CASE_FCP_DL[case_number];
    item.valid_length = CASE_VALID_LENGTH[case_number];
    item.flexible = 0;
    item.allowed_flags = 0;
    expected.push_back(item);
  endfunction

  // A record whose outcome the test leaves open: the data must agree with its own status
  function automatic void expect_flexible(int tag, bit read, int fcp_dl, logic [7:0] allowed);
    expected_t item;
    item.tag = tag;
    item.case_number = -1;
    item.read = read;
    item.fcp_dl = fcp_dl;
    item.valid_length = -1;
    item.flexible = 1;
    item.allowed_flags = allowed;
    expected.push_back(item);
  endfunction

  function automatic int record_length(expected_t item);
    return (item.read ? item.fcp_dl : 0) + STATUS_BYTES;
  endfunction

  function automatic void receive_byte(logic [7:0] value);
    bytes_received++;
    last_byte_time = $realtime;
    if (expected.size() == 0) begin
      fail($sformatf("output byte 'h%02x with no record expected", value));
      return;
    end
    record.push_back(value);
    if (record.size() == record_length(expected[0]))
      check_record();
  endfunction

  function automatic void check_record();
    expected_t item;
    finished_t done;
    int data_length;
    int valid_length;
    int status_base;
    logic [7:0] flags;
    item = expected.pop_front();
    data_length = item.read ? item.fcp_dl : 0;
    status_base = data_length;
    flags = record[status_base];
    valid_length = {record[status_base + 4], record[status_base + 5]};
    done.tag = item.tag;
    done.slot = record[status_base + 1];
    done.ox_id = {record[status_base + 2], record[status_base + 3]};
    done.flags = flags;
    done.valid_length = valid_length;
    done.rejected = flags[7];
    done.time_done = $realtime;
    records_received++;

    if (item.flexible) begin
      if ((flags & ~item.allowed_flags) != 0)
        fail($sformatf("record of tag %0d has flags 'h%02x, allowed 'h%02x", item.tag, flags,
                       item.allowed_flags));
      if (valid_length > data_length)
        fail($sformatf("record of tag %0d has valid length %0d of %0d", item.tag, valid_length,
                       data_length));
    end else begin
      if (valid_length != item.valid_length)
        fail($sformatf("record of tag %0d (%s) has valid length %0d, expected %0d", item.tag,
                       case_name(item.case_number), valid_length, item.valid_length));
      for (int index = 0; index < STATUS_BYTES; index++) begin
        logic [7:0] wanted;
        if (index >= 1 && index <= 3 && !flags[7])
          continue;
        wanted = CASE_STATUS[item.case_number * STATUS_BYTES + index];
        if (record[status_base + index] != wanted) begin
          fail($sformatf("record of tag %0d (%s): status byte %0d is 'h%02x, expected 'h%02x",
                         item.tag, case_name(item.case_number), index,
                         record[status_base + index], wanted));
          break;
        end
      end
    end

    for (int index = 0; index < data_length; index++) begin
      logic [7:0] wanted;
      wanted = index < valid_length ? data_pattern(item.tag, index) : 8'h00;
      if (record[index] != wanted) begin
        fail($sformatf("record of tag %0d: data byte %0d is 'h%02x, expected 'h%02x (valid length %0d)",
                       item.tag, index, record[index], wanted, valid_length));
        break;
      end
    end
    if (verbose)
      $display("[%0t] emulator: record of tag %0d, flags 'h%02x, slot %0d, OX_ID 'h%04x, valid %0d",
               $realtime, item.tag, flags, done.slot, done.ox_id, valid_length);
    record.delete();
    finished.push_back(done);
  endfunction

  // Outcomes of the open records are left free, as after a receive-link reset
  function automatic void make_flexible_all(logic [7:0] allowed);
    foreach (expected[index]) begin
      expected[index].flexible = 1;
      expected[index].allowed_flags = allowed;
    end
  endfunction

  // The port closed in an emulator-port reset: the record that was leaving comes again whole
  function automatic void rewind_output();
    record.delete();
    out_held = 0;
  endfunction

  // Every exchange was lost in a core reset
  function automatic void drop_expected();
    record.delete();
    expected.delete();
    out_held = 0;
  endfunction

  initial begin
    emu_in_data = 8'h00;
    emu_in_valid = 1'b0;
    emu_out_ready = 1'b0;
  end

endmodule
