// SPI register port

module spi_port (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        ref_clk,
  input  logic        chip_rst_n,
  input  logic        test_mode,

  output logic        reg_request,
  output logic        reg_write,
  output logic [6:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam int COMMAND_BITS = 8;
  localparam int READ_START = 16;
  localparam int TRANSFER_BITS = 48;
  localparam int WRITE_BITS = 40;

  logic        shift_rst_n;
  logic [5:0]  bit_count_q;
  logic [37:0] shift_in_q;
  logic        read_command_q;
  logic        miso_q;
  logic [30:0] read_shift_q;
  logic        request_toggle_q;
  logic        held_write_q;
  logic [6:0]  held_address_q;
  logic [31:0] held_data_q;
  logic        acknowledge_seen;
  logic        request_seen;
  logic        request_seen_q;
  logic        acknowledge_toggle_q;
  logic        read_pending_q;
  logic [31:0] read_data_q;
  logic        command_done;
  logic        write_done;

  // Hold the shift logic in reset between transfers
  // spi_clk runs only inside a transfer, so a synchronized reset could never release.
  assign shift_rst_n = chip_rst_n && (test_mode || !spi_cs_n);

  // Count bits and shift in MOSI on the rising edge
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count_q <= 6'd0;
      shift_in_q <= '0;
      read_command_q <= 1'b0;
    end else begin
      if (bit_count_q != 6'(TRANSFER_BITS)) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      shift_in_q <= {shift_in_q[36:0], spi_mosi};
      if (bit_count_q == 6'(COMMAND_BITS - 1)) begin
        read_command_q <= shift_in_q[6];
      end
    end
  end

  assign command_done = bit_count_q == 6'(COMMAND_BITS - 1);
  assign write_done = bit_count_q == 6'(WRITE_BITS - 1) && !read_command_q;

  // Hand a request to ref_clk
  // These registers survive the end of the transfer because ref_clk samples them afterwards.
  always_ff @(posedge spi_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      request_toggle_q <= 1'b0;
      held_write_q <= 1'b0;
      held_address_q <= 7'd0;
      held_data_q <= 32'd0;
    end else if (command_done && shift_in_q[6]) begin
      request_toggle_q <= !request_toggle_q;
      held_write_q <= 1'b0;
      held_address_q <= {shift_in_q[5:0], spi_mosi};
    end else if (write_done) begin
      request_toggle_q <= !request_toggle_q;
      held_write_q <= 1'b1;
      held_address_q <= shift_in_q[37:31];
      held_data_q <= {shift_in_q[30:0], spi_mosi};
    end
  end

  // Load read data at the end of the dummy bits
  // A read whose acknowledge has not arrived yet returns zero.
  sync_2ff u_acknowledge_sync (
    .clk   (spi_clk),
    .rst_n (chip_rst_n),
    .d     (acknowledge_toggle_q),
    .q     (acknowledge_seen)
  );

  // Shift read data out on the rising edge
  // Each bit leaves on the edge at which the host samples the bit before, which gives it a
  // whole period less the host's 40 ns to reach the pin. Zeros follow the last bit.
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_q <= 1'b0;
      read_shift_q <= 31'd0;
    end else if (bit_count_q == 6'(READ_START - 1)) begin
      {miso_q, read_shift_q} <= (read_command_q && acknowledge_seen == request_toggle_q) ? read_data_q : 32'd0;
    end else begin
      {miso_q, read_shift_q} <= {read_shift_q, 1'b0};
    end
  end

  assign spi_miso = miso_q;

  // Detect a new request in ref_clk
  sync_2ff u_request_sync (
    .clk   (ref_clk),
    .rst_n (chip_rst_n),
    .d     (request_toggle_q),
    .q     (request_seen)
  );

  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      request_seen_q <= 1'b0;
      read_pending_q <= 1'b0;
      acknowledge_toggle_q <= 1'b0;
    end else begin
      request_seen_q <= request_seen;
      read_pending_q <= reg_request;
      if (read_pending_q) begin
        acknowledge_toggle_q <= request_seen_q;
      end
    end
  end

  always_ff @(posedge ref_clk) begin
    if (read_pending_q) begin
      read_data_q <= reg_read_data;
    end
  end

  assign reg_request = request_seen != request_seen_q;
  assign reg_write = held_write_q;
  assign reg_address = held_address_q;
  assign reg_write_data = held_data_q;

endmodule
