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
  logic        unit_end;
  logic        unit_ending;
  logic [15:0] now;
  logic [15:0] now_plus_one;
  logic [15:0] next_now;
  logic [15:0] stamps [8];
  logic [7:0]  aged;
  logic [15:0] stamp_value;
  logic [2:0]  scan_slot;
  logic [2:0]  fetch_slot;
  logic [2:0]  next_slot;
  logic [15:0] stamp_ahead;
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

  assign unit_end     = prescaler == 10'd1023;
  assign now_plus_one = now + 16'd1;

  clock_gate u_now_gate (
    .clk         (clk),
    .enable      (unit_end),
    .test_enable (scan_en),
    .gated_clk   (now_clk)
  );

  always_ff @(posedge now_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now <= '0;
    end else begin
      now <= now_plus_one;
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

  // Fetch the stamp two cycles ahead of its check
  // The stamp and the age are registered in turn to keep the slot mux and the
  // subtraction off the compare. A slot stamped in the cycle just before its check is
  // given an age of 1, which is what its new stamp yields at every check.
  assign fetch_slot = scan_slot + 3'd2;
  assign next_slot  = scan_slot + 3'd1;

  always_ff @(posedge clk) begin
    if (cmd_sent && (cmd_sent_slot == fetch_slot)) begin
      stamp_ahead <= stamp_value;
    end else begin
      stamp_ahead <= stamps[fetch_slot];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unit_ending <= 1'b0;
    end else begin
      unit_ending <= prescaler == 10'd1022;
    end
  end

  // Take the age against the next cycle's unit
  assign next_now = unit_ending ? now_plus_one : now;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      age <= '0;
    end else if (cmd_sent && (cmd_sent_slot == next_slot)) begin
      age <= 16'd1;
    end else begin
      age <= next_now - stamp_ahead;
    end
  end

  // Check one slot per cycle at the start of each unit
  // An age of 65535 marks the slot aged, so that a later limit still sees it as over.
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
