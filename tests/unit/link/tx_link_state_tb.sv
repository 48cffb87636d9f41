// Port state machine and credit counter bench

`timescale 1ns/1ps

module tx_link_state_tb;

  localparam int ACTIVE = 0;
  localparam int LR1    = 1;
  localparam int LR2    = 2;
  localparam int LR3    = 3;
  localparam int OL1    = 4;
  localparam int LF2    = 5;

  localparam int R_RDY    = 1;
  localparam int IDLE     = 2;
  localparam int LR       = 3;
  localparam int LRR      = 4;
  localparam int NOS      = 5;
  localparam int OLS      = 6;
  localparam int LOST     = 7;
  localparam int ACQUIRED = 8;
  localparam int REQUEST  = 9;
  localparam int RX_RESET = 10;

  logic       clk;
  logic       rst_n;
  logic       link_event_valid;
  logic [3:0] link_event_code;
  logic       link_reset_request;
  logic       rx_link_reset_done;
  logic       rrdy_request;
  logic       frame_started;
  logic       rrdy_sent;
  logic [7:0] peer_bb_credit;
  logic [2:0] link_state;
  logic       rx_sync;
  logic [7:0] credit_in_use;
  logic       credit_available;
  logic       rrdy_owed;
  logic       link_reset_seen;

  int passed;
  int failed;

  // Next state for each state (row) and event code 1 to 10 (column); -1 keeps the state
  int table_next [6][11] = '{
    '{-1, -1, -1,     LR2, -1,  OL1, LR1, LF2, -1, LR1, LR1},
    '{-1, -1, -1,     LR2, LR3, OL1, -1,  LF2, -1, LR1, LR1},
    '{-1, -1, ACTIVE, -1,  LR3, OL1, LR1, LF2, -1, LR1, LR1},
    '{-1, -1, ACTIVE, LR2, -1,  OL1, LR1, LF2, -1, LR1, LR1},
    '{-1, -1, -1,     LR2, -1,  -1,  LR1, LF2, -1, LR1, LR1},
    '{-1, -1, -1,     LR2, -1,  OL1, LR1, LF2, -1, LR1, LR1}
  };

  tx_link_state u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_event_valid   (link_event_valid),
    .link_event_code    (link_event_code),
    .link_reset_request (link_reset_request),
    .rx_link_reset_done (rx_link_reset_done),
    .rrdy_request       (rrdy_request),
    .frame_started      (frame_started),
    .rrdy_sent          (rrdy_sent),
    .peer_bb_credit     (peer_bb_credit),
    .link_state         (link_state),
    .rx_sync            (rx_sync),
    .credit_in_use      (credit_in_use),
    .credit_available   (credit_available),
    .rrdy_owed          (rrdy_owed),
    .link_reset_seen    (link_reset_seen)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic apply(input int code);
    @(negedge clk);
    link_event_valid   = (code <= ACQUIRED);
    link_event_code    = 4'(code);
    link_reset_request = (code == REQUEST);
    rx_link_reset_done = (code == RX_RESET);
    @(negedge clk);
    link_event_valid   = 1'b0;
    link_reset_request = 1'b0;
    rx_link_reset_done = 1'b0;
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    apply(ACQUIRED);
  endtask

  // Reach a state from reset, where the receiver is in sync
  task automatic reach(input int state);
    restart();
    case (state)
      ACTIVE: begin apply(LRR); apply(IDLE); end
      LR2:    apply(LR);
      LR3:    apply(LRR);
      OL1:    apply(NOS);
      LF2:    begin apply(LOST); apply(ACQUIRED); end
      default: ;
    endcase
  endtask

  initial begin
    int expected;

    passed = 0;
    failed = 0;
    rst_n              = 1'b0;
    link_event_valid   = 1'b0;
    link_event_code    = '0;
    link_reset_request = 1'b0;
    rx_link_reset_done = 1'b0;
    rrdy_request       = 1'b0;
    frame_started      = 1'b0;
    rrdy_sent          = 1'b0;
    peer_bb_credit     = 8'd2;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    $display("state table: every state against every event");
    for (int state = 0; state < 6; state++) begin
      for (int code = 1; code <= 10; code++) begin
        reach(state);
        check(int'(link_state) == state, $sformatf("reached state %0d, got %0d", state, link_state));
        apply(code);
        expected = (table_next[state][code] < 0) ? state : table_next[state][code];
        check(int'(link_state) == expected,
              $sformatf("state %0d, event %0d: went to %0d, expected %0d", state, code, link_state, expected));
      end
    end

    // LF2 takes no sequence until the receiver reports sync again
    $display("LF2 waits for sync");
    restart();
    apply(LOST);
    apply(OLS);
    check(int'(link_state) == LF2, "LF2 ignores OLS while out of sync");
    apply(ACQUIRED);
    apply(OLS);
    check(int'(link_state) == LR1, "LF2 takes OLS after sync is acquired");

    // Credit: frames started less R_RDYs, floored at zero, both in one cycle leave it unchanged
    $display("BB_Credit count");
    reach(ACTIVE);
    check(credit_available && credit_in_use == 0, "credit free after the link reset");
    @(negedge clk);
    frame_started = 1'b1;
    @(negedge clk);
    check(credit_in_use == 1 && credit_available, "one frame in flight");
    link_event_valid = 1'b1;
    link_event_code  = 4'(R_RDY);
    @(negedge clk);
    frame_started    = 1'b0;
    link_event_valid = 1'b0;
    check(credit_in_use == 1, "a frame start and an R_RDY in one cycle leave the count");
    @(negedge clk);
    frame_started = 1'b1;
    @(negedge clk);
    frame_started = 1'b0;
    check(credit_in_use == 2 && !credit_available, "no credit at PEER_BB_CREDIT");
    repeat (3) apply(R_RDY);
    check(credit_in_use == 0, "floored at zero");
    apply(LR);
    check(credit_in_use == 0 && int'(link_state) == LR2, "LR clears the count");

    // Owed R_RDYs: four at most, cleared on entering LR1 with a request in the same cycle
    $display("owed R_RDYs");
    reach(ACTIVE);
    repeat (6) begin
      @(negedge clk);
      rrdy_request = 1'b1;
    end
    @(negedge clk);
    rrdy_request = 1'b0;
    check(u_dut.owed_q == 3'd4, $sformatf("owed count stops at four (%0d)", u_dut.owed_q));
    repeat (4) begin
      @(negedge clk);
      rrdy_sent = 1'b1;
    end
    @(negedge clk);
    rrdy_sent = 1'b0;
    check(!rrdy_owed, "four R_RDYs sent clear the count");
    @(negedge clk);
    rrdy_request       = 1'b1;
    link_reset_request = 1'b1;
    @(negedge clk);
    rrdy_request       = 1'b0;
    link_reset_request = 1'b0;
    check(!rrdy_owed && link_reset_seen && int'(link_state) == LR1,
          "a request in the cycle of entering LR1 is cleared with the rest, and the entry is reported");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
