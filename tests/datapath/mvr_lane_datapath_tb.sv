module mvr_lane_datapath_tb;

  localparam int LATENCY = 7;
  localparam int TAG_WIDTH = 16;
  localparam int RANDOM_VECTORS = 40000;
  localparam int FILE_VECTORS = 4096;

  typedef struct {
    logic [127:0] patch;
    logic [71:0]  current;
    logic [7:0]   vx;
    logic [7:0]   vy;
    logic [7:0]   gain;
    logic [4:0]   shift;
    logic [6:0]   clamp_x;
    logic [6:0]   clamp_y;
  } stimulus_t;

  typedef struct {
    logic [TAG_WIDTH-1:0] tag;
    logic [7:0]           vx;
    logic [7:0]           vy;
    logic [15:0]          residual;
  } result_t;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic [127:0]         in_patch = '0;
  logic [71:0]          in_current = '0;
  logic [7:0]           in_vx = '0;
  logic [7:0]           in_vy = '0;
  logic [7:0]           gain = '0;
  logic [4:0]           shift = '0;
  logic [6:0]           clamp_x = '0;
  logic [6:0]           clamp_y = '0;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [7:0]           out_vx;
  logic [7:0]           out_vy;
  logic [15:0]          out_residual;

  mvr_lane_datapath #(
    .TAG_WIDTH(TAG_WIDTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .in_patch    (in_patch),
    .in_current  (in_current),
    .in_vx       (in_vx),
    .in_vy       (in_vy),
    .gain        (gain),
    .shift       (shift),
    .clamp_x     (clamp_x),
    .clamp_y     (clamp_y),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .out_vx      (out_vx),
    .out_vy      (out_vy),
    .out_residual(out_residual)
  );

  always #3.846 clk = ~clk;

  // reference, as the Algorithm section of the specification states it
  function automatic longint round_shift(longint value, int places);
    if (places == 0) begin
      return value;
    end
    return (value + (longint'(1) << (places - 1))) >>> places;
  endfunction

  function automatic longint limit(longint value, longint bound);
    if (value > bound) begin
      return bound;
    end
    if (value < -bound) begin
      return -bound;
    end
    return value;
  endfunction

  typedef struct {
    longint scaled_x;
    longint scaled_y;
    longint moved_x;
    longint moved_y;
    bit     largest;
  } detail_t;

  function automatic result_t expected(stimulus_t stimulus, logic [TAG_WIDTH-1:0] tag, output detail_t detail);
    result_t result;
    longint  fx;
    longint  fy;
    longint  sum_x;
    longint  sum_y;
    longint  sum_abs;
    longint  start_x;
    longint  start_y;
    fx = longint'(stimulus.vx[2:0]);
    fy = longint'(stimulus.vy[2:0]);
    sum_x = 0;
    sum_y = 0;
    sum_abs = 0;
    detail.largest = 1'b0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        longint p00;
        longint p01;
        longint p10;
        longint p11;
        longint h0;
        longint h1;
        longint sample;
        longint gradient_x;
        longint gradient_y;
        longint error;
        p00 = longint'(stimulus.patch[8 * (4 * i + j) +: 8]);
        p01 = longint'(stimulus.patch[8 * (4 * i + j + 1) +: 8]);
        p10 = longint'(stimulus.patch[8 * (4 * (i + 1) + j) +: 8]);
        p11 = longint'(stimulus.patch[8 * (4 * (i + 1) + j + 1) +: 8]);
        h0 = (8 - fx) * p00 + fx * p01;
        h1 = (8 - fx) * p10 + fx * p11;
        sample = (8 - fy) * h0 + fy * h1;
        gradient_x = (8 - fy) * (p01 - p00) + fy * (p11 - p10);
        gradient_y = h1 - h0;
        error = 64 * longint'(stimulus.current[8 * (3 * i + j) +: 8]) - sample;
        sum_x += error * gradient_x;
        sum_y += error * gradient_y;
        sum_abs += error < 0 ? -error : error;
        if ((error == 16320 || error == -16320) && (gradient_x == 2040 || gradient_x == -2040
                                                    || gradient_y == 2040 || gradient_y == -2040)) begin
          detail.largest = 1'b1;
        end
      end
    end
    start_x = longint'(signed'(stimulus.vx));
    start_y = longint'(signed'(stimulus.vy));
    detail.scaled_x = longint'(stimulus.gain) * sum_x;
    detail.scaled_y = longint'(stimulus.gain) * sum_y;
    detail.moved_x = start_x + round_shift(detail.scaled_x, int'(stimulus.shift));
    detail.moved_y = start_y + round_shift(detail.scaled_y, int'(stimulus.shift));
    result.tag = tag;
    result.vx = 8'(limit(detail.moved_x, longint'(stimulus.clamp_x)));
    result.vy = 8'(limit(detail.moved_y, longint'(stimulus.clamp_y)));
    result.residual = sum_abs > 65535 ? 16'hffff : 16'(sum_abs);
    return result;
  endfunction

  // stimulus kinds
  function automatic logic [7:0] pixel(int spread, int base);
    int value;
    value = base + int'($urandom_range(spread));
    return value > 255 ? 8'd255 : 8'(value);
  endfunction

  function automatic stimulus_t random_stimulus(int kind);
    stimulus_t stimulus;
    int        base;
    int        spread;
    stimulus.vx = 8'($urandom);
    stimulus.vy = 8'($urandom);
    stimulus.gain = 8'($urandom);
    stimulus.shift = 5'($urandom);
    stimulus.clamp_x = 7'($urandom_range(96));
    stimulus.clamp_y = 7'($urandom_range(64));
    base = int'($urandom_range(255));
    spread = 255;
    case (kind)
      // smooth texture and a small step, where the rounding shows
      0: begin
        spread = 3;
        base = int'($urandom_range(250));
        stimulus.gain = 8'($urandom_range(15));
        stimulus.shift = 5'($urandom_range(8));
        stimulus.clamp_x = 7'd96;
        stimulus.clamp_y = 7'd64;
      end
      // moderate texture, shifts that keep the step near the clamps
      1: begin
        spread = 40;
        base = int'($urandom_range(200));
        stimulus.shift = 5'($urandom_range(16, 31));
      end
      default: begin
        base = 0;
      end
    endcase
    for (int index = 0; index < 16; index++) begin
      stimulus.patch[8 * index +: 8] = pixel(spread, base);
    end
    for (int index = 0; index < 9; index++) begin
      stimulus.current[8 * index +: 8] = pixel(spread, base);
    end
    return stimulus;
  endfunction

  // largest gradients, products and residual
  function automatic stimulus_t extreme_stimulus(int kind);
    stimulus_t stimulus;
    stimulus.vx = 8'($urandom_range(3) * 8);
    stimulus.vy = 8'($urandom_range(3) * 8);
    stimulus.gain = kind[0] ? 8'd255 : 8'($urandom_range(1, 255));
    stimulus.shift = kind[1] ? 5'd31 : 5'($urandom);
    stimulus.clamp_x = 7'd96;
    stimulus.clamp_y = 7'd64;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        logic bright;
        case (kind[3:2])
          2'd0: bright = b[0];
          2'd1: bright = a[0];
          2'd2: bright = a[0] ^ b[0];
          default: bright = 1'b0;
        endcase
        stimulus.patch[8 * (4 * a + b) +: 8] = bright ? 8'd255 : 8'd0;
      end
    end
    for (int index = 0; index < 9; index++) begin
      stimulus.current[8 * index +: 8] = kind[4] ? 8'd255 : 8'd0;
    end
    return stimulus;
  endfunction

  // checks of the kinds of result, each of which the run must reach
  int clamped_high_x;
  int clamped_low_x;
  int clamped_high_y;
  int clamped_low_y;
  int near_clamp;
  int negative_halves;
  int positive_halves;
  int shift_zero;
  int shift_top;
  int saturated;
  int largest_products;

  task automatic count_kinds(stimulus_t stimulus, result_t result, detail_t detail);
    longint part;
    longint step;
    longint scaled_x;
    longint moved_x;
    longint moved_y;
    scaled_x = detail.scaled_x;
    moved_x = detail.moved_x;
    moved_y = detail.moved_y;
    if (moved_x > longint'(stimulus.clamp_x)) clamped_high_x++;
    if (moved_x < -longint'(stimulus.clamp_x)) clamped_low_x++;
    if (moved_y > longint'(stimulus.clamp_y)) clamped_high_y++;
    if (moved_y < -longint'(stimulus.clamp_y)) clamped_low_y++;
    if (moved_x == longint'(stimulus.clamp_x) + 1 || moved_x == -longint'(stimulus.clamp_x) - 1) near_clamp++;
    if (stimulus.shift != 0) begin
      part = scaled_x & ((longint'(1) << stimulus.shift) - 1);
      step = round_shift(scaled_x, int'(stimulus.shift));
      if (part == longint'(1) << (stimulus.shift - 1) && step > -32 && step < 32) begin
        if (scaled_x < 0) negative_halves++;
        else positive_halves++;
      end
    end
    if (stimulus.shift == 5'd0 && scaled_x != 0) shift_zero++;
    if (stimulus.shift == 5'd31 && scaled_x != 0) shift_top++;
    if (result.residual == 16'hffff) saturated++;
    if (detail.largest) largest_products++;
  endtask

  // vectors written by the reference model
  logic [279:0] file_words [FILE_VECTORS];
  int           file_count;

  task automatic load_file();
    string path;
    file_count = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      return;
    end
    for (int index = 0; index < FILE_VECTORS; index++) begin
      file_words[index] = '1;
    end
    $readmemh(path, file_words);
    while (file_count < FILE_VECTORS && file_words[file_count] != '1) begin
      file_count++;
    end
    if (file_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  function automatic stimulus_t file_stimulus(int index, output result_t result);
    stimulus_t    stimulus;
    logic [279:0] word;
    word = file_words[index];
    stimulus.patch = word[279:152];
    stimulus.current = word[151:80];
    stimulus.vx = word[79:72];
    stimulus.vy = word[71:64];
    stimulus.gain = word[63:56];
    stimulus.shift = word[52:48];
    stimulus.clamp_x = word[46:40];
    stimulus.clamp_y = word[38:32];
    result.vx = word[31:24];
    result.vy = word[23:16];
    result.residual = word[15:0];
    return stimulus;
  endfunction

  // driver and scoreboard
  result_t pending[$];
  int      due[$];
  int      edges;
  int      passed;
  int      failed;
  int      sent;
  int      seed;
  int      spacing;

  task automatic send(stimulus_t stimulus, result_t want);
    in_valid <= 1'b1;
    in_tag <= want.tag;
    in_patch <= stimulus.patch;
    in_current <= stimulus.current;
    in_vx <= stimulus.vx;
    in_vy <= stimulus.vy;
    gain <= stimulus.gain;
    shift <= stimulus.shift;
    clamp_x <= stimulus.clamp_x;
    clamp_y <= stimulus.clamp_y;
    pending.push_back(want);
    due.push_back(edges + LATENCY);
    sent++;
    @(negedge clk);
    idle(spacing - 1);
  endtask

  // Inputs change between clock edges. Those other than the configuration
  // carry other rows' values between vectors, as the lane's registers may.
  task automatic idle(int cycles);
    in_valid <= 1'b0;
    repeat (cycles) begin
      in_tag <= TAG_WIDTH'($urandom);
      in_patch <= {$urandom, $urandom, $urandom, $urandom};
      in_current <= {8'($urandom), $urandom, $urandom};
      in_vx <= 8'($urandom);
      in_vy <= 8'($urandom);
      @(negedge clk);
    end
  endtask

  // The configuration inputs change only while nothing is in flight.
  task automatic drain();
    idle(LATENCY + 1);
  endtask

  always @(posedge clk) begin
    if (out_valid) begin
      if (pending.size() == 0) begin
        failed++;
        $error("output with no vector in flight, tag %h", out_tag);
      end else begin
        result_t want;
        int      edge_due;
        want = pending.pop_front();
        edge_due = due.pop_front();
        if (edges != edge_due) begin
          failed++;
          $error("tag %h came out at edge %0d, expected at %0d", out_tag, edges, edge_due);
        end else if (out_tag !== want.tag || out_vx !== want.vx || out_vy !== want.vy || out_residual !== want.residual) begin
          failed++;
          if (failed <= 10) begin
            $error("tag %h: got %0d %0d %0d, expected tag %h, %0d %0d %0d", out_tag, signed'(out_vx),
                   signed'(out_vy), out_residual, want.tag, signed'(want.vx), signed'(want.vy), want.residual);
          end
        end else begin
          passed++;
        end
      end
    end
    edges++;
  end

  // a frame's configuration, then its vectors in a burst with random gaps
  task automatic run_frame(int count, int kind);
    stimulus_t frame;
    frame = kind < 0 ? extreme_stimulus(int'($urandom_range(31))) : random_stimulus(kind);
    drain();
    for (int index = 0; index < count; index++) begin
      stimulus_t stimulus;
      result_t   want;
      detail_t   detail;
      stimulus = kind < 0 ? extreme_stimulus(int'($urandom_range(31))) : random_stimulus(kind);
      stimulus.gain = frame.gain;
      stimulus.shift = frame.shift;
      stimulus.clamp_x = frame.clamp_x;
      stimulus.clamp_y = frame.clamp_y;
      want = expected(stimulus, TAG_WIDTH'(sent), detail);
      count_kinds(stimulus, want, detail);
      send(stimulus, want);
      if ($urandom_range(3) == 0) begin
        idle(int'($urandom_range(1, 9)));
      end
    end
  endtask

  task automatic check_reset();
    // vectors in flight are dropped by a reset, and a vector in the first
    // cycle after its release goes through
    stimulus_t stimulus;
    detail_t   detail;
    for (int index = 0; index < LATENCY - 2; index++) begin
      stimulus = random_stimulus(2);
      stimulus.gain = gain;
      stimulus.shift = shift;
      stimulus.clamp_x = clamp_x;
      stimulus.clamp_y = clamp_y;
      send(stimulus, expected(stimulus, TAG_WIDTH'(sent), detail));
    end
    rst_n <= 1'b0;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      failed++;
      $error("out_valid is high in reset");
    end
    pending.delete();
    due.delete();
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    stimulus = random_stimulus(2);
    stimulus.gain = gain;
    stimulus.shift = shift;
    stimulus.clamp_x = clamp_x;
    stimulus.clamp_y = clamp_y;
    send(stimulus, expected(stimulus, TAG_WIDTH'(sent), detail));
    run_frame(8, 2);
  endtask

  initial begin
    result_t want;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 4;
    end
    load_file();

    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      failed++;
      $error("out_valid is not low in reset");
    end
    rst_n <= 1'b1;
    @(negedge clk);

    for (int index = 0; index < file_count; index++) begin
      stimulus_t stimulus;
      if (index == 0 || file_words[index][63:32] != file_words[index - 1][63:32]) begin
        drain();
      end
      stimulus = file_stimulus(index, want);
      want.tag = TAG_WIDTH'(sent);
      send(stimulus, want);
    end

    for (int frame = 0; frame * 200 < RANDOM_VECTORS; frame++) begin
      run_frame(200, frame % 4 == 3 ? -1 : frame % 3);
      if (frame == 20) begin
        check_reset();
      end
    end
    drain();

    if (pending.size() != 0) begin
      failed++;
      $error("%0d vectors never came out", pending.size());
    end
    $display("clamped high x %0d, low x %0d, high y %0d, low y %0d, one past the clamp %0d",
             clamped_high_x, clamped_low_x, clamped_high_y, clamped_low_y, near_clamp);
    $display("rounding halves below zero %0d, above zero %0d, shift 0 %0d, shift 31 %0d",
             negative_halves, positive_halves, shift_zero, shift_top);
    $display("saturated residuals %0d, largest products %0d, model vectors %0d",
             saturated, largest_products, file_count);
    if (clamped_high_x == 0 || clamped_low_x == 0 || clamped_high_y == 0 || clamped_low_y == 0
        || near_clamp == 0 || negative_halves == 0 || positive_halves == 0 || shift_zero == 0
        || shift_top == 0 || saturated == 0 || largest_products == 0) begin
      failed++;
      $error("a kind of result was never reached");
    end
    $display("datapath: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "datapath test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
