// Command memory unit testbench

`timescale 1ns / 1ps

module command_memory_tb;

  localparam real PERIOD       = 9.412;
  localparam int  READ_LATENCY = 3;
  localparam int  PORTS        = 4;
  localparam int  PLACE        = 0;
  localparam int  TRANSMIT     = 1;
  localparam int  DRAIN        = 2;
  localparam int  STAGE        = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        place_req = 1'b0;
  logic [5:0]  place_address = '0;
  logic [31:0] place_data = '0;
  logic        place_half = 1'b0;
  logic        place_ack;
  logic        transmit_req = 1'b0;
  logic [5:0]  transmit_address = '0;
  logic        transmit_ack;
  logic        transmit_rvalid;
  logic [63:0] transmit_rdata;
  logic        drain_req = 1'b0;
  logic [5:0]  drain_address = '0;
  logic        drain_ack;
  logic        drain_rvalid;
  logic [63:0] drain_rdata;
  logic        stage_req = 1'b0;
  logic [5:0]  stage_address = '0;
  logic [63:0] stage_data = '0;
  logic [1:0]  stage_mask = '0;
  logic        stage_ack;

  command_memory dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .place_req        (place_req),
    .place_address    (place_address),
    .place_data       (place_data),
    .place_half       (place_half),
    .place_ack        (place_ack),
    .transmit_req     (transmit_req),
    .transmit_address (transmit_address),
    .transmit_ack     (transmit_ack),
    .transmit_rvalid  (transmit_rvalid),
    .transmit_rdata   (transmit_rdata),
    .drain_req        (drain_req),
    .drain_address    (drain_address),
    .drain_ack        (drain_ack),
    .drain_rvalid     (drain_rvalid),
    .drain_rdata      (drain_rdata),
    .stage_req        (stage_req),
    .stage_address    (stage_address),
    .stage_data       (stage_data),
    .stage_mask       (stage_mask),
    .stage_ack        (stage_ack)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Reference contents, one known bit per half
  logic [63:0] model [64];
  bit   [1:0]  known [64];
  int          written [64];

  bit          pending [PORTS];
  logic [5:0]  pending_address [PORTS];
  logic [63:0] pending_data [PORTS];
  logic [1:0]  pending_mask [PORTS];

  bit          due_valid [2][READ_LATENCY + 1];
  bit   [1:0]  due_known [2][READ_LATENCY + 1];
  logic [63:0] due_data  [2][READ_LATENCY + 1];

  int cycle;
  int errors;
  int passed;
  int failed;
  int ack_count [PORTS];
  int last_ack [PORTS];
  int reads_checked;
  int request_percent [PORTS];
  bit traffic_on;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic post(int port, int address, logic [63:0] data, logic [1:0] mask);
    pending[port]         = 1'b1;
    pending_address[port] = 6'(address);
    pending_data[port]    = data;
    pending_mask[port]    = mask;
  endtask

  // Post a placement half: mask bit 1 is the upper half
  task automatic post_half(int address, logic [31:0] data, bit upper);
    post(PLACE, address, upper ? {data, 32'd0} : {32'd0, data}, upper ? 2'b10 : 2'b01);
  endtask

  function automatic bit port_ack(int port);
    case (port)
      PLACE:    return place_ack;
      TRANSMIT: return transmit_ack;
      DRAIN:    return drain_ack;
      default:  return stage_ack;
    endcase
  endfunction

  always @(negedge clk) begin
    if (traffic_on) begin
      for (int port = 0; port < PORTS; port++) begin
        if (!pending[port] && ($urandom_range(99) < request_percent[port])) begin
          if (port == PLACE) begin
            post_half($urandom_range(15), $urandom, 1'($urandom));
          end else begin
            post(port, $urandom_range(15), {$urandom, $urandom}, 2'($urandom));
          end
        end
      end
    end
    place_req        = pending[PLACE];
    place_address    = pending_address[PLACE];
    place_half       = pending_mask[PLACE][1];
    place_data       = pending_mask[PLACE][1] ? pending_data[PLACE][63:32] : pending_data[PLACE][31:0];
    transmit_req     = pending[TRANSMIT];
    transmit_address = pending_address[TRANSMIT];
    drain_req        = pending[DRAIN];
    drain_address    = pending_address[DRAIN];
    stage_req        = pending[STAGE];
    stage_address    = pending_address[STAGE];
    stage_data       = pending_data[STAGE];
    stage_mask       = pending_mask[STAGE];
    #1;
    check_cycle();
    cycle++;
  end

  task automatic check_cycle();
    if (rst_n && $isunknown({place_ack, transmit_ack, drain_ack, stage_ack, transmit_rvalid, drain_rvalid})) begin
      fail("control output unknown after reset");
    end

    for (int reader = 0; reader < 2; reader++) begin
      bit          rvalid;
      logic [63:0] rdata;
      rvalid = (reader == 0) ? transmit_rvalid : drain_rvalid;
      rdata  = (reader == 0) ? transmit_rdata : drain_rdata;
      if (rvalid != due_valid[reader][0]) begin
        fail($sformatf("reader %0d rvalid %0d, expected %0d", reader, rvalid, due_valid[reader][0]));
      end else if (rvalid) begin
        if (due_known[reader][0][1] && (rdata[63:32] !== due_data[reader][0][63:32])) begin
          fail($sformatf("reader %0d upper half %h, expected %h", reader, rdata[63:32], due_data[reader][0][63:32]));
        end
        if (due_known[reader][0][0] && (rdata[31:0] !== due_data[reader][0][31:0])) begin
          fail($sformatf("reader %0d lower half %h, expected %h", reader, rdata[31:0], due_data[reader][0][31:0]));
        end
        reads_checked++;
      end
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        due_valid[reader][stage] = due_valid[reader][stage + 1];
        due_known[reader][stage] = due_known[reader][stage + 1];
        due_data[reader][stage]  = due_data[reader][stage + 1];
      end
      due_valid[reader][READ_LATENCY] = 1'b0;
    end

    for (int port = 0; port < PORTS; port++) begin
      if (port_ack(port) && !rst_n) begin
        fail($sformatf("port %0d ack while in reset", port));
      end else if (port_ack(port)) begin
        if (!pending[port]) begin
          fail($sformatf("port %0d ack without a request", port));
        end
        if ((last_ack[port] >= 0) && (((cycle - last_ack[port]) % 4) != 0)) begin
          fail($sformatf("port %0d ack %0d cycles after its last", port, cycle - last_ack[port]));
        end
        last_ack[port] = cycle;
        ack_count[port]++;
        accept(port);
      end
    end
  endtask

  task automatic accept(int port);
    int address;
    address = pending_address[port];
    if ((port == PLACE) || (port == STAGE)) begin
      if (pending_mask[port][1]) begin
        model[address][63:32] = pending_data[port][63:32];
        known[address][1]     = 1'b1;
      end
      if (pending_mask[port][0]) begin
        model[address][31:0] = pending_data[port][31:0];
        known[address][0]    = 1'b1;
      end
      written[address] = cycle;
    end else begin
      due_valid[port - 1][READ_LATENCY - 1] = 1'b1;
      due_known[port - 1][READ_LATENCY - 1] = known[address];
      due_data[port - 1][READ_LATENCY - 1]  = model[address];
    end
    pending[port] = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      #2;
    end
  endtask

  task automatic wait_idle();
    while (pending[PLACE] || pending[TRANSMIT] || pending[DRAIN] || pending[STAGE]) begin
      wait_cycles(1);
    end
    wait_cycles(READ_LATENCY + 2);
  endtask

  task automatic start_test(string name);
    $display("test %s", name);
    errors = 0;
    reads_checked = 0;
    for (int port = 0; port < PORTS; port++) begin
      ack_count[port] = 0;
    end
  endtask

  task automatic end_test(string name);
    if (errors == 0) begin
      passed++;
      $display("  %s passed (%0d reads checked)", name, reads_checked);
    end else begin
      failed++;
      $display("  %s FAILED with %0d errors", name, errors);
    end
  endtask

  // Forget writes that were still in the pipeline when reset hit
  task automatic apply_reset();
    rst_n = 1'b0;
    for (int address = 0; address < 64; address++) begin
      if (written[address] >= cycle - 2) begin
        known[address] = 2'b00;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      last_ack[port] = -1;
    end
    for (int reader = 0; reader < 2; reader++) begin
      for (int stage = 0; stage <= READ_LATENCY; stage++) begin
        due_valid[reader][stage] = 1'b0;
      end
    end
    wait_cycles(3);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    traffic_on = 1'b0;
    cycle = 0;
    passed = 0;
    failed = 0;
    for (int address = 0; address < 64; address++) begin
      written[address] = -100;
    end
    apply_reset();

    // Stage whole words, then read them on both ports
    start_test("stage_words");
    for (int address = 0; address < 64; address++) begin
      post(STAGE, address, {address[7:0], 24'hC0FFEE, 32'(address * 977)}, 2'b11);
      wait_idle();
    end
    for (int address = 0; address < 64; address++) begin
      post(TRANSMIT, address, '0, 2'b00);
      post(DRAIN, 63 - address, '0, 2'b00);
      wait_idle();
    end
    if (reads_checked != 128) begin
      fail($sformatf("%0d reads returned, expected 128", reads_checked));
    end
    end_test("stage_words");

    // Place halves over staged words and check that the other half stays
    start_test("place_halves");
    for (int address = 0; address < 64; address++) begin
      post_half(address, 32'hA000_0000 | 32'(address), 1'(address % 2));
      wait_idle();
      post(DRAIN, address, '0, 2'b00);
      wait_idle();
    end
    end_test("place_halves");

    // Stage with each half mask
    start_test("stage_masks");
    for (int address = 0; address < 64; address++) begin
      post(STAGE, address, {$urandom, $urandom}, 2'(address % 4));
      post(TRANSMIT, address, '0, 2'b00);
      wait_idle();
    end
    end_test("stage_masks");

    // Mix all four ports over a few words
    start_test("random_collisions");
    request_percent[PLACE]    = 60;
    request_percent[TRANSMIT] = 60;
    request_percent[DRAIN]    = 60;
    request_percent[STAGE]    = 60;
    traffic_on = 1'b1;
    wait_cycles(3000);
    traffic_on = 1'b0;
    wait_idle();
    end_test("random_collisions");

    // Reset with reads in flight and requests held, then read every word
    start_test("reset_mid_traffic");
    traffic_on = 1'b1;
    wait_cycles(101);
    traffic_on = 1'b0;
    apply_reset();
    wait_idle();
    for (int address = 0; address < 16; address++) begin
      post(TRANSMIT, address, '0, 2'b00);
      wait_idle();
    end
    end_test("reset_mid_traffic");

    // Compare the latency that every check above used with the shared constant
    start_test("package_latency");
    $display("  read data %0d cycles after ack, shared constant says %0d", READ_LATENCY, fcsa_pkg::CMDMEM_READ_LATENCY);
    if (READ_LATENCY != fcsa_pkg::CMDMEM_READ_LATENCY) begin
      fail("CMDMEM_READ_LATENCY disagrees with the command memory");
    end
    end_test("package_latency");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 100000);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
