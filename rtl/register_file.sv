// Control and status registers

module register_file
  import fcsa_pkg::*;
(
  input  logic        ref_clk,
  input  logic        chip_rst_n,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  output logic [23:0] s_id,
  output logic [23:0] d_id,
  output logic [7:0]  peer_bb_credit,
  output logic [15:0] timeout_limit,
  output logic [7:0]  abort_pulse,
  output logic        link_reset_request,
  output logic        emu_open,
  output logic        rx_link_reset_bit,
  output logic        emu_port_reset_bit,
  output logic        core_reset_bit,
  output logic        rx_link_reset_done,

  input  logic [2:0]  link_state,
  input  logic        rx_sync,
  input  logic [7:0]  credit_in_use,
  input  logic [7:0]  open_slots,
  input  logic        count_dropped,
  input  logic        count_crc_error,
  input  logic        count_cut
);

  logic        write_strobe;
  logic        read_strobe;
  logic [2:0]  control_q;
  logic [2:0]  control_next;
  logic        emu_open_q;
  logic [23:0] s_id_q;
  logic [23:0] d_id_q;
  logic [7:0]  peer_bb_credit_q;
  logic [15:0] timeout_q;
  logic [7:0]  abort_q;
  logic        link_reset_q;
  logic        rx_link_reset_done_q;
  logic [15:0] dropped_count_q;
  logic [15:0] crc_error_count_q;
  logic [15:0] cut_count_q;
  logic [31:0] read_data_q;
  logic [31:0] status_word;

  assign write_strobe = reg_request && reg_write;
  assign read_strobe = reg_request && !reg_write;

  // Write the control bits
  assign control_next = (write_strobe && reg_address == REG_CONTROL) ? reg_write_data[2:0] : control_q;

  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      control_q <= 3'b000;
      link_reset_q <= 1'b0;
      rx_link_reset_done_q <= 1'b0;
    end else begin
      control_q <= control_next;
      link_reset_q <= write_strobe && reg_address == REG_CONTROL && reg_write_data[CONTROL_LINK_RESET];
      rx_link_reset_done_q <= control_q[CONTROL_RX_LINK_RESET] && !control_next[CONTROL_RX_LINK_RESET];
    end
  end

  // Open the emulator port on EMU_RESTART while neither of its resets is set
  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      emu_open_q <= 1'b0;
    end else if (control_next[CONTROL_CORE_RESET] || control_next[CONTROL_EMU_PORT_RESET]) begin
      emu_open_q <= 1'b0;
    end else if (write_strobe && reg_address == REG_CONTROL && reg_write_data[CONTROL_EMU_RESTART]) begin
      emu_open_q <= 1'b1;
    end
  end

  // Write the link and timeout settings
  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      s_id_q <= 24'h000001;
      d_id_q <= 24'h000002;
      peer_bb_credit_q <= 8'd1;
      timeout_q <= 16'd0;
      abort_q <= 8'd0;
    end else begin
      if (write_strobe && reg_address == REG_S_ID) begin
        s_id_q <= reg_write_data[23:0];
      end
      if (write_strobe && reg_address == REG_D_ID) begin
        d_id_q <= reg_write_data[23:0];
      end
      if (write_strobe && reg_address == REG_PEER_BB_CREDIT) begin
        peer_bb_credit_q <= reg_write_data[7:0];
      end
      if (write_strobe && reg_address == REG_TIMEOUT) begin
        timeout_q <= reg_write_data[15:0];
      end
      abort_q <= (write_strobe && reg_address == REG_ABORT) ? reg_write_data[7:0] : 8'd0;
    end
  end

  // Count events, saturating, and clear on any write
  // An event in the cycle of the clearing write is kept, so the counter then reads 1.
  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      dropped_count_q <= 16'd0;
      crc_error_count_q <= 16'd0;
      cut_count_q <= 16'd0;
    end else begin
      if (write_strobe && reg_address == REG_FRAMES_DROPPED) begin
        dropped_count_q <= {15'd0, count_dropped};
      end else if (count_dropped && dropped_count_q != 16'hFFFF) begin
        dropped_count_q <= dropped_count_q + 16'd1;
      end
      if (write_strobe && reg_address == REG_CRC_ERRORS) begin
        crc_error_count_q <= {15'd0, count_crc_error};
      end else if (count_crc_error && crc_error_count_q != 16'hFFFF) begin
        crc_error_count_q <= crc_error_count_q + 16'd1;
      end
      if (write_strobe && reg_address == REG_FRAMES_CUT) begin
        cut_count_q <= {15'd0, count_cut};
      end else if (count_cut && cut_count_q != 16'hFFFF) begin
        cut_count_q <= cut_count_q + 16'd1;
      end
    end
  end

  // Read a register
  assign status_word = {8'd0, open_slots, credit_in_use, 3'd0, emu_open_q, rx_sync, link_state};

  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      read_data_q <= 32'd0;
    end else if (read_strobe) begin
      case (reg_address)
        REG_ID:             read_data_q <= CHIP_ID;
        REG_CONTROL:        read_data_q <= {29'd0, control_q};
        REG_STATUS:         read_data_q <= status_word;
        REG_S_ID:           read_data_q <= {8'd0, s_id_q};
        REG_D_ID:           read_data_q <= {8'd0, d_id_q};
        REG_PEER_BB_CREDIT: read_data_q <= {24'd0, peer_bb_credit_q};
        REG_TIMEOUT:        read_data_q <= {16'd0, timeout_q};
        REG_FRAMES_DROPPED: read_data_q <= {16'd0, dropped_count_q};
        REG_CRC_ERRORS:     read_data_q <= {16'd0, crc_error_count_q};
        REG_FRAMES_CUT:     read_data_q <= {16'd0, cut_count_q};
        default:            read_data_q <= 32'd0;
      endcase
    end
  end

  assign reg_read_data = read_data_q;
  assign s_id = s_id_q;
  assign d_id = d_id_q;
  assign peer_bb_credit = peer_bb_credit_q;
  assign timeout_limit = timeout_q;
  assign abort_pulse = abort_q;
  assign link_reset_request = link_reset_q;
  assign emu_open = emu_open_q;
  assign rx_link_reset_bit = control_q[CONTROL_RX_LINK_RESET];
  assign emu_port_reset_bit = control_q[CONTROL_EMU_PORT_RESET];
  assign core_reset_bit = control_q[CONTROL_CORE_RESET];
  assign rx_link_reset_done = rx_link_reset_done_q;

endmodule
