// FCSA core

module fcsa_core #(
  parameter int GRANULE_BYTES = 128
) (
  input  logic        ref_clk,
  input  logic        rx_clk,
  input  logic        emu_clk,
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [19:0] rx_data,
  input  logic        rx_sigdet,
  output logic [19:0] tx_data,
  output logic        tx_clk,

  input  logic [7:0]  emu_in_data,
  input  logic        emu_in_valid,
  output logic        emu_in_ready,
  output logic [7:0]  emu_out_data,
  output logic        emu_out_valid,
  input  logic        emu_out_ready,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  localparam int GRANULES = 4096 / GRANULE_BYTES;
  localparam int GRANULE_WORDS = GRANULE_BYTES / 4;
  localparam int COUNT_BITS = $clog2(GRANULE_WORDS) + 1;

  // Clocks and resets
  logic rx_clk_int;
  logic emu_clk_int;
  logic spi_clk_int;
  logic tx_clk_div;
  logic tx_phase;
  logic chip_rst_n;
  logic core_rst_n;
  logic rx_rst_n;
  logic emu_rst_n;

  // Receive FIFO
  logic        rx_write_valid;
  logic [33:0] rx_write_data;
  logic        rx_write_ready;
  logic        rx_write_flushed;
  logic        rx_fifo_valid;
  logic [33:0] rx_fifo_data;
  logic        rx_fifo_ready;
  logic        rx_fifo_flushed;

  // Exchange state toward placement
  logic [8*16-1:0] slot_oxid;
  logic [7:0]      slot_read_open;
  logic [7:0]      slot_write_open;
  logic [7:0]      slot_rsp_open;
  logic [8*13-1:0] slot_fcp_dl;
  logic [7:0]      slot_xfer_pending;

  // Placement results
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
  logic                           link_event_valid;
  logic [3:0]                     link_event_code;
  logic                           rrdy_request;
  logic                           count_dropped;
  logic                           count_crc_error;
  logic                           count_cut;

  // Bank ports
  logic        place_req;
  logic [2:0]  place_exchange;
  logic [9:0]  place_word;
  logic [31:0] place_data;
  logic        place_ack;
  logic        transmit_req;
  logic [2:0]  transmit_exchange;
  logic [9:0]  transmit_word;
  logic        transmit_ack;
  logic        transmit_rvalid;
  logic [31:0] transmit_rdata;
  logic        drain_req;
  logic [2:0]  drain_exchange;
  logic [9:0]  drain_word;
  logic        drain_ack;
  logic        drain_rvalid;
  logic [31:0] drain_rdata;
  logic        stage_req;
  logic [2:0]  stage_exchange;
  logic [9:0]  stage_word;
  logic [31:0] stage_data;
  logic        stage_ack;

  // Command memory ports
  logic        cmdmem_place_req;
  logic [5:0]  cmdmem_place_address;
  logic [31:0] cmdmem_place_data;
  logic        cmdmem_place_half;
  logic        cmdmem_place_ack;
  logic        cmdmem_transmit_req;
  logic [5:0]  cmdmem_transmit_address;
  logic        cmdmem_transmit_ack;
  logic        cmdmem_transmit_rvalid;
  logic [63:0] cmdmem_transmit_rdata;
  logic        cmdmem_drain_req;
  logic [5:0]  cmdmem_drain_address;
  logic        cmdmem_drain_ack;
  logic        cmdmem_drain_rvalid;
  logic [63:0] cmdmem_drain_rdata;
  logic        cmdmem_stage_req;
  logic [5:0]  cmdmem_stage_address;
  logic [63:0] cmdmem_stage_data;
  logic [1:0]  cmdmem_stage_mask;
  logic        cmdmem_stage_ack;

  // Transmit requests and reports
  logic        tx_cmd_valid;
  logic [2:0]  tx_cmd_slot;
  logic [15:0] tx_cmd_oxid;
  logic        tx_cmd_ready;
  logic        tx_cmd_sent;
  logic [2:0]  tx_cmd_sent_slot;
  logic        tx_data_valid;
  logic [2:0]  tx_data_slot;
  logic [15:0] tx_data_oxid;
  logic [15:0] tx_data_rxid;
  logic [12:0] tx_data_offset;
  logic [12:0] tx_data_length;
  logic        tx_data_ready;
  logic        tx_data_done;
  logic [2:0]  tx_data_done_slot;
  logic        tx_busy_valid;
  logic [2:0]  tx_busy_slot;
  logic        link_reset_seen;
  logic [2:0]  link_state;
  logic        rx_sync;
  logic [7:0]  credit_in_use;

  // Emulator bytes in ref_clk
  logic       host_in_valid;
  logic [7:0] host_in_data;
  logic       host_in_ready;
  logic       host_out_valid;
  logic [7:0] host_out_data;
  logic       host_out_ready;
  logic       host_out_idle;
  logic [7:0] emu_out_data_func;

  // Registers
  logic        reg_request;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [23:0] s_id;
  logic [23:0] d_id;
  logic [7:0]  peer_bb_credit;
  logic [15:0] timeout_limit;
  logic [7:0]  abort_pulse;
  logic        link_reset_request;
  logic        emu_open;
  logic        rx_link_reset_bit;
  logic        emu_port_reset_bit;
  logic        core_reset_bit;
  logic        rx_link_reset_done;
  logic [7:0]  open_slots;

  clock_reset u_clock_reset (
    .ref_clk            (ref_clk),
    .rx_clk             (rx_clk),
    .emu_clk            (emu_clk),
    .spi_clk            (spi_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .rx_link_reset_bit  (rx_link_reset_bit),
    .emu_port_reset_bit (emu_port_reset_bit),
    .core_reset_bit     (core_reset_bit),
    .rx_clk_int         (rx_clk_int),
    .emu_clk_int        (emu_clk_int),
    .spi_clk_int        (spi_clk_int),
    .tx_clk_div         (tx_clk_div),
    .tx_phase           (tx_phase),
    .chip_rst_n         (chip_rst_n),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n),
    .emu_rst_n          (emu_rst_n)
  );

  rx_link u_rx_link (
    .rx_clk             (rx_clk_int),
    .rx_rst_n           (rx_rst_n),
    .rx_data_pad        (rx_data),
    .rx_sigdet_pad      (rx_sigdet),
    .fifo_write         (rx_write_valid),
    .fifo_write_data    (rx_write_data),
    .fifo_write_ready   (rx_write_ready),
    .fifo_write_flushed (rx_write_flushed)
  );

  async_fifo #(
    .WIDTH (34),
    .DEPTH (8)
  ) u_rx_fifo (
    .write_clk     (rx_clk_int),
    .write_rst_n   (rx_rst_n),
    .write_valid   (rx_write_valid),
    .write_data    (rx_write_data),
    .write_ready   (rx_write_ready),
    .write_flushed (rx_write_flushed),
    .write_level   (),
    .read_clk      (ref_clk),
    .read_rst_n    (core_rst_n),
    .read_valid    (rx_fifo_valid),
    .read_data     (rx_fifo_data),
    .read_ready    (rx_fifo_ready),
    .read_flushed  (rx_fifo_flushed)
  );

  placement #(
    .GRANULE_BYTES (GRANULE_BYTES)
  ) u_placement (
    .clk                  (ref_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .rx_fifo_valid        (rx_fifo_valid),
    .rx_fifo_data         (rx_fifo_data),
    .rx_fifo_flushed      (rx_fifo_flushed),
    .rx_fifo_ready        (rx_fifo_ready),
    .slot_oxid            (slot_oxid),
    .slot_read_open       (slot_read_open),
    .slot_write_open      (slot_write_open),
    .slot_rsp_open        (slot_rsp_open),
    .slot_fcp_dl          (slot_fcp_dl),
    .slot_xfer_pending    (slot_xfer_pending),
    .commit_valid         (commit_valid),
    .commit_slot          (commit_slot),
    .commit_counts        (commit_counts),
    .error_valid          (error_valid),
    .error_slot           (error_slot),
    .xfer_valid           (xfer_valid),
    .xfer_slot            (xfer_slot),
    .xfer_offset          (xfer_offset),
    .xfer_length          (xfer_length),
    .rsp_valid            (rsp_valid),
    .rsp_slot             (rsp_slot),
    .rsp_length           (rsp_length),
    .rsp_flags            (rsp_flags),
    .rsp_resid            (rsp_resid),
    .rxid_valid           (rxid_valid),
    .rxid_slot            (rxid_slot),
    .rxid                 (rxid),
    .busy_valid           (busy_valid),
    .busy_slot            (busy_slot),
    .place_req            (place_req),
    .place_exchange       (place_exchange),
    .place_word           (place_word),
    .place_data           (place_data),
    .place_ack            (place_ack),
    .cmdmem_place_req     (cmdmem_place_req),
    .cmdmem_place_address (cmdmem_place_address),
    .cmdmem_place_data    (cmdmem_place_data),
    .cmdmem_place_half    (cmdmem_place_half),
    .cmdmem_place_ack     (cmdmem_place_ack),
    .link_event_valid     (link_event_valid),
    .link_event_code      (link_event_code),
    .rrdy_request         (rrdy_request),
    .count_dropped        (count_dropped),
    .count_crc_error      (count_crc_error),
    .count_cut            (count_cut)
  );

  exchange_table #(
    .GRANULE_BYTES       (GRANULE_BYTES),
    .BANK_READ_LATENCY   (fcsa_pkg::BANK_READ_LATENCY),
    .CMDMEM_READ_LATENCY (fcsa_pkg::CMDMEM_READ_LATENCY)
  ) u_exchange_table (
    .ref_clk              (ref_clk),
    .core_rst_n           (core_rst_n),
    .chip_rst_n           (chip_rst_n),
    .scan_en              (scan_en),
    .emu_in_valid         (host_in_valid),
    .emu_in_data          (host_in_data),
    .emu_in_ready         (host_in_ready),
    .emu_out_valid        (host_out_valid),
    .emu_out_data         (host_out_data),
    .emu_out_ready        (host_out_ready),
    .emu_out_idle         (host_out_idle),
    .emu_open             (emu_open),
    .slot_oxid            (slot_oxid),
    .slot_read_open       (slot_read_open),
    .slot_write_open      (slot_write_open),
    .slot_rsp_open        (slot_rsp_open),
    .slot_fcp_dl          (slot_fcp_dl),
    .slot_xfer_pending    (slot_xfer_pending),
    .commit_valid         (commit_valid),
    .commit_slot          (commit_slot),
    .commit_counts        (commit_counts),
    .error_valid          (error_valid),
    .error_slot           (error_slot),
    .xfer_valid           (xfer_valid),
    .xfer_slot            (xfer_slot),
    .xfer_offset          (xfer_offset),
    .xfer_length          (xfer_length),
    .rsp_valid            (rsp_valid),
    .rsp_slot             (rsp_slot),
    .rsp_length           (rsp_length),
    .rsp_flags            (rsp_flags),
    .rsp_resid            (rsp_resid),
    .rxid_valid           (rxid_valid),
    .rxid_slot            (rxid_slot),
    .rxid                 (rxid),
    .busy_valid           (busy_valid),
    .busy_slot            (busy_slot),
    .tx_cmd_valid         (tx_cmd_valid),
    .tx_cmd_slot          (tx_cmd_slot),
    .tx_cmd_oxid          (tx_cmd_oxid),
    .tx_cmd_ready         (tx_cmd_ready),
    .tx_cmd_sent          (tx_cmd_sent),
    .tx_cmd_sent_slot     (tx_cmd_sent_slot),
    .tx_data_valid        (tx_data_valid),
    .tx_data_slot         (tx_data_slot),
    .tx_data_oxid         (tx_data_oxid),
    .tx_data_rxid         (tx_data_rxid),
    .tx_data_offset       (tx_data_offset),
    .tx_data_length       (tx_data_length),
    .tx_data_ready        (tx_data_ready),
    .tx_data_done         (tx_data_done),
    .tx_data_done_slot    (tx_data_done_slot),
    .tx_busy_valid        (tx_busy_valid),
    .tx_busy_slot         (tx_busy_slot),
    .link_reset_seen      (link_reset_seen),
    .drain_req            (drain_req),
    .drain_exchange       (drain_exchange),
    .drain_word           (drain_word),
    .drain_ack            (drain_ack),
    .drain_rvalid         (drain_rvalid),
    .drain_rdata          (drain_rdata),
    .stage_req            (stage_req),
    .stage_exchange       (stage_exchange),
    .stage_word           (stage_word),
    .stage_data           (stage_data),
    .stage_ack            (stage_ack),
    .cmdmem_stage_req     (cmdmem_stage_req),
    .cmdmem_stage_address (cmdmem_stage_address),
    .cmdmem_stage_data    (cmdmem_stage_data),
    .cmdmem_stage_mask    (cmdmem_stage_mask),
    .cmdmem_stage_ack     (cmdmem_stage_ack),
    .cmdmem_drain_req     (cmdmem_drain_req),
    .cmdmem_drain_address (cmdmem_drain_address),
    .cmdmem_drain_ack     (cmdmem_drain_ack),
    .cmdmem_drain_rvalid  (cmdmem_drain_rvalid),
    .cmdmem_drain_rdata   (cmdmem_drain_rdata),
    .timeout_limit        (timeout_limit),
    .abort_pulse          (abort_pulse),
    .open_slots           (open_slots)
  );

  command_memory u_command_memory (
    .clk              (ref_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .place_req        (cmdmem_place_req),
    .place_address    (cmdmem_place_address),
    .place_data       (cmdmem_place_data),
    .place_half       (cmdmem_place_half),
    .place_ack        (cmdmem_place_ack),
    .transmit_req     (cmdmem_transmit_req),
    .transmit_address (cmdmem_transmit_address),
    .transmit_ack     (cmdmem_transmit_ack),
    .transmit_rvalid  (cmdmem_transmit_rvalid),
    .transmit_rdata   (cmdmem_transmit_rdata),
    .drain_req        (cmdmem_drain_req),
    .drain_address    (cmdmem_drain_address),
    .drain_ack        (cmdmem_drain_ack),
    .drain_rvalid     (cmdmem_drain_rvalid),
    .drain_rdata      (cmdmem_drain_rdata),
    .stage_req        (cmdmem_stage_req),
    .stage_address    (cmdmem_stage_address),
    .stage_data       (cmdmem_stage_data),
    .stage_mask       (cmdmem_stage_mask),
    .stage_ack        (cmdmem_stage_ack)
  );

  bank_arbiter u_bank_arbiter (
    .clk               (ref_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .place_req         (place_req),
    .place_exchange    (place_exchange),
    .place_word        (place_word),
    .place_data        (place_data),
    .place_ack         (place_ack),
    .transmit_req      (transmit_req),
    .transmit_exchange (transmit_exchange),
    .transmit_word     (transmit_word),
    .transmit_ack      (transmit_ack),
    .transmit_rvalid   (transmit_rvalid),
    .transmit_rdata    (transmit_rdata),
    .drain_req         (drain_req),
    .drain_exchange    (drain_exchange),
    .drain_word        (drain_word),
    .drain_ack         (drain_ack),
    .drain_rvalid      (drain_rvalid),
    .drain_rdata       (drain_rdata),
    .stage_req         (stage_req),
    .stage_exchange    (stage_exchange),
    .stage_word        (stage_word),
    .stage_data        (stage_data),
    .stage_ack         (stage_ack)
  );

  tx_link u_tx_link (
    .clk                     (ref_clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .tx_clk_div              (tx_clk_div),
    .tx_phase                (tx_phase),
    .s_id                    (s_id),
    .d_id                    (d_id),
    .peer_bb_credit          (peer_bb_credit),
    .link_reset_request      (link_reset_request),
    .rx_link_reset_done      (rx_link_reset_done),
    .link_event_valid        (link_event_valid),
    .link_event_code         (link_event_code),
    .rrdy_request            (rrdy_request),
    .tx_cmd_valid            (tx_cmd_valid),
    .tx_cmd_slot             (tx_cmd_slot),
    .tx_cmd_oxid             (tx_cmd_oxid),
    .tx_cmd_ready            (tx_cmd_ready),
    .tx_cmd_sent             (tx_cmd_sent),
    .tx_cmd_sent_slot        (tx_cmd_sent_slot),
    .tx_data_valid           (tx_data_valid),
    .tx_data_slot            (tx_data_slot),
    .tx_data_oxid            (tx_data_oxid),
    .tx_data_rxid            (tx_data_rxid),
    .tx_data_offset          (tx_data_offset),
    .tx_data_length          (tx_data_length),
    .tx_data_ready           (tx_data_ready),
    .tx_data_done            (tx_data_done),
    .tx_data_done_slot       (tx_data_done_slot),
    .tx_busy_valid           (tx_busy_valid),
    .tx_busy_slot            (tx_busy_slot),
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
    .tx_data_pad             (tx_data),
    .tx_clk_pad              (tx_clk),
    .link_state              (link_state),
    .rx_sync                 (rx_sync),
    .credit_in_use           (credit_in_use),
    .link_reset_seen         (link_reset_seen)
  );

  emu_port u_emu_port (
    .emu_clk           (emu_clk_int),
    .emu_rst_n         (emu_rst_n),
    .ref_clk           (ref_clk),
    .core_rst_n        (core_rst_n),
    .emu_open          (emu_open),
    .emu_in_data_pad   (emu_in_data),
    .emu_in_valid_pad  (emu_in_valid),
    .emu_in_ready_pad  (emu_in_ready),
    .emu_out_data_func (emu_out_data_func),
    .emu_out_valid_pad (emu_out_valid),
    .emu_out_ready_pad (emu_out_ready),
    .emu_in_valid      (host_in_valid),
    .emu_in_data       (host_in_data),
    .emu_in_ready      (host_in_ready),
    .emu_out_valid     (host_out_valid),
    .emu_out_data      (host_out_data),
    .emu_out_ready     (host_out_ready),
    .emu_out_idle      (host_out_idle)
  );

  // Share the emulator output pins with the scan chain outputs
  // The scan inputs are tied low here; scan insertion connects them to the chain ends.
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .function_data (emu_out_data_func[i]),
      .scan_data     (1'b0),
      .select        (test_mode),
      .data_out      (emu_out_data[i])
    );
  end

  spi_port u_spi_port (
    .spi_clk        (spi_clk_int),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .ref_clk        (ref_clk),
    .chip_rst_n     (chip_rst_n),
    .test_mode      (test_mode),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  register_file u_register_file (
    .ref_clk            (ref_clk),
    .chip_rst_n         (chip_rst_n),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .s_id               (s_id),
    .d_id               (d_id),
    .peer_bb_credit     (peer_bb_credit),
    .timeout_limit      (timeout_limit),
    .abort_pulse        (abort_pulse),
    .link_reset_request (link_reset_request),
    .emu_open           (emu_open),
    .rx_link_reset_bit  (rx_link_reset_bit),
    .emu_port_reset_bit (emu_port_reset_bit),
    .core_reset_bit     (core_reset_bit),
    .rx_link_reset_done (rx_link_reset_done),
    .link_state         (link_state),
    .rx_sync            (rx_sync),
    .credit_in_use      (credit_in_use),
    .open_slots         (open_slots),
    .count_dropped      (count_dropped),
    .count_crc_error    (count_crc_error),
    .count_cut          (count_cut)
  );

endmodule
