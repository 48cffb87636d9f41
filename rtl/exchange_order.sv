// Exchange order queue

module exchange_order (
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic       push,
  input  logic       push_rejected,
  input  logic [2:0] push_slot,
  output logic       full,

  input  logic [7:0] slot_open,
  output logic       tx_cmd_valid,
  output logic [2:0] tx_cmd_slot,
  input  logic       tx_cmd_ready,
  output logic       cmd_take,

  output logic       head_valid,
  output logic       head_rejected,
  output logic [2:0] head_slot,
  input  logic       pop
);

  logic [3:0] entries [8];
  logic [3:0] tail;
  logic [3:0] transmit;
  logic [3:0] head;
  logic [3:0] transmit_entry;

  assign full           = (tail[2:0] == head[2:0]) && (tail[3] != head[3]);
  assign transmit_entry = entries[transmit[2:0]];
  assign cmd_take       = tx_cmd_valid && tx_cmd_ready;

  // Record each accepted or rejected command
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entries[i] <= '0;
      end
      tail <= '0;
    end else if (push) begin
      entries[tail[2:0]] <= {push_rejected, push_slot};
      tail               <= tail + 4'd1;
    end
  end

  // Offer commands to the transmitter in order
  // An entry whose exchange has finished, or that was rejected, is passed over unsent.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transmit     <= '0;
      tx_cmd_valid <= 1'b0;
      tx_cmd_slot  <= '0;
    end else if (tx_cmd_valid) begin
      if (tx_cmd_ready) begin
        tx_cmd_valid <= 1'b0;
        transmit     <= transmit + 4'd1;
      end
    end else if (transmit != tail) begin
      if (!transmit_entry[3] && slot_open[transmit_entry[2:0]]) begin
        tx_cmd_valid <= 1'b1;
        tx_cmd_slot  <= transmit_entry[2:0];
      end else begin
        transmit <= transmit + 4'd1;
      end
    end
  end

  // Hand entries behind the transmitter to the drain
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
    end else if (pop) begin
      head <= head + 4'd1;
    end
  end

  assign head_valid    = head != transmit;
  assign head_rejected = entries[head[2:0]][3];
  assign head_slot     = entries[head[2:0]][2:0];

endmodule
