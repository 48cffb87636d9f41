// Transmit prefetch buffer

module tx_prefetch #(
  parameter  int WIDTH = 32,
  parameter  int DEPTH = 4,
  localparam int INDEX = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [INDEX:0]   count
);

  logic [INDEX-1:0] write_pointer_q;
  logic [INDEX-1:0] read_pointer_q;
  logic [INDEX:0]   count_q;
  logic [WIDTH-1:0] entries [DEPTH];

  // Clock each entry only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer_q == INDEX'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entries[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + INDEX'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + INDEX'(1);
      end
      if (write && !pop) begin
        count_q <= count_q + (INDEX+1)'(1);
      end else if (pop && !write) begin
        count_q <= count_q - (INDEX+1)'(1);
      end
    end
  end

  assign head  = entries[read_pointer_q];
  assign count = count_q;

endmodule
