// Link state, BB_Credit and owed R_RDYs

module tx_link_state
  import fcsa_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_event_valid,
  input  logic [3:0] link_event_code,
  input  logic       link_reset_request,
  input  logic       rx_link_reset_done,
  input  logic       rrdy_request,
  input  logic       frame_started,
  input  logic       rrdy_sent,
  input  logic [7:0] peer_bb_credit,
  output logic [2:0] link_state,
  output logic       rx_sync,
  output logic [7:0] credit_in_use,
  output logic       credit_available,
  output logic       rrdy_owed,
  output logic       link_reset_seen
);

  localparam logic [2:0] RRDY_OWED_MAX = 3'd4;

  logic [2:0] state_q;
  logic [2:0] state_next;
  logic       entering_reset;
  logic       event_rrdy;
  logic       event_idle;
  logic       event_lr;
  logic       event_lrr;
  logic       event_nos;
  logic       event_ols;
  logic       event_lost;
  logic       event_acquired;
  logic [7:0] credit_q;
  logic [2:0] owed_q;

  assign event_rrdy     = link_event_valid && (link_event_code == EVENT_R_RDY);
  assign event_idle     = link_event_valid && (link_event_code == EVENT_IDLE);
  assign event_lr       = link_event_valid && (link_event_code == EVENT_LR);
  assign event_lrr      = link_event_valid && (link_event_code == EVENT_LRR);
  assign event_nos      = link_event_valid && (link_event_code == EVENT_NOS);
  assign event_ols      = link_event_valid && (link_event_code == EVENT_OLS);
  assign event_lost     = link_event_valid && (link_event_code == EVENT_SYNC_LOST);
  assign event_acquired = link_event_valid && (link_event_code == EVENT_SYNC_ACQUIRED);

  // Follow the port state table; loss of sync wins, then a reset request
  always_comb begin
    state_next = state_q;
    if (event_lost) begin
      state_next = LINK_LF2;
    end else if (link_reset_request || rx_link_reset_done) begin
      state_next = LINK_LR1;
    end else begin
      case (state_q)
        LINK_ACTIVE: begin
          if (event_nos) state_next = LINK_OL1;
          if (event_ols) state_next = LINK_LR1;
          if (event_lr)  state_next = LINK_LR2;
        end
        LINK_LR1: begin
          if (event_lrr) state_next = LINK_LR3;
          if (event_lr)  state_next = LINK_LR2;
          if (event_nos) state_next = LINK_OL1;
        end
        // OLS in LR2 or LR3 restarts the link reset, or a peer left in OL1 would wait forever
        LINK_LR2: begin
          if (event_idle) state_next = LINK_ACTIVE;
          if (event_lrr)  state_next = LINK_LR3;
          if (event_nos)  state_next = LINK_OL1;
          if (event_ols)  state_next = LINK_LR1;
        end
        LINK_LR3: begin
          if (event_idle) state_next = LINK_ACTIVE;
          if (event_lr)   state_next = LINK_LR2;
          if (event_nos)  state_next = LINK_OL1;
          if (event_ols)  state_next = LINK_LR1;
        end
        LINK_OL1: begin
          if (event_lr)  state_next = LINK_LR2;
          if (event_ols) state_next = LINK_LR1;
        end
        default: begin
          if (rx_sync && event_ols) state_next = LINK_LR1;
          if (rx_sync && event_lr)  state_next = LINK_LR2;
          if (rx_sync && event_nos) state_next = LINK_OL1;
        end
      endcase
    end
  end

  assign entering_reset = (state_next == LINK_LR1 || state_next == LINK_LR2) && (state_next != state_q);

  // Start in LR1 after the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= LINK_LR1;
      link_reset_seen <= 1'b0;
    end else begin
      state_q         <= state_next;
      link_reset_seen <= entering_reset;
    end
  end

  // Infer receiver sync from the events; every ordered set event comes from a receiver in sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sync <= 1'b0;
    end else if (event_lost || rx_link_reset_done) begin
      rx_sync <= 1'b0;
    end else if (event_acquired || event_rrdy || event_idle || event_lr || event_lrr || event_nos || event_ols) begin
      rx_sync <= 1'b1;
    end
  end

  // Count frames awaiting R_RDY, floored at zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else if (entering_reset) begin
      credit_q <= '0;
    end else if (frame_started && !event_rrdy) begin
      credit_q <= credit_q + 8'd1;
    end else if (!frame_started && event_rrdy && credit_q != 8'd0) begin
      credit_q <= credit_q - 8'd1;
    end
  end

  // Count R_RDYs owed to the peer, four at most
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_q <= '0;
    end else if (entering_reset) begin
      owed_q <= '0;
    end else if (rrdy_request && !rrdy_sent && owed_q != RRDY_OWED_MAX) begin
      owed_q <= owed_q + 3'd1;
    end else if (!rrdy_request && rrdy_sent && owed_q != 3'd0) begin
      owed_q <= owed_q - 3'd1;
    end
  end

  assign link_state       = state_q;
  assign credit_in_use    = credit_q;
  assign credit_available = (credit_q < peer_bb_credit);
  assign rrdy_owed        = (owed_q != 3'd0);

endmodule
