// FCSA shared constants

package fcsa_pkg;

  // Receive FIFO entry tags
  localparam logic [1:0] TAG_DATA  = 2'b00;
  localparam logic [1:0] TAG_SOF   = 2'b01;
  localparam logic [1:0] TAG_EOF   = 2'b10;
  localparam logic [1:0] TAG_EVENT = 2'b11;

  localparam int RX_ENTRY_BITS = 34;

  // SOF entry codes in data[1:0]
  localparam logic [1:0] SOF_I3    = 2'd1;
  localparam logic [1:0] SOF_N3    = 2'd2;
  localparam logic [1:0] SOF_OTHER = 2'd3;

  // EOF entry codes in data[1:0], flags above them
  localparam logic [1:0] EOF_N     = 2'd1;
  localparam logic [1:0] EOF_T     = 2'd2;
  localparam logic [1:0] EOF_OTHER = 2'd3;

  localparam int EOF_CRC_GOOD_BIT  = 8;
  localparam int EOF_VIOLATION_BIT = 9;
  localparam int EOF_CUT_BIT       = 10;

  // Link event codes in data[3:0]
  localparam logic [3:0] EVENT_R_RDY         = 4'd1;
  localparam logic [3:0] EVENT_IDLE          = 4'd2;
  localparam logic [3:0] EVENT_LR            = 4'd3;
  localparam logic [3:0] EVENT_LRR           = 4'd4;
  localparam logic [3:0] EVENT_NOS           = 4'd5;
  localparam logic [3:0] EVENT_OLS           = 4'd6;
  localparam logic [3:0] EVENT_SYNC_LOST     = 4'd7;
  localparam logic [3:0] EVENT_SYNC_ACQUIRED = 4'd8;

  // Frame header values
  localparam logic [7:0] RCTL_FCP_DATA     = 8'h01;
  localparam logic [7:0] RCTL_FCP_XFER_RDY = 8'h05;
  localparam logic [7:0] RCTL_FCP_CMND     = 8'h06;
  localparam logic [7:0] RCTL_FCP_RSP      = 8'h07;

  localparam logic [7:0] TYPE_FCP = 8'h08;

  localparam logic [23:0] FCTL_FCP_CMND      = 24'h290000;
  localparam logic [23:0] FCTL_FCP_DATA      = 24'h000008;
  localparam logic [23:0] FCTL_FCP_DATA_LAST = 24'h090008;

  // Link states
  localparam logic [2:0] LINK_ACTIVE = 3'd0;
  localparam logic [2:0] LINK_LR1    = 3'd1;
  localparam logic [2:0] LINK_LR2    = 3'd2;
  localparam logic [2:0] LINK_LR3    = 3'd3;
  localparam logic [2:0] LINK_OL1    = 3'd4;
  localparam logic [2:0] LINK_LF2    = 3'd5;

  // Memory latencies in ref_clk cycles after ack
  localparam int BANK_READ_LATENCY   = 5;
  localparam int BANK_WRITE_LATENCY  = 3;
  localparam int CMDMEM_READ_LATENCY = 3;

  // Register addresses
  localparam logic [6:0] REG_ID             = 7'h00;
  localparam logic [6:0] REG_CONTROL        = 7'h01;
  localparam logic [6:0] REG_STATUS         = 7'h02;
  localparam logic [6:0] REG_S_ID           = 7'h03;
  localparam logic [6:0] REG_D_ID           = 7'h04;
  localparam logic [6:0] REG_PEER_BB_CREDIT = 7'h05;
  localparam logic [6:0] REG_TIMEOUT        = 7'h06;
  localparam logic [6:0] REG_ABORT          = 7'h07;
  localparam logic [6:0] REG_FRAMES_DROPPED = 7'h08;
  localparam logic [6:0] REG_CRC_ERRORS     = 7'h09;
  localparam logic [6:0] REG_FRAMES_CUT     = 7'h0A;

  localparam logic [31:0] CHIP_ID = 32'h4643_5341;

  // CONTROL bits
  localparam int CONTROL_RX_LINK_RESET  = 0;
  localparam int CONTROL_EMU_PORT_RESET = 1;
  localparam int CONTROL_CORE_RESET     = 2;
  localparam int CONTROL_LINK_RESET     = 3;
  localparam int CONTROL_EMU_RESTART    = 4;

endpackage
