// Exchange slot

module exchange_slot #(
  parameter logic [2:0] SLOT = 3'd0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        chip_rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic        unreserve,
  input  logic        take,
  input  logic [12:0] next_use,
  input  logic        command_read,
  input  logic        command_write,
  input  logic [12:0] command_length,
  input  logic        queue,
  input  logic        discard,

  input  logic        load_expected,
  input  logic [12:0] expected_value,

  input  logic        cmd_take,
  input  logic        cmd_sent,
  input  logic        timeout,
  input  logic        abort,
  input  logic        link_reset,

  input  logic        rxid_load,
  input  logic [15:0] rxid_value,
  input  logic        xfer_load,
  input  logic [10:0] xfer_offset_words,
  input  logic [12:0] xfer_length,
  input  logic        xfer_take,
  input  logic        xfer_done,

  input  logic        rsp_load,
  input  logic        rsp_truncated,
  input  logic [11:0] rsp_length,
  input  logic        frame_error,
  input  logic        data_complete,

  input  logic        drain_done,
  input  logic        placement_busy,
  input  logic        transmit_busy,

  output logic        free,
  output logic        in_use,
  output logic        open,
  output logic        finished,
  output logic        read,
  output logic        write,
  output logic        sent,
  output logic        rsp_stored,
  output logic [15:0] oxid,
  output logic [12:0] fcp_dl,
  output logic [12:0] expected_length,
  output logic [5:0]  flags,
  output logic [11:0] rsp_bytes,
  output logic [15:0] rxid,
  output logic        rxid_known,
  output logic        xfer_pending,
  output logic        xfer_waiting,
  output logic [10:0] xfer_offset_words_q,
  output logic [12:0] xfer_length_q
);

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] RESERVED = 3'd1;
  localparam logic [2:0] STAGING  = 3'd2;
  localparam logic [2:0] OPEN     = 3'd3;
  localparam logic [2:0] CLOSED   = 3'd4;
  localparam logic [2:0] DONE     = 3'd5;

  logic [2:0]  state;
  logic [12:0] use_count;
  logic        rsp_valid_flag;
  logic        truncated_flag;
  logic        frame_error_flag;
  logic        timeout_flag;
  logic        aborted_flag;
  logic        link_reset_flag;
  logic        cmd_held;
  logic        cmd_sent_flag;
  logic        rxid_recorded;
  logic        xfer_pending_flag;
  logic        xfer_handed;
  logic        live;
  logic        normal_finish;
  logic        finish;
  logic        release_slot;
  logic        control_enable;
  logic        rxid_enable;
  logic        xfer_enable;
  logic        rsp_enable;
  logic        control_clk;
  logic        use_clk;
  logic        command_clk;
  logic        expected_clk;
  logic        rxid_clk;
  logic        xfer_clk;
  logic        rsp_clk;

  // Decode the state
  assign live          = (state == STAGING) || (state == OPEN);
  assign normal_finish = (state == OPEN) && rsp_valid_flag && (!read || data_complete);
  assign finish        = normal_finish || (live && abort) || ((state == OPEN) && timeout);
  assign release_slot  = (state == DONE) && !placement_busy && !transmit_busy && !cmd_held && !xfer_handed;

  assign rxid_enable = rxid_load && (state == OPEN) && !rxid_recorded;
  assign xfer_enable = xfer_load && (state == OPEN);
  assign rsp_enable  = rsp_load && (state == OPEN);

  assign control_enable = reserve || unreserve || take || queue || discard || finish || drain_done
                          || release_slot || cmd_take || cmd_sent || rxid_enable || xfer_enable
                          || xfer_take || xfer_done || rsp_enable || frame_error || (link_reset && live);

  // Gate each register group
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_use_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (use_clk)
  );

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (load_expected),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  clock_gate u_rxid_gate (
    .clk         (clk),
    .enable      (rxid_enable),
    .test_enable (scan_en),
    .gated_clk   (rxid_clk)
  );

  clock_gate u_xfer_gate (
    .clk         (clk),
    .enable      (xfer_enable),
    .test_enable (scan_en),
    .gated_clk   (xfer_clk)
  );

  clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_enable),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  // Step the state and flags
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state             <= FREE;
      rsp_valid_flag    <= 1'b0;
      frame_error_flag  <= 1'b0;
      timeout_flag      <= 1'b0;
      aborted_flag      <= 1'b0;
      link_reset_flag   <= 1'b0;
      cmd_held          <= 1'b0;
      cmd_sent_flag     <= 1'b0;
      rxid_recorded     <= 1'b0;
      xfer_pending_flag <= 1'b0;
      xfer_handed       <= 1'b0;
    end else begin
      if (reserve) begin
        state <= RESERVED;
      end else if (unreserve || discard || release_slot) begin
        state <= FREE;
      end else if (take) begin
        state <= STAGING;
      end else if (finish) begin
        state <= CLOSED;
      end else if (queue && (state == STAGING)) begin
        state <= OPEN;
      end else if (drain_done) begin
        state <= DONE;
      end

      if (take) begin
        rsp_valid_flag    <= 1'b0;
        frame_error_flag  <= 1'b0;
        timeout_flag      <= 1'b0;
        aborted_flag      <= 1'b0;
        link_reset_flag   <= 1'b0;
        cmd_held          <= 1'b0;
        cmd_sent_flag     <= 1'b0;
        rxid_recorded     <= 1'b0;
        xfer_pending_flag <= 1'b0;
        xfer_handed       <= 1'b0;
      end else begin
        if (rsp_enable) begin
          rsp_valid_flag <= 1'b1;
        end

        if (frame_error && (state == OPEN)) begin
          frame_error_flag <= 1'b1;
        end

        // A normal finish in the same cycle wins over a timeout or an abort
        if (finish && !normal_finish) begin
          timeout_flag <= (state == OPEN) && timeout;
          aborted_flag <= abort;
        end

        if (link_reset && live) begin
          link_reset_flag <= 1'b1;
        end

        if (cmd_take) begin
          cmd_held <= 1'b1;
        end else if (cmd_sent) begin
          cmd_held <= 1'b0;
        end

        if (cmd_sent) begin
          cmd_sent_flag <= 1'b1;
        end

        if (rxid_enable) begin
          rxid_recorded <= 1'b1;
        end

        if (xfer_enable) begin
          xfer_pending_flag <= 1'b1;
        end else if (xfer_done) begin
          xfer_pending_flag <= 1'b0;
        end

        if (xfer_take) begin
          xfer_handed <= 1'b1;
        end else if (xfer_done) begin
          xfer_handed <= 1'b0;
        end
      end
    end
  end

  // Count uses of the slot
  // The count survives a core reset, so it is cleared by the chip reset alone.
  always_ff @(posedge use_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      use_count <= '0;
    end else begin
      use_count <= next_use;
    end
  end

  // Hold the command fields
  always_ff @(posedge command_clk) begin
    fcp_dl <= command_length;
    read   <= command_read;
    write  <= command_write;
  end

  always_ff @(posedge expected_clk) begin
    expected_length <= expected_value;
  end

  always_ff @(posedge rxid_clk) begin
    rxid <= rxid_value;
  end

  always_ff @(posedge xfer_clk) begin
    xfer_offset_words_q <= xfer_offset_words;
    xfer_length_q       <= xfer_length;
  end

  always_ff @(posedge rsp_clk) begin
    rsp_bytes      <= rsp_length;
    truncated_flag <= rsp_truncated;
  end

  // Drive the outputs
  assign free         = state == FREE;
  assign in_use       = (state != FREE) && (state != RESERVED);
  assign open         = state == OPEN;
  assign finished     = state == CLOSED;
  assign sent         = cmd_sent_flag;
  assign rsp_stored   = rsp_valid_flag;
  assign oxid         = {use_count, SLOT};
  assign flags        = {link_reset_flag, aborted_flag, timeout_flag, frame_error_flag,
                         truncated_flag && rsp_valid_flag, rsp_valid_flag};
  assign rxid_known   = rxid_recorded;
  assign xfer_pending = xfer_pending_flag;
  assign xfer_waiting = xfer_pending_flag && !xfer_handed && (state == OPEN);

endmodule
