module mvr_packer_tb #(
  parameter int LANES = 4
);

  localparam int DEPTH = 6;
  localparam int ISSUE_TO_RECORD = 15;
  localparam int CYCLES = 60000;

  typedef struct packed {
    logic        first;
    logic [1:0]  stripe;
    logic [10:0] row;
    logic [31:0] odd;
    logic [31:0] even;
  } entry_t;

  logic                clk = 1'b0;
  logic                rst_n = 1'b1;
  logic [LANES-1:0]    rec_valid = '0;
  logic [32*LANES-1:0] rec_data = '0;
  logic [2*LANES-1:0]  rec_stripe = '0;
  logic [11*LANES-1:0] rec_row = '0;
  logic [11*LANES-1:0] rec_column = '0;
  logic [2*LANES-1:0]  rec_slot = '0;
  logic [4*LANES-1:0]  space;
  logic [63:0]         south_data;
  logic [1:0]          south_stripe;
  logic [10:0]         south_row;
  logic                south_first;
  logic                south_valid;
  logic                south_ready = 1'b0;
  logic                scan_en = 1'b0;

  mvr_packer #(
    .LANES(LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_stripe  (rec_stripe),
    .rec_row     (rec_row),
    .rec_column  (rec_column),
    .rec_slot    (rec_slot),
    .space       (space),
    .south_data  (south_data),
    .south_stripe(south_stripe),
    .south_row   (south_row),
    .south_first (south_first),
    .south_valid (south_valid),
    .south_ready (south_ready),
    .scan_en     (scan_en)
  );

  always #3.846 clk = ~clk;

  // Each lane runs three rows of its stripe in slots 0 to 2. As in the lane,
  // all lanes decide in the same cycle of four, for the slots in turn, and a
  // slot issues while the lane's vectors in flight are fewer than its space.
  // The record reaches the packer ISSUE_TO_RECORD cycles after the decision
  // and leaves the count two cycles later. Rows are short so that row changes
  // and first beats are frequent.
  int       row_of [LANES][3];
  int       column_of [LANES][3];
  int       end_of [LANES][3];
  int       next_row [LANES];
  int       in_flight [LANES];
  bit       record_sent [LANES];
  bit       pending_valid [LANES][ISSUE_TO_RECORD];
  int       pending_slot [LANES][ISSUE_TO_RECORD];
  int       pending_row [LANES][ISSUE_TO_RECORD];
  int       pending_column [LANES][ISSUE_TO_RECORD];
  int       stall_percent;
  int       ready_percent;
  int       seed;
  bit       measuring;
  int       decisions;
  int       refused;
  int       most_in_flight;

  function automatic int stripe_of(int lane);
    return lane;
  endfunction

  function automatic logic [31:0] record_of(int lane, int row, int column);
    return {5'(lane), 11'(row), 11'(column), 5'(row ^ column)};
  endfunction

  task automatic start_row(int lane, int slot);
    row_of[lane][slot] = next_row[lane];
    next_row[lane]++;
    column_of[lane][slot] = 480 * stripe_of(lane);
    end_of[lane][slot] = column_of[lane][slot] + 2 * int'($urandom_range(1, 8));
  endtask

  task automatic restart_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      next_row[lane] = 0;
      in_flight[lane] = 0;
      record_sent[lane] = 1'b0;
      for (int slot = 0; slot < 3; slot++) begin
        start_row(lane, slot);
      end
      for (int stage = 0; stage < ISSUE_TO_RECORD; stage++) begin
        pending_valid[lane][stage] = 1'b0;
      end
    end
  endtask

  // model of the packer, a cycle at a time
  // The array is sized for four lanes at any LANES: the simulator lost
  // entries from an array of three queues.
  entry_t model_queue [4][$];
  logic [31:0] model_even [LANES][3];
  bit     model_running;
  bit     model_valid;
  entry_t model_out;
  int     model_last;
  int     passed;
  int     failed;
  int     contested;
  int     skipped;
  int     full;
  int     firsts;
  int     next_column [int];

  task automatic fail(string text);
    failed++;
    if (failed <= 10) begin
      $error("%s", text);
    end
  endtask

  task automatic check_beat(entry_t beat);
    int even_column;
    int odd_column;
    int key;
    even_column = int'(beat.even[15:5]);
    odd_column = int'(beat.odd[15:5]);
    key = 2048 * int'(beat.stripe) + int'(beat.row);
    if (odd_column != even_column + 1 || even_column % 2 != 0 || beat.even[26:16] != beat.row
        || beat.odd[26:16] != beat.row || int'(beat.even[31:27]) != int'(beat.stripe)) begin
      fail($sformatf("beat of stripe %0d row %0d pairs columns %0d and %0d", beat.stripe, beat.row,
                     even_column, odd_column));
    end
    if (beat.first != (even_column == 480 * int'(beat.stripe))) begin
      fail($sformatf("first flag %0d at column %0d", beat.first, even_column));
    end
    if (beat.first) begin
      firsts++;
    end else if (!next_column.exists(key) || next_column[key] != even_column) begin
      fail($sformatf("column %0d of stripe %0d row %0d out of order", even_column, beat.stripe, beat.row));
    end
    next_column[key] = even_column + 2;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      logic [63:0] data;
      bit          advance;
      int          grant;
      int          waiting_count;

      // outputs and space before the edge
      data = {model_out.odd, model_out.even};
      if (south_valid !== model_valid || (model_valid && (south_data !== data || south_stripe !== model_out.stripe
          || south_row !== model_out.row || south_first !== model_out.first))) begin
        fail($sformatf("south beat %h stripe %0d row %0d first %0d valid %0d, expected %h %0d %0d %0d %0d",
                       south_data, south_stripe, south_row, south_first, south_valid, data,
                       model_out.stripe, model_out.row, model_out.first, model_valid));
      end else if (south_valid && south_ready) begin
        passed++;
        check_beat(model_out);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(space[4 * lane +: 4]) != (model_running ? DEPTH - model_queue[lane].size() : 0)) begin
          fail($sformatf("lane %0d space %0d with %0d beats queued", lane, space[4 * lane +: 4],
                         model_queue[lane].size()));
        end
        if (model_queue[lane].size() == DEPTH) begin
          full++;
        end
      end

      // round robin from the lane after the last one served
      advance = !model_valid || south_ready;
      grant = -1;
      waiting_count = 0;
      for (int offset = 1; offset <= LANES; offset++) begin
        int lane;
        lane = (model_last + offset) % LANES;
        if (model_queue[lane].size() != 0) begin
          waiting_count++;
          if (grant < 0) begin
            grant = lane;
          end
        end
      end
      if (advance) begin
        model_valid = grant >= 0;
        if (grant >= 0) begin
          if (waiting_count > 1) begin
            contested++;
          end
          if (grant != (model_last + 1) % LANES) begin
            skipped++;
          end
          model_out = model_queue[grant].pop_front();
          model_last = grant;
        end
      end

      model_running = 1'b1;

      // records arriving at this edge
      for (int lane = 0; lane < LANES; lane++) begin
        if (rec_valid[lane]) begin
          int slot;
          slot = int'(rec_slot[2 * lane +: 2]);
          if (rec_column[11 * lane] == 1'b0) begin
            model_even[lane][slot] = rec_data[32 * lane +: 32];
          end else begin
            entry_t entry;
            entry.first = rec_column[11 * lane + 1 +: 10] == 10'(240 * int'(rec_stripe[2 * lane +: 2]));
            entry.stripe = rec_stripe[2 * lane +: 2];
            entry.row = rec_row[11 * lane +: 11];
            entry.odd = rec_data[32 * lane +: 32];
            entry.even = model_even[lane][slot];
            model_queue[lane].push_back(entry);
            if (model_queue[lane].size() > DEPTH) begin
              fail($sformatf("lane %0d queue overflows", lane));
            end
          end
        end
      end
    end
  end

  // lanes
  int cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      south_ready <= 1'b0;
    end else begin
      cycle++;
      for (int lane = 0; lane < LANES; lane++) begin
        bit issue;
        int slot;

        for (int stage = ISSUE_TO_RECORD - 1; stage > 0; stage--) begin
          pending_valid[lane][stage] = pending_valid[lane][stage - 1];
          pending_slot[lane][stage] = pending_slot[lane][stage - 1];
          pending_row[lane][stage] = pending_row[lane][stage - 1];
          pending_column[lane][stage] = pending_column[lane][stage - 1];
        end

        // a record returns
        rec_valid[lane] <= pending_valid[lane][ISSUE_TO_RECORD - 1];
        rec_slot[2 * lane +: 2] <= 2'(pending_slot[lane][ISSUE_TO_RECORD - 1]);
        rec_row[11 * lane +: 11] <= 11'(pending_row[lane][ISSUE_TO_RECORD - 1]);
        rec_column[11 * lane +: 11] <= 11'(pending_column[lane][ISSUE_TO_RECORD - 1]);
        rec_stripe[2 * lane +: 2] <= 2'(stripe_of(lane));
        rec_data[32 * lane +: 32] <= record_of(lane, pending_row[lane][ISSUE_TO_RECORD - 1],
                                               pending_column[lane][ISSUE_TO_RECORD - 1]);

        // the decision of this cycle
        issue = 1'b0;
        slot = cycle / 4 % 3;
        if (cycle % 4 == 2 && int'($urandom_range(99)) >= stall_percent) begin
          if (measuring) begin
            decisions++;
            most_in_flight = in_flight[lane] > most_in_flight ? in_flight[lane] : most_in_flight;
          end
          if (in_flight[lane] < int'(space[4 * lane +: 4])) begin
            issue = 1'b1;
            pending_slot[lane][0] = slot;
            pending_row[lane][0] = row_of[lane][slot];
            pending_column[lane][0] = column_of[lane][slot];
            column_of[lane][slot]++;
            if (column_of[lane][slot] == end_of[lane][slot]) begin
              start_row(lane, slot);
            end
          end else if (measuring) begin
            refused++;
          end
        end
        pending_valid[lane][0] = issue;

        in_flight[lane] += int'(issue) - int'(record_sent[lane]);
        record_sent[lane] = rec_valid[lane];
      end
      south_ready <= int'($urandom_range(99)) < ready_percent;
    end
  end

  task automatic reset_all();
    rst_n <= 1'b0;
    repeat (2) begin
      @(posedge clk);
      if (south_valid !== 1'b0 || south_first !== 1'b0 || south_data !== '0 || south_row !== '0
          || south_stripe !== '0 || space !== '0) begin
        fail("an output is not low in reset");
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      model_queue[lane].delete();
    end
    model_running = 1'b0;
    model_valid = 1'b0;
    model_last = LANES - 1;
    next_column.delete();
    restart_lanes();
    rst_n <= 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stall_percent = 10;
    ready_percent = 100;
    reset_all();

    // full rate with the south port always ready, where no decision may be
    // refused for room, then phases of back-pressure down to a nearly stopped
    // port
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent = phase == 0 ? 100 : phase == 5 ? 5 : 100 - 18 * phase;
      stall_percent = phase % 2 == 0 ? 0 : 30;
      repeat (20) @(posedge clk);
      measuring = phase == 0;
      repeat (CYCLES / 6 - 20) @(posedge clk);
      measuring = 1'b0;
      if (phase == 3) begin
        reset_all();
      end
    end
    $display("full rate: %0d issue decisions, %0d refused for room, up to %0d vectors in flight", decisions,
             refused, most_in_flight);
    if (decisions == 0 || refused != 0) begin
      fail("a lane lost its rate with the south port ready");
    end

    // drain
    stall_percent = 100;
    ready_percent = 100;
    repeat (ISSUE_TO_RECORD + DEPTH * LANES + 10) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_queue[lane].size() != 0 || in_flight[lane] != 0) begin
        fail($sformatf("lane %0d left %0d beats", lane, model_queue[lane].size()));
      end
    end

    $display("beats %0d, first beats %0d, contested grants %0d, lanes passed over %0d, full queues %0d",
             passed, firsts, contested, skipped, full);
    if (contested == 0 || skipped == 0 || full == 0 || firsts == 0) begin
      fail("a kind of event was never reached");
    end
    $display("packer: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "packer test failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
