// Transmit link

module tx_link #(
  parameter int BANK_READ_LATENCY   = fcsa_pkg::BANK_READ_LATENCY,
  parameter int CMDMEM_READ_LATENCY = fcsa_pkg::CMDMEM_READ_LATENCY
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_clk_div,
  input  logic        tx_phase,
  input  logic        scan_en,

  input  logic [23:0] s_id,
  input  logic [23:0] d_id,
  input  logic [7:0]  peer_bb_credit,
  input  logic        link_reset_request,
  input  logic        rx_link_reset_done,

  input  logic        link_event_valid,
  input  logic [3:0]  link_event_code,
  input  logic        rrdy_request,

  input  logic        tx_cmd_valid,
  input  logic [2:0]  tx_cmd_slot,
  input  logic [15:0] tx_cmd_oxid,
  output logic        tx_cmd_ready,
  output logic        tx_cmd_sent,
  output logic [2:0]  tx_cmd_sent_slot,
  input  logic        tx_data_valid,
  input  logic [2:0]  tx_data_slot,
  input  logic [15:0] tx_data_oxid,
  input  logic [15:0] tx_data_rxid,
  input  logic [12:0] tx_data_offset,
  input  logic [12:0] tx_data_length,
  output logic        tx_data_ready,
  output logic        tx_data_done,
  output logic [2:0]  tx_data_done_slot,
  output logic        tx_busy_valid,
  output logic [2:0]  tx_busy_slot,

  output logic        transmit_req,
  output logic [2:0]  transmit_exchange,
  output logic [9:0]  transmit_word,
  input  logic        transmit_ack,
  input  logic        transmit_rvalid,
  input  logic [31:0] transmit_rdata,
  output logic        cmdmem_transmit_req,
  output logic [5:0]  cmdmem_transmit_address,
  input  logic        cmdmem_transmit_ack,
  input  logic        cmdmem_transmit_rvalid,
  input  logic [63:0] cmdmem_transmit_rdata,

  output logic [19:0] tx_data_pad,
  output logic        tx_clk_pad,
  output logic [2:0]  link_state,
  output logic        rx_sync,
  output logic [7:0]  credit_in_use,
  output logic        link_reset_seen
);

  logic        phase_q;
  logic        credit_available;
  logic        rrdy_owed;
  logic        frame_started;
  logic        rrdy_sent;

  logic        command_valid;
  logic        command_ready;
  logic [2:0]  command_slot;
  logic [15:0] command_oxid;
  logic [31:0] command_word;
  logic        command_start;
  logic        command_pop;

  logic        data_valid;
  logic        data_ready;
  logic [2:0]  data_slot;
  logic [15:0] data_oxid;
  logic [15:0] data_rxid;
  logic [12:0] data_offset;
  logic [2:0]  data_sequence_count;
  logic [8:0]  data_frame_words;
  logic        data_last;
  logic [1:0]  data_fill;
  logic [31:0] data_word;
  logic        data_start;
  logic        data_pop;

  logic [7:0]  char_data;
  logic        char_control;
  logic        char_eof_select;
  logic [9:0]  code;

  // Keep a local copy of the divider phase; it toggles every cycle, so the inverse of tx_phase
  // is next cycle's tx_phase, and the framer and holding register see a register, not a port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !tx_phase;
    end
  end

  tx_link_state u_link_state (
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

  tx_scheduler #(
    .BANK_LATENCY   (BANK_READ_LATENCY),
    .CMDMEM_LATENCY (CMDMEM_READ_LATENCY)
  ) u_scheduler (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .tx_cmd_valid            (tx_cmd_valid),
    .tx_cmd_slot             (tx_cmd_slot),
    .tx_cmd_oxid             (tx_cmd_oxid),
    .tx_cmd_ready            (tx_cmd_ready),
    .tx_data_valid           (tx_data_valid),
    .tx_data_slot            (tx_data_slot),
    .tx_data_oxid            (tx_data_oxid),
    .tx_data_rxid            (tx_data_rxid),
    .tx_data_offset          (tx_data_offset),
    .tx_data_length          (tx_data_length),
    .tx_data_ready           (tx_data_ready),
    .transmit_req            (transmit_req),
    .transmit_exchange       (transmit_exchange),
    .transmit_word           (transmit_word),
    .transmit_ack            (transmit_ack),
    .transmit_rvalid         (transmit_rvalid),
    .transmit_rdata          (transmit_rdata),
    .cmdmem_transmit_req     (cmdmem_transmit_req),
    .cmdmem_transmit_address (cmdmem_transmit_address),
    .cmdmem_transmit_ack     (cmdmem_transmit_ack),
    .cmdmem_transmit_rvalid  (cmdmem_transmit_rvalid),
    .cmdmem_transmit_rdata   (cmdmem_transmit_rdata),
    .command_valid           (command_valid),
    .command_ready           (command_ready),
    .command_slot            (command_slot),
    .command_oxid            (command_oxid),
    .command_word            (command_word),
    .command_start           (command_start),
    .command_pop             (command_pop),
    .data_valid              (data_valid),
    .data_ready              (data_ready),
    .data_slot               (data_slot),
    .data_oxid               (data_oxid),
    .data_rxid               (data_rxid),
    .data_offset             (data_offset),
    .data_sequence_count     (data_sequence_count),
    .data_frame_words        (data_frame_words),
    .data_last               (data_last),
    .data_fill               (data_fill),
    .data_word               (data_word),
    .data_start              (data_start),
    .data_pop                (data_pop)
  );

  tx_framer u_framer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .tx_phase            (phase_q),
    .s_id                (s_id),
    .d_id                (d_id),
    .link_state          (link_state),
    .credit_available    (credit_available),
    .rrdy_owed           (rrdy_owed),
    .rrdy_request        (rrdy_request),
    .frame_started       (frame_started),
    .rrdy_sent           (rrdy_sent),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_slot        (command_slot),
    .command_oxid        (command_oxid),
    .command_word        (command_word),
    .command_start       (command_start),
    .command_pop         (command_pop),
    .data_valid          (data_valid),
    .data_ready          (data_ready),
    .data_slot           (data_slot),
    .data_oxid           (data_oxid),
    .data_rxid           (data_rxid),
    .data_offset         (data_offset),
    .data_sequence_count (data_sequence_count),
    .data_frame_words    (data_frame_words),
    .data_last           (data_last),
    .data_fill           (data_fill),
    .data_word           (data_word),
    .data_start          (data_start),
    .data_pop            (data_pop),
    .char_data           (char_data),
    .char_control        (char_control),
    .char_eof_select     (char_eof_select),
    .tx_cmd_sent         (tx_cmd_sent),
    .tx_cmd_sent_slot    (tx_cmd_sent_slot),
    .tx_data_done        (tx_data_done),
    .tx_data_done_slot   (tx_data_done_slot),
    .tx_busy_valid       (tx_busy_valid),
    .tx_busy_slot        (tx_busy_slot)
  );

  encoder_8b10b u_encoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .data       (char_data),
    .control    (char_control),
    .eof_select (char_eof_select),
    .code       (code)
  );

  tx_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tx_phase    (phase_q),
    .tx_clk_div  (tx_clk_div),
    .code        (code),
    .tx_data_pad (tx_data_pad)
  );

  // Forward the inverse of tx_clk_div, so the peer samples midway between data changes
  clock_inv u_tx_clk_inv (
    .clk_in  (tx_clk_div),
    .clk_out (tx_clk_pad)
  );

endmodule
