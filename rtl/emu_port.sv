// Emulator port

module emu_port (
  input  logic       emu_clk,
  input  logic       emu_rst_n,
  input  logic       ref_clk,
  input  logic       core_rst_n,
  input  logic       emu_open,

  input  logic [7:0] emu_in_data_pad,
  input  logic       emu_in_valid_pad,
  output logic       emu_in_ready_pad,
  output logic [7:0] emu_out_data_func,
  output logic       emu_out_valid_pad,
  input  logic       emu_out_ready_pad,

  output logic       emu_in_valid,
  output logic [7:0] emu_in_data,
  input  logic       emu_in_ready,
  input  logic       emu_out_valid,
  input  logic [7:0] emu_out_data,
  output logic       emu_out_ready,
  output logic       emu_out_idle
);

  localparam int DEPTH = 8;

  logic       open_seen;
  logic       pin_rst_n;
  logic       out_fifo_ready;
  logic       in_ready_q;
  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic       in_take;
  logic       in_fifo_ready;
  logic [3:0] in_fifo_level;
  logic       out_valid_q;
  logic [7:0] out_data_q;
  logic       out_load;
  logic       out_fifo_valid;
  logic [7:0] out_fifo_data;
  logic [3:0] out_fifo_level;
  logic       out_fifo_empty;
  logic       out_fifo_empty_q;
  logic       out_held_seen;

  // Bring the open flag into emu_clk
  sync_2ff u_open_sync (
    .clk   (emu_clk),
    .rst_n (emu_rst_n),
    .d     (emu_open),
    .q     (open_seen)
  );

  // Close the pins at once on either reset
  // The core reset reaches these two registers asynchronously so that no byte moves at the
  // pins while the core is in reset. Its release is safe in emu_clk because open_seen, their
  // only way back to 1, stays low until EMU_RESTART is written.
  assign pin_rst_n = emu_rst_n && core_rst_n;

  // Capture input bytes at the pins
  assign in_take = emu_in_valid_pad && in_ready_q;

  always_ff @(posedge emu_clk or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_take;
    end
  end

  always_ff @(posedge emu_clk) begin
    if (in_take) begin
      in_data_q <= emu_in_data_pad;
    end
  end

  // Offer ready only with room for every byte that can still arrive
  // Bytes reach the FIFO one edge after the pins, so the level does not yet hold the byte in
  // in_data_q, the byte taken at this edge or the one that the next edge may take.
  always_ff @(posedge emu_clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= open_seen && in_fifo_ready
                    && ({1'b0, in_fifo_level} + 5'(in_valid_q) + 5'(in_take) <= 5'(DEPTH - 1));
    end
  end

  assign emu_in_ready_pad = in_ready_q;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH (8),
    .DEPTH (DEPTH)
  ) u_in_fifo (
    .write_clk     (emu_clk),
    .write_rst_n   (emu_rst_n),
    .write_valid   (in_valid_q),
    .write_data    (in_data_q),
    .write_ready   (in_fifo_ready),
    .write_flushed (),
    .write_level   (in_fifo_level),
    .read_clk      (ref_clk),
    .read_rst_n    (core_rst_n),
    .read_valid    (emu_in_valid),
    .read_data     (emu_in_data),
    .read_ready    (emu_in_ready),
    .read_flushed  ()
  );

  // Send output bytes from a register at the pins
  assign out_load = open_seen && (!out_valid_q || emu_out_ready_pad);

  always_ff @(posedge emu_clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'h00;
    end else if (!open_seen) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= out_fifo_valid;
      out_data_q <= out_fifo_data;
    end
  end

  // Take output bytes only while the port is open
  // A byte offered while the port is closed would otherwise reach the emulator ahead of the
  // record that is sent again after EMU_RESTART.
  assign emu_out_ready = out_fifo_ready && emu_open;

  assign emu_out_valid_pad = out_valid_q;
  assign emu_out_data_func = out_data_q;

  async_fifo #(
    .WIDTH (8),
    .DEPTH (DEPTH)
  ) u_out_fifo (
    .write_clk     (ref_clk),
    .write_rst_n   (core_rst_n),
    .write_valid   (emu_out_valid && emu_open),
    .write_data    (emu_out_data),
    .write_ready   (out_fifo_ready),
    .write_flushed (),
    .write_level   (out_fifo_level),
    .read_clk      (emu_clk),
    .read_rst_n    (emu_rst_n),
    .read_valid    (out_fifo_valid),
    .read_data     (out_fifo_data),
    .read_ready    (out_load),
    .read_flushed  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Tell the core when every output byte has been taken at the pins
  // This is a qualified crossing. The FIFO level counts pushes against the synchronized read
  // pointer, and the output register's valid flag comes through its own synchronizer. A pop and
  // the valid flag rising happen at one emu_clk edge, but either may appear one ref_clk cycle
  // before the other, so the level must read empty in two consecutive cycles before the flag
  // is trusted.
  sync_2ff u_out_held_sync (
    .clk   (ref_clk),
    .rst_n (core_rst_n),
    .d     (out_valid_q),
    .q     (out_held_seen)
  );

  assign out_fifo_empty = out_fifo_level == '0;

  always_ff @(posedge ref_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_fifo_empty_q <= 1'b1;
    end else begin
      out_fifo_empty_q <= out_fifo_empty;
    end
  end

  assign emu_out_idle = out_fifo_empty && out_fifo_empty_q && !out_held_seen;

endmodule
