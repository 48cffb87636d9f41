// Landed word scoreboard

module exchange_scoreboard #(
  parameter  int GRANULE_BYTES = 256,
  localparam int GRANULES      = 4096 / GRANULE_BYTES,
  localparam int COUNT_BITS    = $clog2(GRANULE_BYTES / 4) + 1,
  localparam int PREFIX_BITS   = $clog2(GRANULES) + 1
) (
  input  logic                           clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  input  logic                           commit_valid,
  input  logic [2:0]                     commit_slot,
  input  logic [GRANULES*COUNT_BITS-1:0] commit_counts,
  input  logic [7:0]                     slot_open,
  input  logic                           clear,
  input  logic [2:0]                     clear_slot,
  input  logic [7:0]                     check_request,
  input  logic [8*13-1:0]                slot_expected,

  output logic                           idle,
  output logic [7:0]                     overflow,
  output logic [7:0]                     settled,
  output logic [7:0]                     data_complete,
  output logic [7:0]                     mismatch,
  output logic [8*PREFIX_BITS-1:0]       prefix
);

  localparam int GRANULE_WORDS = GRANULE_BYTES / 4;
  localparam int WORD_SHIFT    = $clog2(GRANULE_WORDS);
  localparam int INDEX_BITS    = $clog2(GRANULES);
  localparam int ROW_BITS      = GRANULES * COUNT_BITS;

  localparam logic [COUNT_BITS:0]    FULL_COUNT   = (COUNT_BITS + 1)'(GRANULE_WORDS);
  localparam logic [PREFIX_BITS-1:0] ALL_GRANULES = PREFIX_BITS'(GRANULES);

  logic [ROW_BITS-1:0]    counts [8];
  logic [PREFIX_BITS-1:0] prefixes [8];
  logic [7:0]             mismatches;
  logic [2:0]             row_select;
  logic [ROW_BITS-1:0]    row;
  logic [ROW_BITS-1:0]    row_next;
  logic [GRANULES-1:0]    granule_over;
  logic                   add;
  logic [7:0]             pending;
  logic [7:0]             pending_set;
  logic [7:0]             pick_mask;
  logic [2:0]             pick_slot;
  logic [12:0]            pick_expected;
  logic                   walking;
  logic [2:0]             walk_slot;
  logic [10:0]            walk_words;
  logic [PREFIX_BITS-1:0] walk_granule;
  logic                   walk_read;
  logic                   walk_done;
  logic                   walk_abort;
  logic                   fetched;
  logic [INDEX_BITS-1:0]  fetched_granule;
  logic [COUNT_BITS-1:0]  fetched_count;
  logic [COUNT_BITS-1:0]  required;
  logic                   found;
  logic [PREFIX_BITS-1:0] first_short;
  logic [10:0]            landed;
  logic [PREFIX_BITS-1:0] boundary;
  logic [WORD_SHIFT-1:0]  boundary_words;
  logic [PREFIX_BITS-1:0] prefix_next;
  logic                   mismatch_next;

  // Read one row for the adder or the walk
  assign add        = commit_valid && slot_open[commit_slot];
  assign row_select = commit_valid ? commit_slot : walk_slot;
  assign row        = counts[row_select];

  // Add a frame's counts
  // A granule that would pass its size keeps its count and marks the exchange.
  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      logic [COUNT_BITS:0] sum;
      sum = {1'b0, row[g*COUNT_BITS +: COUNT_BITS]} + {1'b0, commit_counts[g*COUNT_BITS +: COUNT_BITS]};
      granule_over[g] = sum > FULL_COUNT;
      if (clear) begin
        row_next[g*COUNT_BITS +: COUNT_BITS] = '0;
      end else if (granule_over[g]) begin
        row_next[g*COUNT_BITS +: COUNT_BITS] = row[g*COUNT_BITS +: COUNT_BITS];
      end else begin
        row_next[g*COUNT_BITS +: COUNT_BITS] = sum[COUNT_BITS-1:0];
      end
    end
  end

  // Store the rows
  for (genvar s = 0; s < 8; s++) begin : g_row
    logic                   row_clk;
    logic                   prefix_clk;
    logic [ROW_BITS-1:0]    row_q;
    logic [PREFIX_BITS-1:0] prefix_q;
    logic                   mismatch_q;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((add && (commit_slot == 3'(s))) || (clear && (clear_slot == 3'(s)))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_next;
    end

    clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      ((walk_done && (walk_slot == 3'(s))) || (clear && (clear_slot == 3'(s)))),
      .test_enable (scan_en),
      .gated_clk   (prefix_clk)
    );

    always_ff @(posedge prefix_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        prefix_q   <= '0;
        mismatch_q <= 1'b0;
      end else begin
        prefix_q   <= prefix_next;
        mismatch_q <= mismatch_next;
      end
    end

    assign counts[s]     = row_q;
    assign prefixes[s]   = prefix_q;
    assign mismatches[s] = mismatch_q;

    assign prefix[s*PREFIX_BITS +: PREFIX_BITS] = prefixes[s];
    assign data_complete[s] = prefixes[s][PREFIX_BITS-1];
    assign settled[s]       = !pending[s] && !(walking && (walk_slot == 3'(s)));
  end

  // Register the overflow mark
  // The mark reaches the slot one cycle late, which keeps the adder off the path into the
  // slot's clock gate enable.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow <= '0;
    end else begin
      overflow <= (add && (granule_over != '0)) ? (8'd1 << commit_slot) : 8'd0;
    end
  end

  assign mismatch = mismatches;
  assign idle     = (pending == '0) && !walking;

  // Queue a walk for every change of counts or expected length
  assign pending_set = check_request | (add ? (8'd1 << commit_slot) : 8'd0);
  assign pick_mask   = pending & (~pending + 8'd1);

  always_comb begin
    pick_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (pending[s]) begin
        pick_slot = 3'(s);
      end
    end
  end

  assign pick_expected = slot_expected[pick_slot*13 +: 13];
  assign walk_abort    = walking && pending_set[walk_slot];
  assign walk_read     = walking && !commit_valid && (walk_granule != ALL_GRANULES);
  assign walk_done     = walking && !walk_abort && (walk_granule == ALL_GRANULES) && !fetched;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else if (!walking && (pending != '0)) begin
      pending <= (pending & ~pick_mask) | pending_set;
    end else begin
      pending <= pending | pending_set;
    end
  end

  // Walk the granules of one slot
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walking      <= 1'b0;
      walk_slot    <= '0;
      walk_words   <= '0;
      walk_granule <= '0;
      fetched      <= 1'b0;
    end else begin
      if (walk_abort || walk_done) begin
        walking <= 1'b0;
      end else if (!walking && (pending != '0)) begin
        walking      <= 1'b1;
        walk_slot    <= pick_slot;
        walk_words   <= pick_expected[12:2] + 11'(|pick_expected[1:0]);
        walk_granule <= '0;
      end else if (walk_read) begin
        walk_granule <= walk_granule + 1'b1;
      end

      fetched <= walk_read && !walk_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      fetched_granule <= walk_granule[INDEX_BITS-1:0];
      fetched_count   <= row[walk_granule[INDEX_BITS-1:0]*COUNT_BITS +: COUNT_BITS];
    end
  end

  // Compare each granule with its share of the expected length
  assign boundary       = walk_words[10:WORD_SHIFT];
  assign boundary_words = walk_words[WORD_SHIFT-1:0];

  always_comb begin
    if ({1'b0, fetched_granule} < boundary) begin
      required = COUNT_BITS'(GRANULE_WORDS);
    end else if ({1'b0, fetched_granule} == boundary) begin
      required = {1'b0, boundary_words};
    end else begin
      required = '0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      found       <= 1'b0;
      first_short <= '0;
      landed      <= '0;
    end else if (!walking) begin
      found  <= 1'b0;
      landed <= '0;
    end else if (fetched) begin
      if (!found && (fetched_count < required)) begin
        found       <= 1'b1;
        first_short <= {1'b0, fetched_granule};
      end
      landed <= landed + 11'(fetched_count);
    end
  end

  assign prefix_next   = clear ? '0 : (found ? first_short : ALL_GRANULES);
  assign mismatch_next = !clear && (landed != walk_words);

endmodule
