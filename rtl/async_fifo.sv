// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_flushed,
  output logic [$clog2(DEPTH):0] write_level,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             read_flushed
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_DIFFERENCE = {2'b11, {(POINTER_BITS - 2){1'b0}}};

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_binary_seen;
  logic                    write_request_q;
  logic                    write_acknowledge_q;
  logic                    write_cleared_q;
  logic                    write_open_q;
  logic                    write_flushed_q;
  logic                    read_request_seen;
  logic                    read_acknowledge_seen;
  logic                    write_clearing;
  logic                    write_closing;
  logic                    write_full;
  logic                    write_push;

  logic [POINTER_BITS-1:0] read_binary_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    read_request_q;
  logic                    read_acknowledge_q;
  logic                    read_cleared_q;
  logic                    read_open_q;
  logic                    read_flushed_q;
  logic                    write_request_seen;
  logic                    write_acknowledge_seen;
  logic                    read_clearing;
  logic                    read_closing;
  logic                    read_empty;
  logic                    read_pop;

  // Synchronize the read side into write_clk
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  sync_2ff u_read_request_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_request_q),
    .q     (read_request_seen)
  );

  sync_2ff u_read_acknowledge_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_acknowledge_q),
    .q     (read_acknowledge_seen)
  );

  // Synchronize the write side into read_clk
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  sync_2ff u_write_request_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_request_q),
    .q     (write_request_seen)
  );

  sync_2ff u_write_acknowledge_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_acknowledge_q),
    .q     (write_acknowledge_seen)
  );

  // Decide the write side state
  assign write_clearing = read_acknowledge_seen || read_request_seen;
  assign write_closing = write_request_q || write_clearing;
  assign write_full = (write_gray_q ^ read_gray_seen) == FULL_DIFFERENCE;
  assign write_ready = write_open_q && !write_closing && !write_full;
  assign write_push = write_valid && write_ready;
  assign write_binary_next = write_binary_q + 1'b1;
  assign write_flushed = write_flushed_q;

  // Count the entries that the write side cannot yet know to be read
  always_comb begin
    read_binary_seen[POINTER_BITS-1] = read_gray_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_binary_seen[bit_index] = read_binary_seen[bit_index+1] ^ read_gray_seen[bit_index];
    end
  end

  assign write_level = write_binary_q - read_binary_seen;

  // Run the write side handshake
  // The acknowledge resets high: a side in reset is closed, so the other side may clear its pointer.
  // A side reset again before its previous handshake has finished must stay in reset for three
  // cycles of the other clock, or it can take the old acknowledge for a new one.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_request_q <= 1'b1;
      write_acknowledge_q <= 1'b1;
      write_cleared_q <= 1'b0;
      write_open_q <= 1'b0;
      write_flushed_q <= 1'b0;
    end else begin
      if (read_acknowledge_seen && write_cleared_q) begin
        write_request_q <= 1'b0;
      end
      write_acknowledge_q <= read_request_seen;
      write_cleared_q <= write_clearing;
      write_open_q <= !write_closing;
      write_flushed_q <= !write_open_q && !write_closing;
    end
  end

  // Move the write pointer
  // The pointer has no reset. It holds its value through this side's reset and is cleared
  // only once the read side has stopped sampling it, so the read side never sees it jump.
  always_ff @(posedge write_clk) begin
    if (write_clearing) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (write_push) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store the entry
  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_binary_q[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // Decide the read side state
  assign read_clearing = write_acknowledge_seen || write_request_seen;
  assign read_closing = read_request_q || read_clearing;
  assign read_empty = read_gray_q == write_gray_seen;
  assign read_valid = read_open_q && !read_closing && !read_empty;
  assign read_pop = read_valid && read_ready;
  assign read_binary_next = read_binary_q + 1'b1;
  assign read_data = storage[read_binary_q[ADDRESS_BITS-1:0]];
  assign read_flushed = read_flushed_q;

  // Run the read side handshake
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_request_q <= 1'b1;
      read_acknowledge_q <= 1'b1;
      read_cleared_q <= 1'b0;
      read_open_q <= 1'b0;
      read_flushed_q <= 1'b0;
    end else begin
      if (write_acknowledge_seen && read_cleared_q) begin
        read_request_q <= 1'b0;
      end
      read_acknowledge_q <= write_request_seen;
      read_cleared_q <= read_clearing;
      read_open_q <= !read_closing;
      read_flushed_q <= !read_open_q && !read_closing;
    end
  end

  // Move the read pointer
  always_ff @(posedge read_clk) begin
    if (read_clearing) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (read_pop) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
