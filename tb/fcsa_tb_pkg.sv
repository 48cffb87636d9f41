// Testbench constants and helpers

`timescale 1ns/1ps

package fcsa_tb_pkg;

  `include "fcsa_8b10b.svh"
  `include "fcsa_expected.svh"

  // Ordered sets, RD- forms
  localparam logic [31:0] OS_IDLE  = 32'hBC95_B5B5;
  localparam logic [31:0] OS_R_RDY = 32'hBC95_4A4A;
  localparam logic [31:0] OS_SOFI3 = 32'hBCB5_5656;
  localparam logic [31:0] OS_SOFN3 = 32'hBCB5_3636;
  localparam logic [31:0] OS_EOFN  = 32'hBC95_D5D5;
  localparam logic [31:0] OS_EOFT  = 32'hBC95_7575;
  localparam logic [31:0] OS_EOFA  = 32'hBC95_F5F5;
  localparam logic [31:0] OS_NOS   = 32'hBC55_BF45;
  localparam logic [31:0] OS_OLS   = 32'hBC35_8A55;
  localparam logic [31:0] OS_LR    = 32'hBC49_BF49;
  localparam logic [31:0] OS_LRR   = 32'hBC35_BF49;

  localparam logic [7:0] K28_5 = 8'hBC;

  localparam logic [7:0] R_CTL_DATA = 8'h01;
  localparam logic [7:0] R_CTL_XFER_RDY = 8'h05;
  localparam logic [7:0] R_CTL_CMND = 8'h06;
  localparam logic [7:0] R_CTL_RSP = 8'h07;
  localparam logic [7:0] TYPE_FCP = 8'h08;
  localparam logic [23:0] F_CTL_CMND = 24'h290000;
  localparam logic [23:0] F_CTL_DATA = 24'h000008;
  localparam logic [23:0] F_CTL_DATA_LAST = 24'h090008;

  // Link states, as STATUS reports them
  localparam int LINK_ACTIVE = 0;
  localparam int LINK_LR1 = 1;
  localparam int LINK_LR2 = 2;
  localparam int LINK_LR3 = 3;
  localparam int LINK_OL1 = 4;
  localparam int LINK_LF2 = 5;

  // Registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_S_ID = 7'h03;
  localparam logic [6:0] REG_D_ID = 7'h04;
  localparam logic [6:0] REG_PEER_BB_CREDIT = 7'h05;
  localparam logic [6:0] REG_TIMEOUT = 7'h06;
  localparam logic [6:0] REG_ABORT = 7'h07;
  localparam logic [6:0] REG_FRAMES_DROPPED = 7'h08;
  localparam logic [6:0] REG_CRC_ERRORS = 7'h09;
  localparam logic [6:0] REG_FRAMES_CUT = 7'h0A;

  localparam logic [31:0] CHIP_ID = 32'h4643_5341;
  localparam logic [31:0] CONTROL_RX_LINK_RESET = 32'h01;
  localparam logic [31:0] CONTROL_EMU_PORT_RESET = 32'h02;
  localparam logic [31:0] CONTROL_CORE_RESET = 32'h04;
  localparam logic [31:0] CONTROL_LINK_RESET = 32'h08;
  localparam logic [31:0] CONTROL_EMU_RESTART = 32'h10;

  // Status record flags
  localparam logic [7:0] FLAG_RSP_VALID = 8'h01;
  localparam logic [7:0] FLAG_RSP_TRUNCATED = 8'h02;
  localparam logic [7:0] FLAG_LENGTH_MISMATCH = 8'h04;
  localparam logic [7:0] FLAG_FRAME_ERROR = 8'h08;
  localparam logic [7:0] FLAG_TIMEOUT = 8'h10;
  localparam logic [7:0] FLAG_ABORTED = 8'h20;
  localparam logic [7:0] FLAG_LINK_RESET = 8'h40;
  localparam logic [7:0] FLAG_REJECTED = 8'h80;

  localparam int STATUS_BYTES = 72;
  localparam int USE_COUNT_LIMIT = 8191;

  // Output records expected and finished
  typedef struct {
    int tag;
    int case_number;
    bit read;
    int fcp_dl;
    int valid_length;
    bit flexible;
    logic [7:0] allowed_flags;
  } expected_t;

  typedef struct {
    int tag;
    int slot;
    int ox_id;
    logic [7:0] flags;
    int valid_length;
    bit rejected;
    realtime time_done;
  } finished_t;

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] word);
    for (int index = 3; index >= 0; index--)
      crc = crc32_byte(crc, word[8*index +: 8]);
    return crc;
  endfunction

  // Encode one character; returns {rd after, code}
  function automatic logic [10:0] encode_char(logic [7:0] value, logic control, logic disparity);
    return ENCODE_TABLE[{disparity, control, value}];
  endfunction

  function automatic string link_state_name(int state);
    case (state)
      LINK_ACTIVE: return "ACTIVE";
      LINK_LR1: return "LR1";
      LINK_LR2: return "LR2";
      LINK_LR3: return "LR3";
      LINK_OL1: return "OL1";
      LINK_LF2: return "LF2";
      default: return "unknown";
    endcase
  endfunction

  function automatic string ordered_set_name(logic [31:0] word);
    case (word)
      OS_IDLE: return "IDLE";
      OS_R_RDY: return "R_RDY";
      OS_SOFI3: return "SOFi3";
      OS_SOFN3: return "SOFn3";
      OS_EOFN, 32'hBCB5_D5D5: return "EOFn";
      OS_EOFT, 32'hBCB5_7575: return "EOFt";
      OS_EOFA, 32'hBCB5_F5F5: return "EOFa";
      OS_NOS: return "NOS";
      OS_OLS: return "OLS";
      OS_LR: return "LR";
      OS_LRR: return "LRR";
      default: return "";
    endcase
  endfunction

  function automatic logic is_eof(logic [31:0] word);
    return word[31:24] == K28_5 && (word[23:16] == 8'h95 || word[23:16] == 8'hB5)
      && (word[15:0] == 16'hD5D5 || word[15:0] == 16'h7575 || word[15:0] == 16'hF5F5
          || word[15:0] == 16'h9595);
  endfunction

  // EOF word for the running disparity at its start
  function automatic logic [31:0] eof_word(logic [15:0] kind, logic disparity);
    return {K28_5, disparity ? 8'hB5 : 8'h95, kind};
  endfunction

endpackage
