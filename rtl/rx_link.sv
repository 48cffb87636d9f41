// Receive link

module rx_link (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data_pad,
  input  logic        rx_sigdet_pad,
  output logic        fifo_write,
  output logic [33:0] fifo_write_data,
  input  logic        fifo_write_ready,
  input  logic        fifo_write_flushed
);

  logic [19:0] capture_data;
  logic        sigdet;
  logic [19:0] aligned;
  logic        in_sync;
  logic        sync_lost;
  logic        sync_acquired;
  logic        word_strobe;
  logic        word_violation;
  logic        word_ordered_set;

  rx_capture u_capture (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data_pad   (rx_data_pad),
    .rx_sigdet_pad (rx_sigdet_pad),
    .data          (capture_data),
    .sigdet        (sigdet)
  );

  rx_aligner u_aligner (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .capture_data     (capture_data),
    .sigdet           (sigdet),
    .word_strobe      (word_strobe),
    .word_violation   (word_violation),
    .word_ordered_set (word_ordered_set),
    .aligned          (aligned),
    .in_sync          (in_sync),
    .sync_lost        (sync_lost),
    .sync_acquired    (sync_acquired)
  );

  rx_word u_word (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .aligned            (aligned),
    .in_sync            (in_sync),
    .sync_lost          (sync_lost),
    .sync_acquired      (sync_acquired),
    .word_strobe        (word_strobe),
    .word_violation     (word_violation),
    .word_ordered_set   (word_ordered_set),
    .fifo_write         (fifo_write),
    .fifo_write_data    (fifo_write_data),
    .fifo_write_ready   (fifo_write_ready),
    .fifo_write_flushed (fifo_write_flushed)
  );

endmodule
