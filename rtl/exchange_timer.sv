// Exchange timeout

module exchange_timer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [15:0] timeout_limit,
  input  logic        cmd_sent,
  input  logic [2:0]  cmd_sent_slot,
  input  logic [7:0]  slot_timed,

  output logic [7:0]  timeout
);

  logic [9:0]  prescaler;
  logic [15:0] now;
  logic [15:0] stamps [8];
  logic [7:0]  aged;
  logic [15:0] stamp_value;
  logic [2:0]  scan_slot;
  logic        scan;
  logic [15:0] age;
  logic        expired;
  logic        now_clk;

  // Count units of 1024 cycles
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 10'd1;
    end
  end

  clock_gate u_now_gate (
    .clk         (clk),
    .enable      (prescaler == 10'd1023),
    .test_enable (scan_en),
    .gated_clk   (now_clk)
  );

  always_ff @(posedge now_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // Stamp the unit in which FCP_CMND left
  // Slot s is checked in cycle s of each unit, so a command sent before that check in the
  // same unit is stamped one unit early. Its age then counts the checks since it was sent.
  assign scan_slot   = prescaler[2:0];
  assign scan        = prescaler[9:3] == '0;
  assign stamp_value = now - 16'(scan && (scan_slot < cmd_sent_slot));

  for (genvar s = 0; s < 8; s++) begin : g_stamp
    logic        stamp_clk;
    logic [15:0] stamp;

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (cmd_sent && (cmd_sent_slot == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp <= stamp_value;
    end

    assign stamps[s] = stamp;
  end

  // Check one slot per cycle at the start of each unit
  // An age of 65535 marks the slot aged, so that a later limit still sees it as over.
  assign age     = now - stamps[scan_slot];
  assign expired = aged[scan_slot] || (age > timeout_limit);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aged    <= '0;
      timeout <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (cmd_sent && (cmd_sent_slot == 3'(s))) begin
          aged[s] <= 1'b0;
        end else if (scan && (scan_slot == 3'(s)) && (age == 16'hFFFF)) begin
          aged[s] <= 1'b1;
        end
      end

      timeout <= '0;
      if (scan && slot_timed[scan_slot] && (timeout_limit != '0) && expired) begin
        timeout[scan_slot] <= 1'b1;
      end
    end
  end

endmodule
