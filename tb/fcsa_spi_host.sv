// SPI host, mode 0

`timescale 1ns/1ps

module fcsa_spi_host (
  output logic spi_clk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  realtime     half_period = 50.0;
  int          errors = 0;
  int          transfers = 0;

  // Requests are carried out one at a time by the process below, so that the shift code
  // stands once in the simulation model instead of at every call.
  logic [47:0] request_bits[$];
  int          request_count[$];
  int          request_data_from[$];
  int          requested = 0;
  int          started = 0;
  int          completed = 0;
  logic [31:0] result;
  event        request_event;
  event        done_event;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] spi: ERROR %s", $realtime, text);
  endfunction

  task automatic transfer(input logic [47:0] bits_out, input int count, input int data_from,
                          output logic [31:0] data_in);
    int ticket;
    ticket = requested++;
    request_bits.push_back(bits_out);
    request_count.push_back(count);
    request_data_from.push_back(data_from);
    -> request_event;
    while (completed <= ticket)
      @(done_event);
    data_in = result;
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    transfer({1'b0, address, value, 8'h00}, 40, 0, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] value);
    transfer({1'b1, address, 40'h0}, 48, 16, value);
  endtask

  // A write that stops before its last bit, to check that it has no effect
  task automatic write_cut(input logic [6:0] address, input logic [31:0] value, input int bits);
    logic [31:0] unused;
    transfer({1'b0, address, value, 8'h00}, bits, 0, unused);
  endtask

  // Shift bits out and sample spi_miso at each rising edge
  initial begin
    spi_clk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    forever begin
      logic [47:0] bits_out;
      logic [31:0] data_in;
      int count;
      int data_from;
      while (requested == started)
        @(request_event);
      started++;
      bits_out = request_bits.pop_front();
      count = request_count.pop_front();
      data_from = request_data_from.pop_front();
      data_in = '0;
      spi_cs_n = 1'b0;
      #(half_period);
      for (int index = 0; index < count; index++) begin
        spi_mosi = bits_out[47 - index];
        #(half_period);
        spi_clk = 1'b1;
        if (data_from > 0 && index >= data_from)
          data_in = {data_in[30:0], spi_miso};
        else if (spi_miso !== 1'b0)
          fail($sformatf("spi_miso is %b at rising edge %0d, outside the read data", spi_miso,
                         index + 1));
        #(half_period);
        spi_clk = 1'b0;
      end
      spi_mosi = 1'b0;
      #(half_period);
      spi_cs_n = 1'b1;
      #(2 * half_period);
      transfers++;
      result = data_in;
      completed++;
      -> done_event;
    end
  end

endmodule
