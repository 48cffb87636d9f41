// Bank arbiter unit testbench

`timescale 1ns / 1ps

module bank_arbiter_tb;

  localparam real PERIOD       = 9.412;
  localparam int  READ_LATENCY = 5;
  localparam int  PORTS        = 4;
  localparam int  PLACE        = 0;
  localparam int  TRANSMIT     = 1;
  localparam int  DRAIN        = 2;
  localparam int  STAGE        = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        place_req = 1'b0;
  logic [2:0]  place_exchange = '0;
  logic [9:0]  place_word = '0;
  logic [31:0] place_data = '0;
  logic        place_ack;
  logic        transmit_req = 1'b0;
  logic [2:0]  transmit_exchange = '0;
  logic [9:0]  transmit_word = '0;
  logic        transmit_ack;
  logic        transmit_rvalid;
  logic [31:0] transmit_rdata;
  logic        drain_req = 1'b0;
  logic [2:0]  drain_exchange = '0;
  logic [9:0]  drain_word = '0;
  logic        drain_ack;
  logic        drain_rvalid;
  logic [31:0] drain_rdata;
  logic        stage_req = 1'b0;
  logic [2:0]  stage_exchange = '0;
  logic [9:0]  stage_word = '0;
  logic [31:0] stage_data = '0;
  logic        stage_ack;

  bank_arbiter dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .place_req         (place_req),
    .place_exchange    (place_exchange),
    .place_word        (place_word),
    .place_data        (place_data),
    .place_ack         (place_ack),
    .transmit_req      (transmit_req),
    .transmit_exchange (transmit_exchange),
    .transmit_word     (transmit_word),
    .transmit_ack      (transmit_ack),
    .transmit_rvalid   (transmit_rvalid),
    .transmit_rdata    (transmit_rdata),
    .drain_req         (drain_req),
    .drain_exchange    (drain_exchange),
    .drain_word        (drain_word),
    .drain_ack         (drain_ack),
    .drain_rvalid      (drain_rvalid),
    .drain_rdata       (drain_rdata),
    .stage_req         (stage_req),
    .stage_exchange    (stage_exchange),
    .stage_word        (stage_word),
    .stage_data        (stage_data),
    .stage_ack         (stage_ack)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Reference window contents
  logic [31:0] model [8][1024];
  bit          known [8][1024];
  int          written [8][1024];

  // Requests waiting for their ack
  bit          pending [PORTS];
  logic [2:0]  pending_exchange [PORTS];
  logic [9:0]  pending_word [PORTS];
  logic [31:0] pending_data [PORTS];

  // Reads in flight, by the cycle their data is due
  bit          due_valid [2][READ_LATENCY + 1];
  bit          due_known [2][READ_LATENCY + 1];
  logic [31:0] due_data  [2][READ_LATENCY + 1];

  int cycle;
  int errors;
  int passed;
  int failed;
  int ack_count [PORTS];
  int last_ack [PORTS];
  int reads_checked;

  // Traffic settings of the running test
  int  request_percent [PORTS];
  int  exchange_range;
  int  word_range;
  bit  traffic_on;

  function automatic string port_name(int port);
    case (port)
      PLACE:    return "place";
      TRANSMIT: return "transmit";
      DRAIN:    return "drain";
      default:  return "stage";
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  // Drive the request ports from the pending table
  task automatic drive_ports();
    place_req         = pending[PLACE];
    place_exchange    = pending_exchange[PLACE];
    place_word        = pending_word[PLACE];
    place_data        = pending_data[PLACE];
    transmit_req      = pending[TRANSMIT];
    transmit_exchange = pending_exchange[TRANSMIT];
    transmit_word     = pending_word[TRANSMIT];
    drain_req         = pending[DRAIN];
    drain_exchange    = pending_exchange[DRAIN];
    drain_word        = pending_word[DRAIN];
    stage_req         = pending[STAGE];
    stage_exchange    = pending_exchange[STAGE];
    stage_word        = pending_word[STAGE];
    stage_data        = pending_data[STAGE];
  endtask

  task automatic post(int port, int exchange, int word, logic [31:0] data);
    pending[port]          = 1'b1;
    pending_exchange[port] = 3'(exchange);
    pending_word[port]     = 10'(word);
    pending_data[port]     = data;
  endtask

  function automatic bit port_ack(int port);
    case (port)
      PLACE:    return place_ack;
      TRANSMIT: return transmit_ack;
      DRAIN:    return drain_ack;
      default:  return stage_ack;
    endcase
  endfunction

  // Run one cycle: post random traffic, then settle and account for acks
  always @(negedge clk) begin
    if (traffic_on) begin
      for (int port = 0; port < PORTS; port++) begin
        if (!pending[port] && ($urandom_range(99) < request_percent[port])) begin
          post(port, $urandom_range(exchange_range - 1), $urandom_range(word_range - 1), $urandom);
        end
      end
    end
    drive_ports();
    #1;
    check_cycle();
    cycle++;
  end

  task automatic check_cycle();
    int slot;

    if (rst_n && $isunknown({place_ack, transmit_ack, drain_ack, stage_ack, transmit_rvalid, drain_rvalid})) begin
      fail("control output unknown after reset");
    end

    // Check returned data against what was due
    for (int reader = 0; reader < 2; reader++) begin
      bit          rvalid;
      logic [31:0] rdata;
      rvalid = (reader == 0) ? transmit_rvalid : drain_rvalid;
      rdata  = (reader == 0) ? transmit_rdata : drain_rdata;
      if (rvalid != due_valid[reader][0]) begin
        fail($sformatf("%s rvalid %0d, expected %0d", port_name(reader + 1), rvalid, due_valid[reader][0]));
      end else if (rvalid && due_known[reader][0] && (rdata !== due_data[reader][0])) begin
        fail($sformatf("%s rdata %h, expected %h", port_name(reader + 1), rdata, due_data[reader][0]));
      end else if (rvalid) begin
        reads_checked++;
      end
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        due_valid[reader][stage] = due_valid[reader][stage + 1];
        due_known[reader][stage] = due_known[reader][stage + 1];
        due_data[reader][stage]  = due_data[reader][stage + 1];
      end
      due_valid[reader][READ_LATENCY] = 1'b0;
    end

    // Check that only the slot owner is granted, and account for the grant
    slot = -1;
    for (int port = 0; port < PORTS; port++) begin
      if (port_ack(port) && !rst_n) begin
        fail($sformatf("%s ack while in reset", port_name(port)));
      end else if (port_ack(port)) begin
        if (!pending[port]) begin
          fail($sformatf("%s ack without a request", port_name(port)));
        end
        if (slot >= 0) begin
          fail("two acks in one cycle");
        end
        slot = port;
        if ((last_ack[port] >= 0) && (((cycle - last_ack[port]) % 4) != 0)) begin
          fail($sformatf("%s ack %0d cycles after its last", port_name(port), cycle - last_ack[port]));
        end
        last_ack[port] = cycle;
        ack_count[port]++;
        accept(port);
      end
    end
  endtask

  // Apply an accepted request to the model
  task automatic accept(int port);
    int exchange;
    int word;
    exchange = pending_exchange[port];
    word     = pending_word[port];
    if ((port == PLACE) || (port == STAGE)) begin
      model[exchange][word]   = pending_data[port];
      known[exchange][word]   = 1'b1;
      written[exchange][word] = cycle;
    end else begin
      due_valid[port - 1][READ_LATENCY - 1] = 1'b1;
      due_known[port - 1][READ_LATENCY - 1] = known[exchange][word];
      due_data[port - 1][READ_LATENCY - 1]  = model[exchange][word];
    end
    pending[port] = 1'b0;
  endtask

  // Act after the cycle's check, so that requests go out at the next edge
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

  task automatic set_traffic(int place, int transmit, int drain, int stage, int exchanges, int words);
    request_percent[PLACE]    = place;
    request_percent[TRANSMIT] = transmit;
    request_percent[DRAIN]    = drain;
    request_percent[STAGE]    = stage;
    exchange_range            = exchanges;
    word_range                = words;
  endtask

  // Forget writes that were still in the bank pipeline when reset hit
  task automatic apply_reset();
    rst_n = 1'b0;
    for (int exchange = 0; exchange < 8; exchange++) begin
      for (int word = 0; word < 1024; word++) begin
        if (known[exchange][word] && (written[exchange][word] >= cycle - 3)) begin
          known[exchange][word] = 1'b0;
        end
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
    int sample [$];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    traffic_on = 1'b0;
    cycle = 0;
    passed = 0;
    failed = 0;
    apply_reset();

    // Write every bank of every exchange, then read it back on both ports
    start_test("write_read_all_banks");
    for (int exchange = 0; exchange < 8; exchange++) begin
      for (int word = 0; word < 1024; word += 37) begin
        post(PLACE, exchange, word, {exchange[7:0], 14'(word), 10'h155});
        post(STAGE, exchange, word + 1 < 1024 ? word + 1 : 0, {8'hA5, exchange[7:0], 16'(word)});
        wait_idle();
      end
    end
    for (int exchange = 0; exchange < 8; exchange++) begin
      for (int word = 0; word < 1024; word += 37) begin
        post(TRANSMIT, exchange, word, '0);
        post(DRAIN, exchange, word + 1 < 1024 ? word + 1 : 0, '0);
        wait_idle();
      end
    end
    if (reads_checked != 2 * 8 * 28) begin
      fail($sformatf("%0d reads returned, expected %0d", reads_checked, 2 * 8 * 28));
    end
    end_test("write_read_all_banks");

    // Read a word in the cycles right after it is written
    start_test("read_after_write");
    for (int round = 0; round < 16; round++) begin
      int exchange;
      int word;
      exchange = $urandom_range(7);
      word     = $urandom_range(1023);
      post(PLACE, exchange, word, $urandom);
      post(TRANSMIT, exchange, word, '0);
      post(DRAIN, exchange, word, '0);
      post(STAGE, exchange, word, $urandom);
      wait_cycles(4);
      post(PLACE, exchange, word, $urandom);
      post(TRANSMIT, exchange, word, '0);
      post(DRAIN, exchange, word, '0);
      wait_idle();
    end
    if (reads_checked != 64) begin
      fail($sformatf("%0d reads returned, expected 64", reads_checked));
    end
    end_test("read_after_write");

    // Hold place and transmit requests and count one grant in four cycles each
    start_test("full_rate");
    set_traffic(100, 100, 0, 0, 8, 1024);
    traffic_on = 1'b1;
    wait_cycles(400);
    traffic_on = 1'b0;
    wait_idle();
    if ((ack_count[PLACE] < 100) || (ack_count[TRANSMIT] < 100)) begin
      fail($sformatf("place %0d and transmit %0d grants in 400 cycles", ack_count[PLACE], ack_count[TRANSMIT]));
    end
    $display("  place %0d, transmit %0d grants in 400 cycles", ack_count[PLACE], ack_count[TRANSMIT]);
    end_test("full_rate");

    // Mix all four ports over a few words so that they collide
    start_test("random_collisions");
    set_traffic(60, 60, 60, 60, 2, 24);
    traffic_on = 1'b1;
    wait_cycles(4000);
    traffic_on = 1'b0;
    wait_idle();
    end_test("random_collisions");

    // Reset with reads in flight, then access in the first cycle after it
    start_test("reset_mid_traffic");
    set_traffic(80, 80, 80, 80, 8, 64);
    traffic_on = 1'b1;
    wait_cycles(203);
    traffic_on = 1'b0;
    set_traffic(0, 0, 0, 0, 8, 64);
    apply_reset();
    for (int exchange = 0; exchange < 8; exchange++) begin
      for (int word = 0; word < 64; word++) begin
        if (known[exchange][word]) begin
          post(TRANSMIT, exchange, word, '0);
          wait_idle();
        end
      end
    end
    end_test("reset_mid_traffic");

    // Compare the latency that every check above used with the shared constant
    start_test("package_latency");
    $display("  read data %0d cycles after ack, shared constant says %0d", READ_LATENCY, fcsa_pkg::BANK_READ_LATENCY);
    if (READ_LATENCY != fcsa_pkg::BANK_READ_LATENCY) begin
      fail("BANK_READ_LATENCY disagrees with the arbiter");
    end
    end_test("package_latency");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 200000);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
