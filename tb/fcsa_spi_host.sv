// SPI host, mode 0

module fcsa_spi_host (
  output logic spi_clk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  realtime half_period = 50.0;
  int      errors = 0;
  int      transfers = 0;
  bit      busy = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] spi: ERROR %s", $realtime, text);
  endfunction

  // Shift bits out and sample spi_miso at each rising edge
  task automatic shift(input logic [47:0] bits_out, input int count, input int data_from,
                       output logic [31:0] data_in);
                         /*verilator no_inline_task*/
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
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] unused;
    wait (!busy);
    busy = 1;
    shift({1'b0, address, value, 8'h00}, 40, 0, unused);
    busy = 0;
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] value);
    /*verilator no_inline_task*/
    wait (!busy);
    busy = 1;
    shift({1'b1, address, 40'h0}, 48, 16, value);
    busy = 0;
  endtask

  // A write that stops before its last bit, to check that it has no effect
  task automatic write_cut(input logic [6:0] address, input logic [31:0] value, input int bits);
    /*verilator no_inline_task*/
    logic [31:0] unused;
    wait (!busy);
    busy = 1;
    shift({1'b0, address, value, 8'h00}, bits, 0, unused);
    busy = 0;
  endtask

  initial begin
    spi_clk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

endmodule
