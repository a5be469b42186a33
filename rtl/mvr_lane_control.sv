module mvr_lane_control #(
  parameter int INDEX = 0,
  parameter bit LOW_POWER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic [1:0]   slot,
  input  logic         frame_start,

  input  logic         has_stripe,
  input  logic [1:0]   stripe,
  input  logic [10:0]  stripe_span,
  input  logic [10:0]  stripe_start,
  input  logic [8:0]   stripe_width,
  input  logic [8:0]   stagger,
  input  logic [10:0]  width,
  input  logic [10:0]  height,
  input  logic [2:0]   bottom_group,
  input  logic [1:0]   bottom_offset,

  input  logic [10:0]  ref_lines,
  input  logic [10:0]  cur_lines,
  input  logic         room,

  output logic         issue_decide,
  output logic         issue_next,
  output logic         issued,
  output logic [26:0]  first_address,
  output logic [2:0]   second_enable,
  output logic [59:0]  later_reads,
  output logic [2:0]   read_offset,
  input  logic [95:0]  first_read,
  input  logic [95:0]  second_read,
  input  logic [63:0]  third_read,

  output logic         request_valid,
  output logic [2:0]   request_enable,
  output logic [2:0]   request_half,
  output logic [7:0]   request_word,
  input  logic [191:0] store_data,

  output logic         in_valid,
  output logic [14:0]  in_tag,
  output logic [127:0] in_patch,
  output logic [71:0]  in_current,
  output logic [7:0]   in_vx,
  output logic [7:0]   in_vy,
  input  logic         out_valid,
  input  logic         out_first,
  input  logic         out_last,
  input  logic [1:0]   out_slot,
  input  logic [7:0]   out_vx,
  input  logic [7:0]   out_vy,
  input  logic         retired_valid,
  input  logic [1:0]   retired_slot,
  input  logic [15:0]  retired_vector,

  output logic [10:0]  record_row,
  output logic         running,
  output logic [10:0]  rows_retired
);

  function automatic logic [1:0] next_slot(input logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  function automatic logic [3:0] saturate(input logic [10:0] value);
    return (value > 11'd15) ? 4'd15 : value[3:0];
  endfunction

  // Limits are compared with the vector's whole steps, -12 to 12 across and
  // -8 to 8 down, so a limit past either end stands for always or never.
  function automatic logic [4:0] column_limit(input logic signed [6:0] value);
    return 5'((value < -7'sd13) ? -7'sd13 : (value > 7'sd13) ? 7'sd13 : value);
  endfunction

  localparam logic [4:0] LINE_ALWAYS = 5'(-9);
  localparam logic [4:0] LINE_NEVER = 5'd9;

  // Rows in flight. A row index held in a register picks row 2 by its high
  // bit, so that the value 3, never reached from reset, reads row 2 and not
  // past the end of these arrays. The one-bit flags of the three rows are
  // packed vectors, so that bit r is row r under every tool's naming of
  // register bits; as unpacked arrays, one reader named element 2 as bit 0.
  logic [2:0]  active;
  logic [2:0]  all_issued;
  logic [10:0] row_line [3];
  logic [4:0]  row_slot [3];
  logic [8:0]  column [3];
  logic [4:0]  word_quotient [3];
  logic [1:0]  word_remainder [3];
  logic [2:0]  last_issued;
  logic [15:0] held [3];
  logic [2:0]  ref_ready;
  logic [2:0]  cur_ready;

  // current neighbourhood of each row: the three pixels of the next vector
  // and the four-pixel group holding the pixel that comes after them
  logic [1:0]  primes [3];
  logic [2:0]  group_valid;
  logic [10:0] next_column [3];
  logic [71:0] window [3];
  logic [1:0]  source [3][3];
  logic [2:0]  read_enable [3];
  logic [2:0]  read_half [3];

  // next row of the stripe
  logic [10:0] row_next;
  logic [4:0]  row_next_slot;
  logic [2:0]  row_next_mod6;
  logic [1:0]  row_last;
  logic [15:0] start_vector;
  logic        start_ready;
  logic        start_allowed;
  logic        start_row;
  logic [1:0]  started;
  logic        next_is_last;
  logic [1:0]  start_index;
  logic [8:0]  last_column;

  // A row's context is handed to the next row at its last vector's cycle 3,
  // and the line of that vector is kept for its record until it retires.
  logic [2:0]  draining;
  logic [10:0] drain_line [3];

  // The next row's left pixel on its three lines (column 0 again in stripe 0)
  // is fetched before the row starts, so that a row that starts at its
  // predecessor's cycle 4 needs one more fetch only and issues in the next turn.
  logic [10:0] left_column;
  logic        next_cur_ready;
  logic        left_wanted;
  logic        left_asked;
  logic        left_valid;
  logic [7:0]  left_pixel [3];

  // The decision to start a row and the new row's constants are registered,
  // and a start blocks the next two cycles so that both are always taken on
  // the state after a start.
  assign start_index = !active[0] ? 2'd0 : !active[1] ? 2'd1 : 2'd2;
  assign start_row = start_allowed && started == 2'b00 && left_valid
                     && !(active[0] && active[1] && active[2]);
  assign last_column = row_last[1] ? column[2] : column[row_last[0]];

  // lines and memories of the new row's current neighbourhood
  logic [2:0] line_mod6 [3];
  logic [1:0] line_sram [3];
  logic [2:0] start_enable;
  logic [2:0] start_half;
  logic [1:0] start_source [3];
  logic [2:0] next_enable;
  logic [2:0] next_half;

  always_ff @(posedge clk) begin
    next_is_last <= row_next == height - 11'd1;
    start_enable <= next_enable;
    start_half <= next_half;
    start_source <= line_sram;
  end

  always_comb begin
    line_mod6[0] = (row_next == 11'd0) ? row_next_mod6
                 : (row_next_mod6 == 3'd0) ? 3'd5 : row_next_mod6 - 3'd1;
    line_mod6[1] = row_next_mod6;
    line_mod6[2] = next_is_last ? row_next_mod6
                 : (row_next_mod6 == 3'd5) ? 3'd0 : row_next_mod6 + 3'd1;
    next_enable = 3'b000;
    next_half = 3'b000;
    for (int i = 0; i < 3; i++) begin
      line_sram[i] = (line_mod6[i] >= 3'd3) ? 2'(line_mod6[i] - 3'd3) : line_mod6[i][1:0];
      next_enable[line_sram[i]] = 1'b1;
      next_half[line_sram[i]] = line_mod6[i] >= 3'd3;
    end
  end

  // slot turns: the decision is made in phase 2 for the slot that starts
  // after phase 3
  logic [1:0] turn;

  // A vector's current pixels shift in at its cycle 4, by when a group that
  // is being fetched for its row has landed.
  logic group_asked [3];

  assign turn = next_slot(slot);
  // A new row may still be shifting its last two pixels in. They come from one
  // group, which has landed or lands by cycle -1, and shift in by cycle 3.
  assign issue_decide = phase == 2'd2 && active[turn]
                        && !all_issued[turn] && (group_valid[turn] || group_asked[turn])
                        && ref_ready[turn] && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_next <= 1'b0;
      issued <= 1'b0;
    end else begin
      issue_next <= issue_decide;
      if (phase == 2'd3) begin
        issued <= issue_next;
      end
    end
  end

  // Position of the row whose turn comes, taken in phase 1, and its distances
  // to the frame's right and bottom edges, taken in phase 2. A row started
  // after phase 1 cannot issue in this turn, since its pixels are not fetched
  // yet. The word is the pixel's own, or the next for its last three pixels.
  logic        snapshot_clk;
  logic        room_clk;
  logic        late_pixel;
  logic [8:0]  snap_column;
  logic [4:0]  snap_quotient;
  logic [1:0]  snap_remainder;
  logic [4:0]  snap_slot;
  logic [10:0] snap_line;
  logic [3:0]  snap_right_room;
  logic [3:0]  snap_bottom_room;

  mvr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (phase == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  mvr_clock_gate u_room_gate (
    .clk         (clk),
    .enable      (phase == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (room_clk)
  );

  assign late_pixel = column[turn][2:0] >= 3'd5;

  always_ff @(posedge snapshot_clk) begin
    snap_column <= column[turn];
    snap_quotient <= word_quotient[turn] + {4'd0, late_pixel && word_remainder[turn] == 2'd2};
    snap_remainder <= !late_pixel ? word_remainder[turn]
                    : (word_remainder[turn] == 2'd2) ? 2'd0 : word_remainder[turn] + 2'd1;
    snap_slot <= row_slot[turn];
    snap_line <= row_line[turn];
  end

  always_ff @(posedge room_clk) begin
    snap_right_room <= saturate(stripe_span - {2'b00, snap_column});
    snap_bottom_room <= saturate(height - 11'd1 - snap_line);
  end

  // Constants of the next vector, loaded in phase 3. The patch's first column
  // lies in one of four words from that word, and each limit is the least
  // whole step that passes a word or line boundary, the frame's edges included.
  logic [3:0]        left_room;
  logic [3:0]        right_room;
  logic [2:0]        pixel_offset;
  logic              late_word;
  logic signed [6:0] low_column;
  logic signed [6:0] high_column;
  logic [14:0]       word_limits;
  logic [53:0]       low_address;
  logic [5:0]        word_residue;
  logic [4:0]        line_slot;
  logic [3:0]        top_room;
  logic [3:0]        bottom_room;
  logic              one_line;

  always_comb begin
    left_room = (stripe == 2'd0) ? saturate({2'b00, snap_column}) : 4'd15;
    right_room = snap_right_room;
    pixel_offset = snap_column[2:0];
    late_word = pixel_offset >= 3'd5;
    low_column = $signed({4'd0, pixel_offset}) - $signed({3'd0, left_room});
    high_column = $signed({4'd0, pixel_offset}) + $signed({3'd0, right_room});

    for (int j = 1; j < 4; j++) begin
      logic signed [6:0] boundary;
      boundary = 7'sd8 * ($signed({6'd0, late_word}) + $signed(7'(j)) - 7'sd2);
      word_limits[5 * (j - 1) +: 5] = (low_column >= boundary) ? column_limit(-7'sd13)
                                      : (high_column < boundary) ? column_limit(7'sd13)
                                      : column_limit(boundary - $signed({4'd0, pixel_offset}) + 7'sd1);
    end

    // low address bits of the first read in each memory, for the first three
    // words the patch can start in
    for (int d = 0; d < 3; d++) begin
      logic [4:0] quotient;
      logic [2:0] remainder_sum;
      logic [1:0] remainder;
      remainder_sum = {1'b0, snap_remainder} + 3'(d);
      remainder = (remainder_sum >= 3'd3) ? 2'(remainder_sum - 3'd3) : remainder_sum[1:0];
      quotient = snap_quotient + {4'd0, remainder_sum >= 3'd3};
      word_residue[2*d +: 2] = remainder;
      for (int b = 0; b < 3; b++) begin
        logic [2:0] slot_sum;
        logic [1:0] slot_offset;
        slot_sum = 3'(b) + 3'd3 - {1'b0, remainder};
        slot_offset = (slot_sum >= 3'd3) ? 2'(slot_sum - 3'd3) : slot_sum[1:0];
        low_address[18*d + 6*b +: 6] = 6'd21 * {4'd0, slot_offset} + {1'b0, quotient}
                                       + {5'd0, {1'b0, remainder} > 3'(b)};
      end
    end

    // slot of the line above the pixel, where a vector with no vertical
    // step starts its patch
    line_slot = (snap_slot == 5'd0) ? 5'd23 : snap_slot - 5'd1;
    top_room = saturate(snap_line);
    bottom_room = snap_bottom_room;
    one_line = top_room == 4'd0 && bottom_room == 4'd0;
  end

  logic              turn_clk;
  logic [14:0]       turn_word_limits;
  logic [4:0]        turn_left_limit;
  logic [4:0]        turn_right_limit;
  logic [2:0]        turn_pixel_offset;
  logic [3:0]        turn_left_room;
  logic [3:0]        turn_right_room;
  logic [53:0]       turn_low_address;
  logic [5:0]        turn_word_residue;
  logic [2:0]        turn_base_group;
  logic [2:0]        turn_base_residue;
  logic [4:0]        turn_top_limit;
  logic [4:0]        turn_bottom_limit;
  logic [4:0]        turn_four_limit;
  logic [4:0]        turn_spread_low;
  logic [4:0]        turn_spread_high;
  logic [3:0]        turn_top_room;
  logic [3:0]        turn_bottom_room;
  logic [15:0]       turn_vector;
  logic [15:0]       turn_bypass;
  logic [9:0]        turn_limit_vector;
  logic [9:0]        turn_limit_bypass;
  logic [14:0]       turn_tag;

  mvr_clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (phase == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    turn_word_limits <= word_limits;
    turn_left_limit <= column_limit(7'sd1 - $signed({3'd0, left_room}));
    turn_right_limit <= column_limit($signed({3'd0, right_room}) - 7'sd1);
    turn_pixel_offset <= pixel_offset;
    turn_left_room <= left_room;
    turn_right_room <= right_room;
    turn_low_address <= low_address;
    turn_word_residue <= word_residue;
    turn_base_group <= 3'(line_slot / 5'd3);
    turn_base_residue <= {line_slot % 5'd3 == 5'd2, line_slot % 5'd3 == 5'd1, line_slot % 5'd3 == 5'd0};
    turn_top_limit <= (top_room > 4'd9) ? LINE_ALWAYS : 5'(1 - int'(top_room));
    turn_bottom_limit <= (bottom_room > 4'd7) ? LINE_NEVER : {1'b0, bottom_room} + 5'd2;
    turn_four_limit <= (bottom_room > 4'd10) ? LINE_NEVER : 5'(int'(bottom_room) - 1);
    turn_spread_low <= one_line ? LINE_NEVER : (top_room > 4'd7) ? LINE_ALWAYS : 5'(-1 - int'(top_room));
    turn_spread_high <= (bottom_room > 4'd8) ? LINE_NEVER : {1'b0, bottom_room} + 5'd1;
    turn_top_room <= top_room;
    turn_bottom_room <= bottom_room;
    turn_vector <= last_issued[turn] ? 16'd0 : held[turn];
    turn_bypass <= {16{last_issued[turn]}};
    turn_limit_vector <= last_issued[turn] ? 10'd0 : {held[turn][15:11], held[turn][7:3]};
    turn_limit_bypass <= {10{last_issued[turn]}};
    turn_tag <= {snap_column == 9'd0, snap_column == stripe_width - 9'd1, turn,
                 stripe_start + {2'b00, snap_column}};
  end

  // cycle 0: the row's start vector comes straight from the datapath when the
  // row's previous vector, issued one turn ago, has just completed. The select
  // has a register for each bit, so that it costs one gate on the row loop,
  // and the whole steps have a second copy for the edge and word-end tests.
  logic [15:0] vector;
  logic [9:0]  limit_step;
  logic [3:0]  word_choice;
  logic [2:0]  line_group;
  logic [2:0]  line_residue;
  logic        two_words;
  logic        four_lines;
  logic [4:0]  line_select;
  logic [2:0]  column_offset;
  logic [4:0]  column_select;

  assign vector = ({out_vy, out_vx} & turn_bypass) | turn_vector;
  assign limit_step = ({out_vy[7:3], out_vx[7:3]} & turn_limit_bypass) | turn_limit_vector;
  assign read_offset = column_offset;

  // whole steps stay within the largest clamps, which the patch decode covers
  assert property (@(posedge clk) !(phase == 2'd0 && issued
                   && ($signed(vector[7:3]) < -5'sd12 || $signed(vector[7:3]) > 5'sd12
                       || $signed(vector[15:11]) < -5'sd8 || $signed(vector[15:11]) > 5'sd8)));

  // cycles 1 to 4, and the datapath inputs written at the end of cycle 4
  logic         stage_clk;
  logic         select_clk;
  logic         stage_valid;
  logic [3:0]   stage_choice;
  logic [2:0]   stage_group;
  logic [2:0]   stage_residue;
  logic         stage_two_words;
  logic         stage_four_lines;
  logic [4:0]   stage_line_select;
  logic [4:0]   stage_column_select;
  logic [3:1]   stage_second_place;
  logic [15:0]  stage_vector;
  logic [14:0]  stage_tag;
  logic [127:0] patch;

  mvr_patch_address u_address (
    .whole_x         (vector[7:3]),
    .whole_y         (vector[15:11]),
    .limit_x         (limit_step[4:0]),
    .limit_y         (limit_step[9:5]),
    .word_limits     (turn_word_limits),
    .left_limit      (turn_left_limit),
    .right_limit     (turn_right_limit),
    .pixel_offset    (turn_pixel_offset),
    .low_address     (turn_low_address),
    .word_residue    (turn_word_residue),
    .base_group      (turn_base_group),
    .base_residue    (turn_base_residue),
    .top_limit       (turn_top_limit),
    .bottom_limit    (turn_bottom_limit),
    .four_limit      (turn_four_limit),
    .spread_low      (turn_spread_low),
    .spread_high     (turn_spread_high),
    .bottom_group    (bottom_group),
    .bottom_offset   (bottom_offset),
    .first_address   (first_address),
    .second_enable   (second_enable),
    .word_choice     (word_choice),
    .line_group      (line_group),
    .line_residue    (line_residue),
    .two_words       (two_words),
    .four_lines      (four_lines),
    .stage_x         (stage_vector[7:3]),
    .stage_y         (stage_vector[15:11]),
    .stage_choice    (stage_choice),
    .stage_group     (stage_group),
    .stage_residue   (stage_residue),
    .stage_two_words (stage_two_words),
    .stage_four_lines(stage_four_lines),
    .left_room       (turn_left_room),
    .right_room      (turn_right_room),
    .top_room        (turn_top_room),
    .bottom_room     (turn_bottom_room),
    .later_reads     (later_reads),
    .line_select     (line_select),
    .column_offset   (column_offset),
    .column_select   (column_select)
  );

  mvr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  mvr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (phase == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issued;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_choice <= word_choice;
    stage_group <= line_group;
    stage_residue <= line_residue;
    stage_two_words <= two_words;
    stage_four_lines <= four_lines;
    stage_vector <= vector;
    stage_tag <= turn_tag;
    in_tag <= stage_tag;
    in_patch <= patch;
    in_current <= stage_tag[12] ? window[2] : window[stage_tag[11]];
    in_vx <= stage_vector[7:0];
    in_vy <= stage_vector[15:8];
  end

  // patch selects, formed in cycle 1 and used in cycle 4
  always_ff @(posedge select_clk) begin
    stage_line_select <= line_select;
    stage_column_select <= column_select;
    for (int i = 1; i < 4; i++) begin
      stage_second_place[i] <= {1'b0, column_offset} + 4'(i) >= 4'd8;
    end
  end

  mvr_pixel_select u_select (
    .first_read    (first_read),
    .second_read   (second_read),
    .third_read    (third_read),
    .second_place  (stage_second_place),
    .line_select   (stage_line_select),
    .column_select (stage_column_select),
    .patch         (patch)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= phase == 2'd0 && stage_valid;
    end
  end

  // current words: lane INDEX asks the line store five to eight cycles after
  // a vector of the row starts, once its cycle 4 has shifted the row's pixels,
  // and takes the data four cycles after its request
  localparam logic [1:0] REQUEST_PHASE = 2'((INDEX + 1) % 4);

  logic        request_phase;
  logic [1:0]  request_row;
  logic        request_wanted;
  logic        fetch_valid;
  logic        fetch_left;
  logic [1:0]  fetch_row;
  logic        fetch_half;
  logic        fetch_load;
  logic [1:0]  fetch_source [3];
  logic [31:0] fetch_group [3];

  assign request_phase = phase == REQUEST_PHASE;

  if (INDEX == 3) begin : g_request_late
    assign request_row = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  end else begin : g_request_early
    assign request_row = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  end

  assign request_wanted = active[request_row] && !all_issued[request_row]
                          && !group_valid[request_row] && !group_asked[request_row]
                          && cur_ready[request_row];

  // the left pixel takes a request phase that its row leaves free
  assign left_column = (stripe == 2'd0) ? 11'd0 : stripe_start - 11'd1;
  assign next_cur_ready = cur_lines == height || cur_lines > row_next + 11'd1;
  assign left_asked = fetch_valid && fetch_left;
  assign left_wanted = running && row_next < height && started == 2'b00 && !left_valid
                       && !left_asked && next_cur_ready;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      group_asked[r] = fetch_valid && !fetch_left && fetch_row == 2'(r);
    end
  end
  assign fetch_load = request_phase && fetch_valid;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      fetch_source[i] = fetch_left ? start_source[i]
                      : fetch_row[1] ? source[2][i] : source[fetch_row[0]][i];
      fetch_group[i] = fetch_source[i][1] ? store_data[128 + 32 * fetch_half +: 32]
                       : store_data[64 * fetch_source[i][0] + 32 * fetch_half +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_left <= 1'b0;
      fetch_row <= 2'd0;
      fetch_half <= 1'b0;
      left_valid <= 1'b0;
    end else begin
      request_valid <= request_phase && (request_wanted || left_wanted);
      if (request_phase) begin
        fetch_valid <= request_wanted || left_wanted;
        fetch_left <= !request_wanted;
        fetch_row <= request_row;
        fetch_half <= request_wanted ? next_column[request_row][2] : left_column[2];
      end
      if (frame_start || start_row) begin
        left_valid <= 1'b0;
      end else if (fetch_load && fetch_left) begin
        left_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load && fetch_left) begin
      for (int i = 0; i < 3; i++) begin
        left_pixel[i] <= fetch_group[i][8 * left_column[1:0] +: 8];
      end
    end
  end

  // the line store reads the request only in the cycle after its phase
  logic request_clk;

  if (LOW_POWER) begin : g_request_gate
    mvr_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_phase),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );
  end else begin : g_request_free
    assign request_clk = clk;
  end

  always_ff @(posedge request_clk) begin
    request_enable <= request_wanted ? read_enable[request_row] : start_enable;
    request_half <= request_wanted ? read_half[request_row] : start_half;
    request_word <= request_wanted ? next_column[request_row][10:3] : left_column[10:3];
  end

  // every row below the lowest row in flight has retired, found over two
  // cycles since the count only has to trail
  logic [10:0] row_or_next [3];
  logic [10:0] lower_pair;
  logic [10:0] third_row;
  logic [10:0] lowest_row;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      row_or_next[r] = active[r] ? row_line[r] : row_next;
    end
  end

  always_ff @(posedge clk) begin
    lower_pair <= (row_or_next[0] < row_or_next[1]) ? row_or_next[0] : row_or_next[1];
    third_row <= row_or_next[2];
  end

  assign lowest_row = (lower_pair < third_row) ? lower_pair : third_row;

  // row state; a row's column counts on at its vector's cycle 0, its pixels
  // shift at cycle 4
  logic shift [3];
  logic issue_shift [3];
  logic [2:0] issue_row;

  // the row that issues, registered in phase 3 for its vector's cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_row <= 3'b000;
    end else begin
      for (int r = 0; r < 3; r++) begin
        issue_row[r] <= phase == 2'd3 && issue_next && turn == 2'(r);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      issue_shift[r] = issue_row[r];
      shift[r] = (primes[r] != 2'd0 && group_valid[r] && active[r])
                 || (phase == 2'd0 && stage_valid && stage_tag[12:11] == 2'(r));
    end
  end

  // a new row's priming shifts end before its first vector's cycle 4
  for (genvar r = 0; r < 3; r++) begin : g_primed
    assert property (@(posedge clk) !(phase == 2'd0 && stage_valid && stage_tag[12:11] == 2'(r)
                     && primes[r] != 2'd0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 3'b000;
      row_next <= 11'd0;
      row_next_slot <= 5'd0;
      row_next_mod6 <= 3'd0;
      row_last <= 2'd0;
      start_ready <= 1'b0;
      start_allowed <= 1'b0;
      started <= 2'b00;
      rows_retired <= 11'd0;
      for (int r = 0; r < 3; r++) begin
        active[r] <= 1'b0;
        all_issued[r] <= 1'b0;
        primes[r] <= 2'd0;
        group_valid[r] <= 1'b0;
        ref_ready[r] <= 1'b0;
        cur_ready[r] <= 1'b0;
        column[r] <= 9'd0;
        word_quotient[r] <= 5'd0;
        word_remainder[r] <= 2'd0;
        last_issued[r] <= 1'b0;
      end
    end else begin
      if (frame_start) begin
        running <= has_stripe;
        row_next <= 11'd0;
        row_next_slot <= 5'd0;
        row_next_mod6 <= 3'd0;
        start_ready <= 1'b0;
      end else if (running && row_next == height && active == 3'b000 && draining == 3'b000) begin
        running <= 1'b0;
      end

      start_allowed <= running && row_next < height
                       && (row_next == 11'd0 || (start_ready && last_column >= stagger));
      started <= frame_start ? 2'b11 : {started[0], start_row};
      if (start_row) begin
        row_next <= row_next + 11'd1;
        row_next_slot <= (row_next_slot == 5'd23) ? 5'd0 : row_next_slot + 5'd1;
        row_next_mod6 <= (row_next_mod6 == 3'd5) ? 3'd0 : row_next_mod6 + 3'd1;
        row_last <= start_index;
        start_ready <= 1'b0;
      end else if (out_valid && out_first) begin
        start_ready <= 1'b1;
      end

      rows_retired <= lowest_row;

      for (int r = 0; r < 3; r++) begin
        // a row needs lines up to ten below it in the window, and the line
        // below it in the store, or all of them near the bottom
        ref_ready[r] <= ref_lines == height || ref_lines > row_line[r] + 11'd10;
        cur_ready[r] <= cur_lines == height || cur_lines > row_line[r] + 11'd1;

        if (out_valid && out_last && out_slot == 2'(r)) begin
          draining[r] <= 1'b0;
        end

        // the start shifts the left pixel in, and two more shifts follow
        if (start_row && start_index == 2'(r)) begin
          active[r] <= 1'b1;
          all_issued[r] <= 1'b0;
          column[r] <= 9'd0;
          word_quotient[r] <= 5'd0;
          word_remainder[r] <= 2'd0;
          last_issued[r] <= 1'b0;
          primes[r] <= 2'd2;
          group_valid[r] <= 1'b0;
          ref_ready[r] <= 1'b0;
          cur_ready[r] <= next_cur_ready;
        end else begin
          if (phase == 2'd3 && stage_valid && stage_tag[13] && stage_tag[12:11] == 2'(r)) begin
            active[r] <= 1'b0;
            draining[r] <= 1'b1;
          end
          if (phase == 2'd0 && slot == 2'(r)) begin
            last_issued[r] <= issued;
          end
          if (issue_shift[r]) begin
            column[r] <= column[r] + 9'd1;
            if (column[r][2:0] == 3'd7) begin
              word_remainder[r] <= (word_remainder[r] == 2'd2) ? 2'd0 : word_remainder[r] + 2'd1;
              if (word_remainder[r] == 2'd2) begin
                word_quotient[r] <= word_quotient[r] + 5'd1;
              end
            end
            if (column[r] == stripe_width - 9'd1) begin
              all_issued[r] <= 1'b1;
            end
          end
          if (shift[r] && primes[r] != 2'd0) begin
            primes[r] <= primes[r] - 2'd1;
          end
          if (shift[r]) begin
            if (next_column[r] != width - 11'd1 && next_column[r][1:0] == 2'd3) begin
              group_valid[r] <= 1'b0;
            end
          end else if (fetch_load && !fetch_left && fetch_row == 2'(r)) begin
            group_valid[r] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (phase == 2'd3 && stage_valid && stage_tag[13] && stage_tag[12:11] == 2'(r)) begin
        drain_line[r] <= row_line[r];
      end
    end
  end

  // Rows keep their final vectors from the record registers, a cycle after
  // the datapath's outputs, so that those outputs drive only the row loop.
  // A row's next turn and a row start both come later than that. A row's
  // last vector is not kept, since the next row may have its context by then.
  logic retired_first;
  logic retired_last;

  always_ff @(posedge clk) begin
    retired_last <= out_valid && out_last;
  end

  // The low-power part clocks the start vector only when it loads, and each
  // row's state only in the cycles in which one of its loads is enabled.
  if (LOW_POWER) begin : g_state_gates
    logic vector_clk;

    mvr_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (retired_first),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );

    always_ff @(posedge clk) begin
      retired_first <= out_valid && out_first;
    end

    always_ff @(posedge vector_clk) begin
      start_vector <= retired_vector;
    end

    // each row's state is a set of registers of its own, since arrays
    // written on several clocks would be read as memories
    for (genvar r = 0; r < 3; r++) begin : g_row_state
      logic        state_clk;
      logic [10:0] state_line;
      logic [4:0]  state_slot;
      logic [15:0] state_held;
      logic [10:0] state_column;
      logic [2:0]  state_enable;
      logic [2:0]  state_half;
      logic [1:0]  state_sources [3];

      mvr_clock_gate u_state_gate (
        .clk         (clk),
        .enable      ((start_row && start_index == 2'(r))
                      || (retired_valid && !retired_last && retired_slot == 2'(r)) || shift[r]),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      always_ff @(posedge state_clk) begin
        if (start_row && start_index == 2'(r)) begin
          state_line <= row_next;
          state_slot <= row_next_slot;
          state_held <= (row_next == 11'd0) ? 16'd0 : start_vector;
          state_column <= stripe_start;
          state_enable <= start_enable;
          state_half <= start_half;
          for (int i = 0; i < 3; i++) begin
            state_sources[i] <= start_source[i];
          end
        end else begin
          if (retired_valid && !retired_last && retired_slot == 2'(r)) begin
            state_held <= retired_vector;
          end
          if (shift[r] && state_column != width - 11'd1) begin
            state_column <= state_column + 11'd1;
          end
        end
      end

      assign row_line[r] = state_line;
      assign row_slot[r] = state_slot;
      assign held[r] = state_held;
      assign next_column[r] = state_column;
      assign read_enable[r] = state_enable;
      assign read_half[r] = state_half;
      for (genvar i = 0; i < 3; i++) begin : g_source
        assign source[r][i] = state_sources[i];
      end
    end
  end else begin : g_state_free
    always_ff @(posedge clk) begin
      retired_first <= out_valid && out_first;
      if (retired_first) begin
        start_vector <= retired_vector;
      end

      for (int r = 0; r < 3; r++) begin
        if (start_row && start_index == 2'(r)) begin
          row_line[r] <= row_next;
          row_slot[r] <= row_next_slot;
          held[r] <= (row_next == 11'd0) ? 16'd0 : start_vector;
          next_column[r] <= stripe_start;
          read_enable[r] <= start_enable;
          read_half[r] <= start_half;
          for (int i = 0; i < 3; i++) begin
            source[r][i] <= start_source[i];
          end
        end else begin
          if (retired_valid && !retired_last && retired_slot == 2'(r)) begin
            held[r] <= retired_vector;
          end
          if (shift[r] && next_column[r] != width - 11'd1) begin
            next_column[r] <= next_column[r] + 11'd1;
          end
        end
      end
    end
  end

  // pixel registers of each row, clocked only when they load
  for (genvar r = 0; r < 3; r++) begin : g_row
    logic group_clk;
    logic window_clk;
    logic row_start;

    assign row_start = start_row && start_index == 2'(r);

    mvr_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (fetch_load && !fetch_left && fetch_row == 2'(r)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    mvr_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (shift[r] || row_start),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    logic [31:0] row_group [3];
    logic [23:0] row_window [3];

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 3; i++) begin
        row_group[i] <= fetch_group[i];
      end
    end

    always_ff @(posedge window_clk) begin
      for (int i = 0; i < 3; i++) begin
        row_window[i] <= {row_start ? left_pixel[i] : row_group[i][8 * next_column[r][1:0] +: 8],
                          row_window[i][23:8]};
      end
    end

    assign window[r] = {row_window[2], row_window[1], row_window[0]};
  end

  always_comb begin
    if (out_slot[1]) begin
      record_row = draining[2] ? drain_line[2] : row_line[2];
    end else begin
      record_row = draining[out_slot[0]] ? drain_line[out_slot[0]] : row_line[out_slot[0]];
    end
  end

endmodule
