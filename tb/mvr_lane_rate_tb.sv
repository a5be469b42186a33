`timescale 1ns / 1ps

`ifndef MVR_TOP
`define MVR_TOP mvr
`endif

`ifndef MVR_LANES
`define MVR_LANES 4
`endif

module mvr_lane_rate_tb;
  localparam int Lanes = `MVR_LANES;
  localparam int Width = 1920;
  localparam int Stripes = 4;
  localparam int Passes = (Stripes + Lanes - 1) / Lanes;
  localparam int LineBeats = Width / 8;
  localparam int StripeRowBeats = 240;
  localparam int LineCycles = 1920;
  localparam int LaneCycle = 12;
  localparam longint StallLimit = 20_000;
  localparam real PeriodNs = 7.692;

  // frame settings
  localparam logic [7:0] Gain = 8'd48;
  localparam logic [4:0] Shift = 5'd19;
  localparam logic [6:0] ClampX = 7'd96;
  localparam logic [6:0] ClampY = 7'd64;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;

  logic [63:0] north_ref_data = '0;
  logic north_ref_first = 1'b0;
  logic [1:0] north_ref_pair = '0;
  logic north_ref_valid = 1'b0;
  logic north_ref_ready;
  logic [63:0] north_cur_data = '0;
  logic north_cur_cfg = 1'b0;
  logic north_cur_valid = 1'b0;
  logic north_cur_ready;
  logic [63:0] south_data;
  logic [1:0] south_stripe;
  logic [10:0] south_row;
  logic south_first;
  logic south_valid;
  logic [255:0] pass_e_data;
  logic [6:0] pass_e_tag;
  logic pass_e_valid;
  logic [3:0] pass_w_credit;
  logic [15:0] scan_out;

  // the pass-through is left idle with its clock stopped, because nothing
  // crosses from it into the core domain
  `MVR_TOP dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_fabric      (1'b0),
    .north_ref_data  (north_ref_data),
    .north_ref_first (north_ref_first),
    .north_ref_pair  (north_ref_pair),
    .north_ref_valid (north_ref_valid),
    .north_ref_ready (north_ref_ready),
    .north_cur_data  (north_cur_data),
    .north_cur_cfg   (north_cur_cfg),
    .north_cur_valid (north_cur_valid),
    .north_cur_ready (north_cur_ready),
    .south_data      (south_data),
    .south_stripe    (south_stripe),
    .south_row       (south_row),
    .south_first     (south_first),
    .south_valid     (south_valid),
    .south_ready     (1'b1),
    .pass_w_data     (256'h0),
    .pass_w_tag      (7'h00),
    .pass_w_valid    (1'b0),
    .pass_e_data     (pass_e_data),
    .pass_e_tag      (pass_e_tag),
    .pass_e_valid    (pass_e_valid),
    .pass_e_credit   (4'h0),
    .pass_w_credit   (pass_w_credit),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  initial forever #(PeriodNs / 2.0) clk_core = ~clk_core;

  // copies in the order sent: each height once for every pass
  int heights [2];
  int copy_count;
  int copy;
  bit copy_open = 1'b0;
  int error_count = 0;
  longint cycle = 0;
  longint cycle_limit;
  longint last_transfer = 0;
  longint copy_start [];
  longint copy_end [];

  function automatic int copy_height(int index);
    return heights[index / Passes];
  endfunction

  function automatic int copy_pass(int index);
    return index % Passes;
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  // pixel texture
  function automatic logic [7:0] reference_pixel(int x, int y);
    return 8'((x * 3 + y * 5 + ((x * y) >> 7)) ^ (y << 4));
  endfunction

  function automatic logic [7:0] current_pixel(int x, int y);
    return reference_pixel(x > 2 ? x - 3 : 0, y > 0 ? y - 1 : 0);
  endfunction

  function automatic logic [63:0] pixel_beat(bit current, int beat);
    logic [63:0] data;
    int y;
    int x;
    y = beat / LineBeats;
    x = 8 * (beat % LineBeats);
    for (int i = 0; i < 8; i++)
      data[8 * i +: 8] = current ? current_pixel(x + i, y) : reference_pixel(x + i, y);
    return data;
  endfunction

  function automatic logic [63:0] configuration(int index);
    logic [63:0] word;
    word = '0;
    word[10:0] = 11'(Width);
    word[26:16] = 11'(copy_height(index));
    word[29:28] = 2'(index);
    word[31:30] = 2'(copy_pass(index));
    word[39:32] = Gain;
    word[44:40] = Shift;
    word[54:48] = ClampX;
    word[62:56] = ClampY;
    return word;
  endfunction

  // north streams
  // both sources offer the copy's next beat in every cycle from its start to
  // its last beat. the next copy is offered once the last south beat of the
  // one before has come, so every south beat belongs to the open copy.
  int ref_next;
  int cur_next;
  int frame_beats;

  int row_beats [Stripes][];
  int south_beats;

  task automatic open_copy(int index);
    copy = index;
    frame_beats = Width * copy_height(index) / 8;
    ref_next = 0;
    cur_next = 0;
    for (int s = 0; s < Stripes; s++) row_beats[s] = new[copy_height(index)];
    south_beats = 0;
    copy_start[index] = -1;
    copy_open = 1'b1;
  endtask

  always @(posedge clk_core) begin
    if (north_ref_valid && north_ref_ready) begin
      if (ref_next == 0 && copy_start[copy] < 0) copy_start[copy] = cycle;
      ref_next++;
      last_transfer = cycle;
    end
    if (north_cur_valid && north_cur_ready) begin
      if (cur_next == 0 && copy_start[copy] < 0) copy_start[copy] = cycle;
      cur_next++;
      last_transfer = cycle;
    end

    if (copy_open && ref_next < frame_beats) begin
      north_ref_valid <= 1'b1;
      north_ref_first <= (ref_next == 0);
      north_ref_pair <= 2'(copy);
      north_ref_data <= pixel_beat(1'b0, ref_next);
    end else begin
      north_ref_valid <= 1'b0;
      north_ref_first <= 1'b0;
    end
    if (copy_open && cur_next <= frame_beats) begin
      north_cur_valid <= 1'b1;
      north_cur_cfg <= (cur_next == 0);
      north_cur_data <= (cur_next == 0) ? configuration(copy) : pixel_beat(1'b1, cur_next - 1);
    end else begin
      north_cur_valid <= 1'b0;
      north_cur_cfg <= 1'b0;
    end
  end

  // south port
  function automatic int copy_south_beats(int index);
    int first_stripe;
    int last_stripe;
    first_stripe = copy_pass(index) * Lanes;
    last_stripe = first_stripe + Lanes - 1;
    if (last_stripe >= Stripes) last_stripe = Stripes - 1;
    return (last_stripe - first_stripe + 1) * copy_height(index) * StripeRowBeats;
  endfunction

  always @(posedge clk_core) begin
    int first_stripe;
    int stripe;
    int row;
    if (rst_core_n && south_valid) begin
      last_transfer = cycle;
      stripe = int'(south_stripe);
      row = int'(south_row);
      first_stripe = copy_pass(copy) * Lanes;
      if (!copy_open) begin
        fail($sformatf("stray south beat, stripe %0d row %0d", stripe, row));
      end else if (stripe < first_stripe || stripe >= first_stripe + Lanes) begin
        fail($sformatf("copy %0d: beat of stripe %0d outside its pass", copy, stripe));
      end else if (row >= copy_height(copy)) begin
        fail($sformatf("copy %0d: beat of row %0d in a frame of %0d lines", copy, row,
                       copy_height(copy)));
      end else if (row_beats[stripe][row] == StripeRowBeats) begin
        fail($sformatf("copy %0d: more than %0d beats in stripe %0d row %0d", copy,
                       StripeRowBeats, stripe, row));
      end else begin
        if (south_first != (row_beats[stripe][row] == 0))
          fail($sformatf("copy %0d: south_first %b on beat %0d of stripe %0d row %0d", copy,
                         south_first, row_beats[stripe][row], stripe, row));
        row_beats[stripe][row]++;
        south_beats++;
        if (south_beats == copy_south_beats(copy)) begin
          copy_end[copy] = cycle;
          copy_open = 1'b0;
        end
      end
    end
  end

  // the count moves on the falling edge, so that every block reads the same
  // cycle at a rising edge
  always @(negedge clk_core) cycle++;

  always @(posedge clk_core) begin
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL lane_rate: cycle limit %0d, copy %0d has %0d of %0d south beats",
               cycle_limit, copy, south_beats, copy_south_beats(copy));
      $fatal(1, "cycle limit");
    end
    if (copy_open && cycle - last_transfer > StallLimit) begin
      $display("BENCH FAIL lane_rate: no transfer for %0d cycles, copy %0d has %0d of %0d south beats, %0d reference and %0d current beats taken",
               StallLimit, copy, south_beats, copy_south_beats(copy), ref_next, cur_next);
      $fatal(1, "stall");
    end
  end

  initial begin
    longint cycles [2];
    real per_line;
    if (!$value$plusargs("lines=%d", heights[0])) heights[0] = 14;
    if (!$value$plusargs("more_lines=%d", heights[1])) heights[1] = 44;
    copy_count = 2 * Passes;
    copy_start = new[copy_count];
    copy_end = new[copy_count];
    cycle_limit = 0;
    for (int i = 0; i < copy_count; i++) cycle_limit += 2 * LineCycles * copy_height(i) + 30_000;
    $display("test lane_rate, %0d lanes, frames of %0d x %0d and %0d x %0d, %0d copies each",
             Lanes, Width, heights[0], Width, heights[1], Passes);
    // the last rows of a lane end in slots that follow from the height, so
    // the two heights must leave the same remainder by three
    if (heights[0] < 13 || heights[1] <= heights[0] || heights[1] > 1080
        || (heights[1] - heights[0]) % 3 != 0) begin
      $display("BENCH FAIL lane_rate: heights %0d and %0d, need 13 <= first < second <= 1080 and a multiple of 3 apart",
               heights[0], heights[1]);
      $fatal(1, "heights");
    end

    // power-up reset
    // the reset falls before the first clock edge, so that it acts
    // asynchronously, and is released between edges
    #0.1;
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #(PeriodNs / 4.0);
    rst_core_n = 1'b1;
    last_transfer = cycle;

    // every copy is taken at the phase of the lane cycle at which the first
    // was, because the slot counters never stop and the phase of a frame start
    // would otherwise add up to 11 cycles to one frame only. a copy opened
    // here is offered on the next edge and taken on the one after.
    for (int i = 0; i < copy_count; i++) begin
      do begin
        @(posedge clk_core);
        #(PeriodNs / 8.0);
      end while (i > 0 && (cycle + 2 - copy_start[0]) % LaneCycle != 0);
      open_copy(i);
      wait (!copy_open);
      $display("copy %0d: %0d x %0d pass %0d pair %0d, first input beat at cycle %0d, last south beat at %0d, %0d cycles",
               i, Width, copy_height(i), copy_pass(i), i % 4, copy_start[i], copy_end[i],
               copy_end[i] - copy_start[i] + 1);
    end

    // stray beats after the last copy
    repeat (3000) @(posedge clk_core);

    for (int i = 1; i < copy_count; i++)
      if ((copy_start[i] - copy_start[0]) % LaneCycle != 0)
        fail($sformatf("copy %0d taken %0d cycles into the lane cycle of the first", i,
                       (copy_start[i] - copy_start[0]) % LaneCycle));

    for (int p = 0; p < Passes; p++) begin
      for (int k = 0; k < 2; k++) begin
        cycles[k] = copy_end[k * Passes + p] - copy_start[k * Passes + p] + 1;
        $display("FIGURE frame_cycles pass %0d lines %0d %0d (overhead %0d)", p, heights[k],
                 cycles[k], cycles[k] - longint'(LineCycles) * heights[k]);
      end
      per_line = real'(cycles[1] - cycles[0]) / real'(heights[1] - heights[0]);
      $display("FIGURE cycles_per_line pass %0d %0.2f", p, per_line);
      if (cycles[1] - cycles[0] > longint'(LineCycles) * (heights[1] - heights[0]))
        fail($sformatf("pass %0d: %0.2f cycles per line, more than %0d", p, per_line, LineCycles));
    end

    if (error_count > 0) begin
      $display("BENCH FAIL lane_rate: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
