// Exchange table unit bench

module exchange_table_tb #(
  parameter int GRANULE_BYTES       = 256,
  parameter int BANK_READ_LATENCY   = 4,
  parameter int CMDMEM_READ_LATENCY = 3
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GRANULES   = 4096 / GRANULE_BYTES;
  localparam int COUNT_BITS = $clog2(GRANULE_BYTES / 4) + 1;

  localparam logic [7:0] RSP_VALID       = 8'h01;
  localparam logic [7:0] LENGTH_MISMATCH = 8'h04;
  localparam logic [7:0] FRAME_ERROR     = 8'h08;
  localparam logic [7:0] LINK_RESET      = 8'h40;
  localparam logic [7:0] TIMEOUT         = 8'h10;
  localparam logic [7:0] ABORTED         = 8'h20;
  localparam logic [7:0] REJECTED        = 8'h80;

  logic ref_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic chip_rst_n = 1'b0;

  always #4.706 ref_clk = !ref_clk;

  logic                           emu_in_valid;
  logic [7:0]                     emu_in_data;
  logic                           emu_in_ready;
  logic                           emu_out_valid;
  logic [7:0]                     emu_out_data;
  logic                           emu_out_ready;
  logic                           emu_out_idle;
  logic                           emu_open;
  logic [8*16-1:0]                slot_oxid;
  logic [7:0]                     slot_read_open;
  logic [7:0]                     slot_write_open;
  logic [7:0]                     slot_rsp_open;
  logic [8*13-1:0]                slot_fcp_dl;
  logic [7:0]                     slot_xfer_pending;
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
  logic                           tx_cmd_valid;
  logic [2:0]                     tx_cmd_slot;
  logic [15:0]                    tx_cmd_oxid;
  logic                           tx_cmd_ready;
  logic                           tx_cmd_sent;
  logic [2:0]                     tx_cmd_sent_slot;
  logic                           tx_data_valid;
  logic [2:0]                     tx_data_slot;
  logic [15:0]                    tx_data_oxid;
  logic [15:0]                    tx_data_rxid;
  logic [12:0]                    tx_data_offset;
  logic [12:0]                    tx_data_length;
  logic                           tx_data_ready;
  logic                           tx_data_done;
  logic [2:0]                     tx_data_done_slot;
  logic                           tx_busy_valid;
  logic [2:0]                     tx_busy_slot;
  logic                           link_reset_seen;
  logic                           drain_req;
  logic [2:0]                     drain_exchange;
  logic [9:0]                     drain_word;
  logic                           drain_ack;
  logic                           drain_rvalid;
  logic [31:0]                    drain_rdata;
  logic                           stage_req;
  logic [2:0]                     stage_exchange;
  logic [9:0]                     stage_word;
  logic [31:0]                    stage_data;
  logic                           stage_ack;
  logic                           cmdmem_stage_req;
  logic [5:0]                     cmdmem_stage_address;
  logic [63:0]                    cmdmem_stage_data;
  logic [1:0]                     cmdmem_stage_mask;
  logic                           cmdmem_stage_ack;
  logic                           cmdmem_drain_req;
  logic [5:0]                     cmdmem_drain_address;
  logic                           cmdmem_drain_ack;
  logic                           cmdmem_drain_rvalid;
  logic [63:0]                    cmdmem_drain_rdata;
  logic [15:0]                    timeout_limit;
  logic [7:0]                     abort_pulse;
  logic [7:0]                     open_slots;

  exchange_table #(
    .GRANULE_BYTES       (GRANULE_BYTES),
    .BANK_READ_LATENCY   (BANK_READ_LATENCY),
    .CMDMEM_READ_LATENCY (CMDMEM_READ_LATENCY)
  ) dut (
    .scan_en (1'b0),
    .*
  );

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge ref_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // Banks and command memory on a four-slot schedule
  logic [1:0]  phase = 2'd0;
  logic [31:0] window [8][1024];
  logic [63:0] cmdmem [64];
  logic [BANK_READ_LATENCY-1:0]   bank_valid_pipe = '0;
  logic [31:0]                    bank_data_pipe [BANK_READ_LATENCY];
  logic [CMDMEM_READ_LATENCY-1:0] cmd_valid_pipe = '0;
  logic [63:0]                    cmd_data_pipe [CMDMEM_READ_LATENCY];

  assign drain_ack        = drain_req && (phase == 2'd2);
  assign stage_ack        = stage_req && (phase == 2'd3);
  assign cmdmem_drain_ack = cmdmem_drain_req && (phase == 2'd2);
  assign cmdmem_stage_ack = cmdmem_stage_req && (phase == 2'd3);

  always @(posedge ref_clk) begin
    phase <= phase + 2'd1;

    bank_valid_pipe[0] <= drain_ack;
    bank_data_pipe[0]  <= window[drain_exchange][drain_word];
    for (int i = 1; i < BANK_READ_LATENCY; i++) begin
      bank_valid_pipe[i] <= bank_valid_pipe[i-1];
      bank_data_pipe[i]  <= bank_data_pipe[i-1];
    end

    cmd_valid_pipe[0] <= cmdmem_drain_ack;
    cmd_data_pipe[0]  <= cmdmem[cmdmem_drain_address];
    for (int i = 1; i < CMDMEM_READ_LATENCY; i++) begin
      cmd_valid_pipe[i] <= cmd_valid_pipe[i-1];
      cmd_data_pipe[i]  <= cmd_data_pipe[i-1];
    end

    if (stage_ack) begin
      window[stage_exchange][stage_word] = stage_data;
    end

    if (cmdmem_stage_ack) begin
      if (cmdmem_stage_mask[1]) begin
        cmdmem[cmdmem_stage_address][63:32] = cmdmem_stage_data[63:32];
      end
      if (cmdmem_stage_mask[0]) begin
        cmdmem[cmdmem_stage_address][31:0] = cmdmem_stage_data[31:0];
      end
    end
  end

  assign drain_rvalid        = bank_valid_pipe[BANK_READ_LATENCY-1];
  assign drain_rdata         = bank_data_pipe[BANK_READ_LATENCY-1];
  assign cmdmem_drain_rvalid = cmd_valid_pipe[CMDMEM_READ_LATENCY-1];
  assign cmdmem_drain_rdata  = cmd_data_pipe[CMDMEM_READ_LATENCY-1];

  // Emulator input and output
  // Output bytes wait in port_queue, which stands for the port's output FIFO and pin register,
  // until the pins take them into out_queue. The pins take a byte every pin_pace / 100 cycles,
  // and the idle flag rises IDLE_LAG cycles after the queue empties, as the port's own does.
  localparam int PORT_BYTES = 9;
  localparam int IDLE_LAG   = 4;

  typedef byte unsigned bytes_t[$];

  byte unsigned in_queue[$];
  byte unsigned port_queue[$];
  byte unsigned out_queue[$];
  longint       out_time[$];
  int           source_gap = 0;
  int           sink_gap = 0;
  int           pin_pace = 100;
  int           pin_credit = 0;
  int           port_quiet = IDLE_LAG;

  always @(negedge ref_clk) begin
    emu_in_valid  <= (in_queue.size() != 0) && ($urandom_range(0, 99) >= source_gap);
    emu_in_data   <= (in_queue.size() != 0) ? in_queue[0] : 8'h00;
    emu_out_ready <= (port_queue.size() < PORT_BYTES) && ($urandom_range(0, 99) >= sink_gap);
    emu_out_idle  <= (port_queue.size() == 0) && (port_quiet >= IDLE_LAG);
  end

  always @(posedge ref_clk) begin
    if (emu_in_valid && emu_in_ready) begin
      void'(in_queue.pop_front());
    end
    if (!emu_open || !core_rst_n) begin
      port_queue.delete();
    end else begin
      pin_credit += 100;
      if (pin_credit >= pin_pace) begin
        pin_credit -= pin_pace;
        if (port_queue.size() != 0) begin
          out_queue.push_back(port_queue.pop_front());
          out_time.push_back(cycle);
        end
      end
      if (emu_out_valid && emu_out_ready) begin
        port_queue.push_back(emu_out_data);
      end
    end
    if (port_queue.size() != 0) begin
      port_quiet <= 0;
    end else if (port_quiet < IDLE_LAG) begin
      port_quiet <= port_quiet + 1;
    end
  end

  // Transmitter: takes commands and bursts one at a time
  typedef struct {
    int           slot;
    int           oxid;
    byte unsigned payload[32];
    longint       sent_at;
  } command_t;

  typedef struct {
    int slot;
    int oxid;
    int rxid;
    int offset;
    int length;
    logic [31:0] words[$];
  } burst_t;

  command_t sent_commands[$];
  burst_t   bursts[$];
  bit       tx_pause = 1'b0;

  initial begin
    tx_cmd_ready     = 1'b0;
    tx_cmd_sent      = 1'b0;
    tx_cmd_sent_slot = '0;
    tx_data_ready    = 1'b0;
    tx_data_done     = 1'b0;
    tx_data_done_slot = '0;
    tx_busy_valid    = 1'b0;
    tx_busy_slot     = '0;
    forever begin
      @(negedge ref_clk);
      if (tx_cmd_valid && !tx_pause && ($urandom_range(0, 2) == 0)) begin
        command_t command;
        command.slot = tx_cmd_slot;
        command.oxid = tx_cmd_oxid;
        tx_cmd_ready = 1'b1;
        @(negedge ref_clk);
        tx_cmd_ready = 1'b0;
        tx_busy_valid = 1'b1;
        tx_busy_slot = 3'(command.slot);
        for (int i = 0; i < 32; i++) begin
          command.payload[i] = cmdmem[{3'(command.slot), 3'(i / 8)}][63 - 8*(i % 8) -: 8];
        end
        repeat (40) @(negedge ref_clk);
        tx_busy_valid = 1'b0;
        tx_cmd_sent = 1'b1;
        tx_cmd_sent_slot = 3'(command.slot);
        command.sent_at = cycle;
        sent_commands.push_back(command);
        @(negedge ref_clk);
        tx_cmd_sent = 1'b0;
      end else if (tx_data_valid && !tx_pause && ($urandom_range(0, 2) == 0)) begin
        burst_t burst;
        burst.words.delete();
        burst.slot = tx_data_slot;
        burst.oxid = tx_data_oxid;
        burst.rxid = tx_data_rxid;
        burst.offset = tx_data_offset;
        burst.length = tx_data_length;
        tx_data_ready = 1'b1;
        @(negedge ref_clk);
        tx_data_ready = 1'b0;
        tx_busy_valid = 1'b1;
        tx_busy_slot = 3'(burst.slot);
        for (int w = burst.offset / 4; w < (burst.offset + burst.length + 3) / 4; w++) begin
          burst.words.push_back(window[burst.slot][w]);
          @(negedge ref_clk);
        end
        tx_busy_valid = 1'b0;
        tx_data_done = 1'b1;
        tx_data_done_slot = 3'(burst.slot);
        bursts.push_back(burst);
        @(negedge ref_clk);
        tx_data_done = 1'b0;
      end
    end
  end

  // Placement stand-in
  function automatic logic [31:0] pattern(int slot, int word);
    return 32'(slot * 32'h9E37_79B1) ^ 32'(word * 32'h0100_0193) ^ 32'h5A5A_0000;
  endfunction

  task automatic land(input int slot, input int offset, input int words);
    logic [GRANULES*COUNT_BITS-1:0] counts = '0;
    busy_valid = 1'b1;
    busy_slot  = 3'(slot);
    for (int k = 0; k < words; k++) begin
      int w = offset / 4 + k;
      int g = w / (GRANULE_BYTES / 4);
      window[slot][w] = pattern(slot, w);
      counts[g*COUNT_BITS +: COUNT_BITS] = counts[g*COUNT_BITS +: COUNT_BITS] + 1'b1;
    end
    repeat (8) @(negedge ref_clk);
    commit_valid  = 1'b1;
    commit_slot   = 3'(slot);
    commit_counts = counts;
    @(negedge ref_clk);
    commit_valid = 1'b0;
    busy_valid   = 1'b0;
    @(negedge ref_clk);
  endtask

  byte unsigned responses[8][$];

  task automatic respond(input int slot, input int length, input bit under, input int resid);
    responses[slot].delete();
    for (int i = 0; i < length; i++) begin
      responses[slot].push_back(8'(i * 7 + slot + 1));
    end
    responses[slot][10] = under ? 8'h08 : 8'h00;
    responses[slot][12] = 8'(resid >> 24);
    responses[slot][13] = 8'(resid >> 16);
    responses[slot][14] = 8'(resid >> 8);
    responses[slot][15] = 8'(resid);
    for (int i = 0; i < length && i < 64; i++) begin
      cmdmem[{3'(slot), 3'(i / 8)}][63 - 8*(i % 8) -: 8] = responses[slot][i];
    end
    @(negedge ref_clk);
    rsp_valid  = 1'b1;
    rsp_slot   = 3'(slot);
    rsp_length = 16'(length);
    rsp_flags  = responses[slot][10];
    rsp_resid  = 32'(resid);
    @(negedge ref_clk);
    rsp_valid = 1'b0;
  endtask

  task automatic transfer_ready(input int slot, input int offset, input int length, input int id);
    @(negedge ref_clk);
    xfer_valid  = 1'b1;
    xfer_slot   = 3'(slot);
    xfer_offset = 13'(offset);
    xfer_length = 13'(length);
    rxid_valid  = 1'b1;
    rxid_slot   = 3'(slot);
    rxid        = 16'(id);
    @(negedge ref_clk);
    xfer_valid = 1'b0;
    rxid_valid = 1'b0;
  endtask

  // Records and results
  function automatic void command_bytes(output byte unsigned record[$], input bit rddata,
                                        input bit wrdata, input int fcp_dl, input int tag);
    record.delete();
    for (int i = 0; i < 32; i++) begin
      record.push_back(8'(tag + i));
    end
    record[11] = {6'd0, rddata, wrdata};
    record[28] = 8'(fcp_dl >> 24);
    record[29] = 8'(fcp_dl >> 16);
    record[30] = 8'(fcp_dl >> 8);
    record[31] = 8'(fcp_dl);
  endfunction

  task automatic send(input byte unsigned record[$]);
    foreach (record[i]) begin
      in_queue.push_back(record[i]);
    end
  endtask

  task automatic next_command(output command_t command);
    int waited = 0;
    while (sent_commands.size() == 0 && waited < 20000) begin
      @(negedge ref_clk);
      waited++;
    end
    if (sent_commands.size() == 0) begin
      check(1'b0, "a command was sent");
      command.slot = 0;
      command.oxid = 0;
      command.sent_at = 0;
    end else begin
      command = sent_commands.pop_front();
    end
  endtask

  task automatic take_output(input int length, output byte unsigned record[$], input int limit = 100000);
    int waited = 0;
    record.delete();
    while (out_queue.size() < length && waited < limit) begin
      @(negedge ref_clk);
      waited++;
    end
    for (int i = 0; i < length && out_queue.size() != 0; i++) begin
      record.push_back(out_queue.pop_front());
      void'(out_time.pop_front());
    end
  endtask

  function automatic void status_bytes(output byte unsigned status[$], input byte unsigned flags,
                                       input int slot, input int oxid, input int valid_length,
                                       input int rsp_slot_index, input bit rsp_stored);
    int rsp_bytes = rsp_stored ? responses[rsp_slot_index].size() : 0;
    status.delete();
    status.push_back(flags);
    status.push_back(8'(slot));
    status.push_back(8'(oxid >> 8));
    status.push_back(8'(oxid));
    status.push_back(8'(valid_length >> 8));
    status.push_back(8'(valid_length));
    status.push_back(8'(rsp_bytes >> 8));
    status.push_back(8'(rsp_bytes));
    for (int i = 0; i < 64; i++) begin
      status.push_back((i < rsp_bytes) ? responses[rsp_slot_index][i] : 8'h00);
    end
  endfunction

  function automatic bit same(input byte unsigned got[$], input byte unsigned want[$], input string what);
    if (got.size() != want.size()) begin
      $display("  %s: %0d bytes, expected %0d", what, got.size(), want.size());
      return 1'b0;
    end
    foreach (want[i]) begin
      if (got[i] !== want[i]) begin
        $display("  %s: byte %0d is %02x, expected %02x", what, i, got[i], want[i]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void read_data(output byte unsigned data[$], input int slot,
                                    input int fcp_dl, input int valid_length);
    data.delete();
    for (int i = 0; i < fcp_dl; i++) begin
      logic [31:0] word = pattern(slot, i / 4);
      data.push_back((i < valid_length) ? word[31 - 8*(i % 4) -: 8] : 8'h00);
    end
  endfunction

  function automatic bytes_t part(input byte unsigned whole[$], input int first, input int last);
    bytes_t result;
    for (int i = first; i <= last && i < whole.size(); i++) begin
      result.push_back(whole[i]);
    end
    return result;
  endfunction

  function automatic bit same_command(input command_t command, input byte unsigned record[$]);
    for (int i = 0; i < 32; i++) begin
      if (command.payload[i] !== record[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ref_clk);
  endtask

  // Scenarios
  task automatic read_out_of_order();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    longint first;
    longint last;
    $display("read of 4096 bytes, frames landing out of order");
    command_bytes(record, 1, 0, 4096, 8'h10);
    send(record);
    next_command(command);
    check(same_command(command, record), "FCP_CMND payload in the command memory");
    idle(2);
    check(slot_read_open[command.slot], "read exchange open to FCP_DATA after FCP_CMND");
    land(command.slot, 3072, 256);
    land(command.slot, 1024, 256);
    idle(200);
    check(out_queue.size() == 0, "nothing drains before granule 0 lands");
    sink_gap = 0;
    land(command.slot, 0, 256);
    idle(2400);
    check(out_queue.size() == 2048, $sformatf("drain stops at the missing granule (%0d bytes out)", out_queue.size()));
    land(command.slot, 2048, 256);
    respond(command.slot, 24, 1'b0, 0);
    while (out_queue.size() < 4096) begin
      @(negedge ref_clk);
    end
    first = out_time[2048];
    last  = out_time[4095];
    check(last - first < 2200, $sformatf("second half drains at a byte a cycle (%0d cycles)", last - first));
    take_output(4096 + 72, got);
    read_data(want, command.slot, 4096, 4096);
    check(same(part(got, 0, 4095), want, "read data"), "read data in offset order");
    status_bytes(want, RSP_VALID, command.slot, command.oxid, 4096, command.slot, 1'b1);
    check(same(part(got, 4096, got.size() - 1), want, "status"), "read status record");
    sink_gap = 20;
  endtask

  task automatic read_short();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    $display("short read ended by FCP_RESID_UNDER with a partial last word");
    command_bytes(record, 1, 0, 1000, 8'h20);
    send(record);
    next_command(command);
    land(command.slot, 0, 10);
    idle(100);
    check(out_queue.size() == 0, "short data waits for FCP_RSP");
    respond(command.slot, 28, 1'b1, 963);
    take_output(1000 + 72, got);
    read_data(want, command.slot, 1000, 37);
    check(same(part(got, 0, 999), want, "short read data"), "37 valid bytes then zeros");
    status_bytes(want, RSP_VALID, command.slot, command.oxid, 37, command.slot, 1'b1);
    check(same(part(got, 1000, got.size() - 1), want, "short read status"), "short read status record");
  endtask

  task automatic read_empty();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    $display("read answered with no data");
    command_bytes(record, 1, 0, 512, 8'h30);
    send(record);
    next_command(command);
    respond(command.slot, 24, 1'b1, 512);
    take_output(512 + 72, got);
    read_data(want, command.slot, 512, 0);
    check(same(part(got, 0, 511), want, "empty read data"), "512 zero bytes");
    status_bytes(want, RSP_VALID, command.slot, command.oxid, 0, command.slot, 1'b1);
    check(same(part(got, 512, got.size() - 1), want, "empty read status"), "empty read status record");

    $display("read with FCP_DL 0");
    command_bytes(record, 1, 0, 0, 8'h38);
    send(record);
    next_command(command);
    respond(command.slot, 24, 1'b0, 0);
    take_output(72, got);
    status_bytes(want, RSP_VALID, command.slot, command.oxid, 0, command.slot, 1'b1);
    check(same(got, want, "zero-length read status"), "zero-length read is a status record alone");
  endtask

  task automatic write_with_transfer();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    burst_t   burst;
    longint   start;
    bit       data_ok;
    $display("write of 3001 bytes sent on two FCP_XFER_RDY");
    command_bytes(record, 0, 1, 3001, 8'h40);
    for (int i = 0; i < 3001; i++) begin
      record.push_back(8'(i * 13 + 5));
    end
    source_gap = 0;
    start = cycle;
    send(record);
    next_command(command);
    check(command.sent_at - start < 3033 + 200, $sformatf("staging keeps a byte a cycle (%0d cycles)", command.sent_at - start));
    source_gap = 30;
    idle(2);
    check(slot_write_open[command.slot] && !slot_read_open[command.slot], "write exchange open to FCP_XFER_RDY");
    transfer_ready(command.slot, 0, 2048, 16'h1234);
    idle(5);
    check(slot_xfer_pending[command.slot], "FCP_XFER_RDY pending");
    while (bursts.size() == 0) begin
      @(negedge ref_clk);
    end
    idle(2);
    check(!slot_xfer_pending[command.slot], "pending cleared when the burst is done");
    transfer_ready(command.slot, 2048, 953, 16'h9999);
    while (bursts.size() < 2) begin
      @(negedge ref_clk);
    end
    data_ok = 1'b1;
    for (int b = 0; b < 2; b++) begin
      burst = bursts.pop_front();
      data_ok &= (burst.oxid == command.oxid) && (burst.rxid == 16'h1234);
      foreach (burst.words[k]) begin
        for (int j = 0; j < 4; j++) begin
          int position = burst.offset + 4*k + j;
          byte unsigned expected_byte = (position < 3001) ? record[32 + position] : 8'h00;
          if (burst.words[k][31 - 8*j -: 8] !== expected_byte) begin
            data_ok = 1'b0;
          end
        end
      end
    end
    check(data_ok, "staged write data, zero-padded, with the first RX_ID");
    respond(command.slot, 24, 1'b0, 0);
    take_output(72, got);
    status_bytes(want, RSP_VALID, command.slot, command.oxid, 0, command.slot, 1'b1);
    check(same(got, want, "write status"), "write status record alone");
  endtask

  task automatic rejected_commands();
    byte unsigned record[$];
    byte unsigned next[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    $display("rejected commands");
    command_bytes(record, 1, 1, 16, 8'h50);
    send(record);
    command_bytes(record, 0, 1, 5000, 8'h58);
    send(record);
    command_bytes(next, 0, 0, 0, 8'h60);
    send(next);
    take_output(72, got);
    want.delete();
    want.push_back(REJECTED);
    repeat (71) want.push_back(8'h00);
    check(same(got, want, "rejected status"), "RDDATA and WRDATA rejected");
    take_output(72, got);
    check(same(got, want, "rejected status"), "FCP_DL above 4096 rejected, no data taken");
    next_command(command);
    check(same_command(command, next), "next record read as a command, no FCP_CMND for the rejected ones");
    respond(command.slot, 24, 1'b0, 0);
    take_output(72, got);
    status_bytes(want, RSP_VALID, command.slot, command.oxid, 0, command.slot, 1'b1);
    check(same(got, want, "no-data status"), "no-data command after rejects");
  endtask

  task automatic read_timeout();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    longint   status_at;
    $display("read ended by timeout with half its data");
    timeout_limit = 16'd2;
    command_bytes(record, 1, 0, 1024, 8'h70);
    send(record);
    next_command(command);
    land(command.slot, 0, 128);
    while (out_queue.size() < 1024 + 1) begin
      @(negedge ref_clk);
    end
    status_at = out_time[512];
    take_output(1024 + 72, got);
    read_data(want, command.slot, 1024, 512);
    check(same(part(got, 0, 1023), want, "timeout data"), "landed granules then zeros");
    status_bytes(want, TIMEOUT | LENGTH_MISMATCH, command.slot, command.oxid, 512, command.slot, 1'b0);
    check(same(part(got, 1024, got.size() - 1), want, "timeout status"), "timeout status record");
    check(status_at - command.sent_at > 2048 && status_at - command.sent_at < 3072 + 100,
          $sformatf("zero fill starts between 2 and 3 units after FCP_CMND (%0d cycles)", status_at - command.sent_at));
    timeout_limit = 16'd0;
  endtask

  task automatic aborts();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    int slot_first;
    int slot_second;
    int oxid_second;
    $display("aborts before and after FCP_CMND is sent");
    command_bytes(record, 0, 0, 0, 8'h80);
    send(record);
    next_command(command);
    abort_pulse = 8'd1 << command.slot;
    @(negedge ref_clk);
    abort_pulse = '0;
    take_output(72, got);
    status_bytes(want, ABORTED, command.slot, command.oxid, 0, command.slot, 1'b0);
    check(same(got, want, "aborted status"), "aborted after FCP_CMND");

    tx_pause = 1'b1;
    command_bytes(record, 1, 0, 64, 8'h90);
    send(record);
    command_bytes(record, 1, 0, 64, 8'hA0);
    send(record);
    while (in_queue.size() != 0) begin
      @(negedge ref_clk);
    end
    idle(20);
    slot_first = tx_cmd_slot;
    slot_second = 0;
    for (int s = 7; s >= 0; s--) begin
      if (open_slots[s] && s != slot_first) begin
        slot_second = s;
      end
    end
    oxid_second = slot_oxid[slot_second*16 +: 16];
    abort_pulse = 8'd1 << slot_second;
    @(negedge ref_clk);
    abort_pulse = '0;
    tx_pause = 1'b0;
    next_command(command);
    check(command.slot == slot_first, "first command sent");
    idle(200);
    check(sent_commands.size() == 0, "aborted command never sent");
    land(command.slot, 0, 16);
    respond(command.slot, 24, 1'b0, 0);
    take_output(64 + 72, got);
    read_data(want, command.slot, 64, 64);
    check(same(part(got, 0, 63), want, "first read data"), "read ahead of the aborted one drains");
    take_output(64 + 72, got);
    read_data(want, slot_second, 64, 0);
    check(same(part(got, 0, 63), want, "unsent aborted data"), "aborted read sends zeros");
    status_bytes(want, ABORTED | LENGTH_MISMATCH, slot_second, oxid_second, 0, 0, 1'b0);
    check(same(part(got, 64, got.size() - 1), want, "unsent aborted status"), "aborted before FCP_CMND, in order");
  endtask

  task automatic port_closing();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t first;
    $display("emulator port closing mid-record");
    command_bytes(record, 0, 1, 400, 8'hB0);
    for (int i = 0; i < 400; i++) begin
      record.push_back(8'(i));
    end
    record = part(record, 0, 99);
    send(record);
    while (in_queue.size() > 30) begin
      @(negedge ref_clk);
    end
    emu_open = 1'b0;
    idle(4);
    in_queue.delete();
    idle(20);
    check(open_slots == 8'h00, "discarded record frees its slot");
    emu_open = 1'b1;
    command_bytes(record, 1, 0, 2048, 8'hC0);
    send(record);
    next_command(first);
    check(same_command(first, record), "command after the closed port");
    land(first.slot, 0, 512);
    respond(first.slot, 40, 1'b0, 0);
    while (out_queue.size() < 700) begin
      @(negedge ref_clk);
    end
    emu_open = 1'b0;
    idle(30);
    out_queue.delete();
    out_time.delete();
    emu_open = 1'b1;
    take_output(2048 + 72, got);
    read_data(want, first.slot, 2048, 2048);
    check(same(part(got, 0, 2047), want, "rewound read data"), "record sent again from its first byte");
    status_bytes(want, RSP_VALID, first.slot, first.oxid, 2048, first.slot, 1'b1);
    check(same(part(got, 2048, got.size() - 1), want, "rewound status"), "rewound status record");
  endtask

  task automatic slot_reuse();
    byte unsigned record[$];
    byte unsigned got[$];
    command_t first;
    command_t second;
    $display("slot reuse with a new OX_ID");
    idle(20);
    command_bytes(record, 0, 0, 0, 8'hD0);
    send(record);
    next_command(first);
    respond(first.slot, 24, 1'b0, 0);
    take_output(72, got);
    idle(20);
    check(open_slots == 8'h00, "slot freed after its status");
    send(record);
    next_command(second);
    check(second.slot == first.slot, "the same slot is taken again");
    check(second.oxid == first.oxid + 8, $sformatf("OX_ID advances by one use (%04x to %04x)", first.oxid, second.oxid));
    check(slot_oxid[first.slot*16 +: 16] == 16'(second.oxid), "slot carries the new OX_ID");
    respond(second.slot, 24, 1'b0, 0);
    take_output(72, got);
  endtask

  task automatic frame_errors();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    $display("frame errors, a repeated frame and a link reset");
    command_bytes(record, 1, 0, 512, 8'hE0);
    send(record);
    next_command(command);
    land(command.slot, 0, 64);
    land(command.slot, 0, 64);
    land(command.slot, 256, 64);
    @(negedge ref_clk);
    link_reset_seen = 1'b1;
    @(negedge ref_clk);
    link_reset_seen = 1'b0;
    respond(command.slot, 24, 1'b0, 0);
    take_output(512 + 72, got);
    read_data(want, command.slot, 512, 512);
    check(same(part(got, 0, 511), want, "repeated frame data"), "data of a repeated frame");
    status_bytes(want, RSP_VALID | FRAME_ERROR | LINK_RESET, command.slot, command.oxid, 512, command.slot, 1'b1);
    check(same(part(got, 512, got.size() - 1), want, "repeated frame status"), "count kept at the granule size, FRAME_ERROR and LINK_RESET set");

    command_bytes(record, 0, 0, 0, 8'hE8);
    send(record);
    next_command(command);
    @(negedge ref_clk);
    error_valid = 1'b1;
    error_slot  = 3'(command.slot);
    @(negedge ref_clk);
    error_valid = 1'b0;
    respond(command.slot, 24, 1'b0, 0);
    take_output(72, got);
    status_bytes(want, RSP_VALID | FRAME_ERROR, command.slot, command.oxid, 0, command.slot, 1'b1);
    check(same(got, want, "placement error status"), "FRAME_ERROR reported by placement");
  endtask

  task automatic read_longer_than_response();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    $display("target sends more data than its FCP_RSP reports");
    command_bytes(record, 1, 0, 1024, 8'hF0);
    send(record);
    next_command(command);
    land(command.slot, 0, 256);
    while (out_queue.size() < 1024) begin
      @(negedge ref_clk);
    end
    respond(command.slot, 24, 1'b1, 512);
    take_output(1024 + 72, got);
    read_data(want, command.slot, 1024, 1024);
    check(same(part(got, 0, 1023), want, "early data"), "bytes sent before FCP_RSP stay window data");
    status_bytes(want, RSP_VALID | LENGTH_MISMATCH, command.slot, command.oxid, 512, command.slot, 1'b1);
    check(same(part(got, 1024, got.size() - 1), want, "shortened status"), "valid length 512 with LENGTH_MISMATCH");
  endtask

  task automatic timeout_written_late();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    longint   written;
    $display("TIMEOUT written while an exchange is open");
    command_bytes(record, 0, 0, 0, 8'h11);
    send(record);
    next_command(command);
    idle(5000);
    timeout_limit = 16'd3;
    written = cycle;
    take_output(72, got);
    check(cycle - written < 1024 + 200, $sformatf("applies at once on the age so far (%0d cycles)", cycle - written));
    status_bytes(want, TIMEOUT, command.slot, command.oxid, 0, command.slot, 1'b0);
    check(same(got, want, "late timeout status"), "late timeout status record");
    timeout_limit = 16'd0;
  endtask

  task automatic abort_cases();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    int slot;
    int oxid;
    $display("abort in the finishing cycle");
    command_bytes(record, 0, 0, 0, 8'h21);
    send(record);
    next_command(command);
    respond(command.slot, 24, 1'b0, 0);
    @(negedge ref_clk);
    abort_pulse = 8'd1 << command.slot;
    @(negedge ref_clk);
    abort_pulse = '0;
    take_output(72, got);
    status_bytes(want, RSP_VALID, command.slot, command.oxid, 0, command.slot, 1'b1);
    check(same(got, want, "finish against abort"), "the finish wins and ABORTED stays 0");

    $display("abort while write data is staged");
    source_gap = 80;
    command_bytes(record, 0, 1, 600, 8'h31);
    for (int i = 0; i < 600; i++) begin
      record.push_back(8'(i));
    end
    send(record);
    while (in_queue.size() > 300) begin
      @(negedge ref_clk);
    end
    slot = dut.intake_slot;
    oxid = slot_oxid[slot*16 +: 16];
    abort_pulse = 8'd1 << slot;
    @(negedge ref_clk);
    abort_pulse = '0;
    source_gap = 30;
    take_output(72, got);
    check(in_queue.size() == 0, "rest of the write data taken and dropped");
    status_bytes(want, ABORTED, slot, oxid, 0, 0, 1'b0);
    check(same(got, want, "staging abort status"), "aborted during staging");
    idle(100);
    check(sent_commands.size() == 0, "no FCP_CMND for an exchange aborted during staging");
  endtask

  task automatic release_waits();
    byte unsigned record[$];
    byte unsigned got[$];
    command_t command;
    $display("slot release waits for placement and the transmitter");
    command_bytes(record, 0, 0, 0, 8'h41);
    send(record);
    next_command(command);
    respond(command.slot, 24, 1'b0, 0);
    busy_valid = 1'b1;
    busy_slot  = 3'(command.slot);
    take_output(72, got);
    idle(20);
    check(open_slots[command.slot], "slot held while placement is inside a frame of it");
    busy_valid = 1'b0;
    idle(3);
    check(!open_slots[command.slot], "slot freed once placement is done");
  endtask

  task automatic eight_outstanding();
    byte unsigned record[$];
    byte unsigned got[$];
    byte unsigned want[$];
    command_t command;
    $display("eight outstanding records hold the ninth");
    tx_pause = 1'b1;
    for (int i = 0; i < 9; i++) begin
      command_bytes(record, 0, 0, 0, 8'h50 + i);
      send(record);
    end
    idle(3000);
    check(open_slots == 8'hFF, "eight slots in use");
    check(in_queue.size() == 32, "ninth record waits at its first byte");
    tx_pause = 1'b0;
    for (int i = 0; i < 9; i++) begin
      next_command(command);
      check(command.payload[0] == 8'(8'h50 + i), $sformatf("FCP_CMND %0d in acceptance order", i));
      respond(command.slot, 24, 1'b0, 0);
      take_output(72, got);
      status_bytes(want, RSP_VALID, command.slot, command.oxid, 0, command.slot, 1'b1);
      check(same(got, want, "queued status"), $sformatf("status %0d in acceptance order", i));
    end
  endtask

  task automatic core_reset();
    byte unsigned record[$];
    byte unsigned got[$];
    command_t earlier;
    command_t later;
    logic [8*16-1:0] oxids;
    $display("core reset drops exchanges and keeps use counts");
    command_bytes(record, 0, 0, 0, 8'h61);
    send(record);
    next_command(earlier);
    idle(10);
    oxids = slot_oxid;
    core_rst_n = 1'b0;
    idle(5);
    core_rst_n = 1'b1;
    idle(5);
    check(open_slots == 8'h00 && !emu_out_valid, "no exchange and no output after the reset");
    send(record);
    next_command(later);
    check(later.oxid == oxids[later.slot*16 +: 16] + 8, "use count kept through the reset");
    respond(later.slot, 24, 1'b0, 0);
    take_output(72, got);
    check(got[2] == 8'(later.oxid >> 8) && got[3] == 8'(later.oxid), "only the new exchange reports");
  endtask

  task automatic burst_order();
    byte unsigned record[$];
    byte unsigned got[$];
    command_t first;
    command_t second;
    burst_t   burst;
    $display("bursts leave in the order of their FCP_XFER_RDYs");
    for (int i = 0; i < 2; i++) begin
      command_bytes(record, 0, 1, 64, 8'h70 + 8*i);
      for (int j = 0; j < 64; j++) begin
        record.push_back(8'(j + i));
      end
      send(record);
    end
    next_command(first);
    next_command(second);
    idle(2);
    tx_pause = 1'b1;
    transfer_ready(second.slot, 0, 64, 16'h2222);
    transfer_ready(first.slot, 0, 64, 16'h1111);
    idle(50);
    tx_pause = 1'b0;
    while (bursts.size() < 2) begin
      @(negedge ref_clk);
    end
    burst = bursts.pop_front();
    check(burst.slot == second.slot && burst.rxid == 16'h2222, "the earlier FCP_XFER_RDY goes first");
    burst = bursts.pop_front();
    check(burst.slot == first.slot && burst.rxid == 16'h1111, "the later one follows");
    respond(first.slot, 24, 1'b0, 0);
    respond(second.slot, 24, 1'b0, 0);
    take_output(144, got);
  endtask

  localparam int SWEEP_OFFSETS = 100;

  task automatic port_reset_sweep();
    byte unsigned record[$];
    byte unsigned data[$];
    byte unsigned status[$];
    byte unsigned first_record[$];
    byte unsigned second_record[$];
    byte unsigned before_reset[$];
    byte unsigned stream[$];
    byte unsigned want[$];
    longint       taken_at[$];
    command_t     first;
    command_t     second;
    longint       reset_at;
    longint       first_end;
    int           kept;
    int           waited;
    int           repeats = 0;
    int           lost = 0;
    int           step_max = 0;
    int           gap_max = 0;
    int           boundary;
    int           second_length;
    bit           whole;
    bit           repeated;
    $display("emulator-port reset swept over the end of one record and the start of the next");
    pin_pace = 425;
    sink_gap = 0;
    source_gap = 0;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      // Queue a finished 64-byte read and behind it a finished no-data command or 32-byte read
      second_length = (offset % 2 == 0) ? 0 : 32;
      command_bytes(record, 1, 0, 64, 8'(offset));
      send(record);
      command_bytes(record, second_length != 0, 0, second_length, 8'(offset + 128));
      send(record);
      next_command(first);
      next_command(second);
      if (second_length != 0) begin
        land(second.slot, 0, second_length / 4);
      end
      respond(second.slot, 24, 1'b0, 0);
      land(first.slot, 0, 16);
      respond(first.slot, 24, 1'b0, 0);
      read_data(data, first.slot, 64, 64);
      status_bytes(status, RSP_VALID, first.slot, first.oxid, 64, first.slot, 1'b1);
      first_record = {data, status};
      read_data(data, second.slot, second_length, second_length);
      status_bytes(status, RSP_VALID, second.slot, second.oxid, second_length, second.slot, 1'b1);
      second_record = {data, status};

      // Reset the port a swept time after the pins reach the last eight bytes of the read
      waited = 0;
      while (out_queue.size() < first_record.size() - 8 && waited < 20000) begin
        @(negedge ref_clk);
        waited++;
      end
      idle(offset);
      emu_open = 1'b0;
      reset_at = cycle;
      before_reset = out_queue;
      taken_at = out_time;
      out_queue.delete();
      out_time.delete();
      idle(20);
      emu_open = 1'b1;

      // Keep the whole records that the emulator had before the reset
      if (before_reset.size() >= first_record.size() + second_record.size()) begin
        kept = first_record.size() + second_record.size();
      end else if (before_reset.size() >= first_record.size()) begin
        kept = first_record.size();
      end else begin
        kept = 0;
      end
      first_end = (before_reset.size() >= first_record.size()) ? taken_at[first_record.size() - 1] : 0;

      // Collect the rest once both slots are free again
      waited = 0;
      while ((open_slots != 8'h00 || port_queue.size() != 0) && waited < 20000) begin
        @(negedge ref_clk);
        waited++;
      end
      idle(2 * IDLE_LAG);
      stream = part(before_reset, 0, kept - 1);
      foreach (out_queue[i]) begin
        stream.push_back(out_queue[i]);
      end

      // Accept the read twice only when its last byte left just before the reset
      want = {first_record, second_record};
      whole = stream == want;
      repeated = 1'b0;
      if (!whole && kept == first_record.size() && reset_at - first_end <= IDLE_LAG + 2) begin
        want = {first_record, first_record, second_record};
        repeated = stream == want;
      end
      if (repeated) begin
        repeats++;
      end
      if (!(whole || repeated)) begin
        lost++;
        want = {first_record, second_record};
        void'(same(stream, want, $sformatf("stream at offset %0d", offset)));
        $display("  offset %0d: %0d bytes before the reset, %0d kept, %0d after, reset %0d cycles after the read's last byte",
                 offset, before_reset.size(), kept, out_queue.size(), (kept != 0) ? reset_at - first_end : -1);
      end

      // Check the pace inside each record after the port reopened
      boundary = (kept == 0 || repeated) ? first_record.size() : -1;
      for (int i = 1; i < out_time.size(); i++) begin
        int step = int'(out_time[i] - out_time[i-1]);
        if (i == boundary) begin
          gap_max = (step > gap_max) ? step : gap_max;
        end else begin
          step_max = (step > step_max) ? step : step_max;
        end
      end
      out_queue.delete();
      out_time.delete();
    end
    check(lost == 0, $sformatf("every record whole after a port reset at %0d offsets (%0d failed)", SWEEP_OFFSETS, lost));
    check(step_max <= 5, $sformatf("a byte at every emulator cycle inside a record (longest step %0d cycles)", step_max));
    $display("  gap between records at the pins: at most %0d cycles, read sent twice %0d times", gap_max, repeats);
    pin_pace = 100;
    sink_gap = 20;
    source_gap = 30;
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    emu_open        = 1'b0;
    commit_valid    = 1'b0;
    commit_slot     = '0;
    commit_counts   = '0;
    error_valid     = 1'b0;
    error_slot      = '0;
    xfer_valid      = 1'b0;
    xfer_slot       = '0;
    xfer_offset     = '0;
    xfer_length     = '0;
    rsp_valid       = 1'b0;
    rsp_slot        = '0;
    rsp_length      = '0;
    rsp_flags       = '0;
    rsp_resid       = '0;
    rxid_valid      = 1'b0;
    rxid_slot       = '0;
    rxid            = '0;
    busy_valid      = 1'b0;
    busy_slot       = '0;
    link_reset_seen = 1'b0;
    timeout_limit   = '0;
    abort_pulse     = '0;
    sink_gap        = 20;
    source_gap      = 30;
    foreach (window[s, w]) begin
      window[s][w] = 32'hDEAD_0000 | 32'(w);
    end
    foreach (cmdmem[a]) begin
      cmdmem[a] = {2{32'hBAD0_0000 | 32'(a)}};
    end

    $display("exchange table bench, GRANULE_BYTES %0d, read latencies %0d and %0d",
             GRANULE_BYTES, BANK_READ_LATENCY, CMDMEM_READ_LATENCY);
    repeat (5) @(negedge ref_clk);
    chip_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (5) @(negedge ref_clk);
    check(!emu_in_ready && !emu_out_valid, "port idle while closed");
    emu_open = 1'b1;

    read_out_of_order();
    read_short();
    read_empty();
    write_with_transfer();
    burst_order();
    rejected_commands();
    read_timeout();
    aborts();
    port_closing();
    slot_reuse();
    frame_errors();
    read_longer_than_response();
    timeout_written_late();
    abort_cases();
    release_waits();
    eight_outstanding();
    port_reset_sweep();
    core_reset();

    idle(50);
    check(open_slots == 8'h00, "every slot free at the end");
    check(out_queue.size() == 0, "no stray output bytes");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
