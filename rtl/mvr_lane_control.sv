module mvr_lane_control #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   phase,
  input  logic [1:0]   slot,
  input  logic         frame_start,

  input  logic         has_stripe,
  input  logic [1:0]   stripe,
  input  logic         last_stripe,
  input  logic [10:0]  stripe_start,
  input  logic [8:0]   stripe_width,
  input  logic [8:0]   stagger,
  input  logic [10:0]  width,
  input  logic [10:0]  height,
  input  logic [4:0]   bottom_slot,

  input  logic [10:0]  ref_lines,
  input  logic [10:0]  cur_lines,
  input  logic         room,

  output logic         issue_decide,
  output logic         issue_next,
  output logic         issued,
  output logic [26:0]  first_address,
  output logic [2:0]   second_enable,
  output logic [26:0]  second_address,
  output logic [2:0]   third_enable,
  output logic [26:0]  third_address,
  input  logic [191:0] first_read,
  input  logic [191:0] second_read,
  input  logic [191:0] third_read,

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

  // rows in flight
  logic        active [3];
  logic        all_issued [3];
  logic [10:0] row_line [3];
  logic [4:0]  row_slot [3];
  logic [8:0]  column [3];
  logic [15:0] held [3];
  logic [10:0] ref_need [3];
  logic [10:0] cur_need [3];
  logic        ref_ready [3];
  logic        cur_ready [3];

  // current neighbourhood of each row
  logic [1:0]  primes [3];
  logic        word_valid [3];
  logic        before_frame [3];
  logic [10:0] next_column [3];
  logic [63:0] word [3][3];
  logic [23:0] window [3][3];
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
  logic        start_row;
  logic [1:0]  start_index;

  assign start_index = !active[0] ? 2'd0 : !active[1] ? 2'd1 : 2'd2;
  assign start_row = running && row_next < height && !(active[0] && active[1] && active[2])
                     && (row_next == 11'd0
                         || (start_ready && column[row_last] >= stagger));

  // lines and memories of the new row's current neighbourhood
  logic [2:0]  line_mod6 [3];
  logic [1:0]  line_sram [3];
  logic [2:0]  start_enable;
  logic [2:0]  start_half;

  always_comb begin
    line_mod6[0] = (row_next == 11'd0) ? row_next_mod6
                 : (row_next_mod6 == 3'd0) ? 3'd5 : row_next_mod6 - 3'd1;
    line_mod6[1] = row_next_mod6;
    line_mod6[2] = (row_next == height - 11'd1) ? row_next_mod6
                 : (row_next_mod6 == 3'd5) ? 3'd0 : row_next_mod6 + 3'd1;
    start_enable = 3'b000;
    start_half = 3'b000;
    for (int i = 0; i < 3; i++) begin
      line_sram[i] = (line_mod6[i] >= 3'd3) ? 2'(line_mod6[i] - 3'd3) : line_mod6[i][1:0];
      start_enable[line_sram[i]] = 1'b1;
      start_half[line_sram[i]] = line_mod6[i] >= 3'd3;
    end
  end

  // slot turns: the decision is made in phase 2 for the slot that starts
  // after phase 3
  logic [1:0] turn;
  logic       room_ready;

  assign turn = next_slot(slot);
  assign room_ready = room;
  assign issue_decide = phase == 2'd2 && active[turn] && primes[turn] == 2'd0
                        && !all_issued[turn] && word_valid[turn] && ref_ready[turn]
                        && room_ready;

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

  // constants of the next vector of the row whose turn comes, loaded in phase 3
  logic signed [5:0] turn_offset_less_one;
  logic signed [5:0] turn_left_limit;
  logic signed [5:0] turn_right_limit;
  logic signed [5:0] turn_left_position;
  logic signed [5:0] turn_right_position;
  logic [3:0]        turn_left_room;
  logic [3:0]        turn_right_room;
  logic [5:0]        turn_word;
  logic [89:0]       turn_low_address;
  logic [9:0]        turn_word_residue;
  logic [2:0]        turn_base_group;
  logic [1:0]        turn_base_offset;
  logic [4:0]        turn_top_limit;
  logic [4:0]        turn_bottom_limit;
  logic [3:0]        turn_top_room;
  logic [3:0]        turn_bottom_room;
  logic [15:0]       turn_vector;
  logic [14:0]       turn_tag;

  logic signed [5:0] offset_less_one;
  logic signed [5:0] left_limit;
  logic signed [5:0] right_limit;
  logic signed [5:0] left_position;
  logic signed [5:0] right_position;
  logic [3:0]        left_room;
  logic [3:0]        right_room;
  logic [89:0]       low_address;
  logic [9:0]        word_residue;
  logic [2:0]        base_group;
  logic [1:0]        base_offset;
  logic [4:0]        top_limit;
  logic [4:0]        bottom_limit;
  logic [8:0]        place;
  logic [8:0]        remaining;
  logic [4:0]        base_slot;
  logic [10:0]       below;

  always_comb begin
    place = column[turn] + 9'd16;
    remaining = stripe_width - 9'd1 - column[turn];
    left_room = (stripe == 2'd0) ? saturate({2'b00, column[turn]}) : 4'd15;
    right_room = last_stripe ? saturate({2'b00, remaining}) : 4'd15;
    offset_less_one = $signed({3'b000, place[2:0]}) - 6'sd1;
    left_limit = 6'sd1 - $signed({2'b00, left_room});
    right_limit = 6'sd1 + $signed({2'b00, right_room});
    left_position = $signed({3'b000, place[2:0]}) - $signed({2'b00, left_room});
    right_position = $signed({3'b000, place[2:0]}) + $signed({2'b00, right_room});

    // low address bits of the first read in each memory, for every word the
    // patch can start in
    for (int d = 0; d < 5; d++) begin
      logic [5:0] candidate;
      logic [4:0] quotient;
      logic [1:0] remainder;
      candidate = place[8:3] + 6'(d) - 6'd2;
      quotient = 5'(candidate / 6'd3);
      remainder = 2'(candidate % 6'd3);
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

    base_slot = (row_slot[turn] >= 5'd9) ? row_slot[turn] - 5'd9 : row_slot[turn] + 5'd15;
    below = height - 11'd1 - row_line[turn];
    base_group = 3'(base_slot / 5'd3);
    base_offset = 2'(base_slot % 5'd3);
    top_limit = (row_line[turn] < 11'd9) ? 5'(11'd9 - row_line[turn]) : 5'd0;
    bottom_limit = (below > 11'd22) ? 5'd31 : 5'(below + 11'd9);
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      turn_offset_less_one <= offset_less_one;
      turn_left_limit <= left_limit;
      turn_right_limit <= right_limit;
      turn_left_position <= left_position;
      turn_right_position <= right_position;
      turn_left_room <= left_room;
      turn_right_room <= right_room;
      turn_word <= place[8:3];
      turn_low_address <= low_address;
      turn_word_residue <= word_residue;
      turn_base_group <= base_group;
      turn_base_offset <= base_offset;
      turn_top_limit <= top_limit;
      turn_bottom_limit <= bottom_limit;
      turn_top_room <= saturate(row_line[turn]);
      turn_bottom_room <= saturate(below);
      turn_vector <= held[turn];
      turn_tag <= {column[turn] == 9'd0, column[turn] == stripe_width - 9'd1, turn,
                   stripe_start + {2'b00, column[turn]}};
    end
  end

  // cycle 0: the row's start vector comes straight from the datapath when the
  // row's previous vector has just completed
  logic [15:0] vector;
  logic [2:0]  rotation;
  logic [4:0]  line_select;
  logic [15:0] positions;
  logic [2:0]  third_enable_next;
  logic [26:0] third_address_next;

  assign vector = out_valid ? {out_vy, out_vx} : turn_vector;

  mvr_patch_address u_address (
    .whole_x         (vector[7:3]),
    .whole_y         (vector[15:11]),
    .offset_less_one (turn_offset_less_one),
    .left_limit      (turn_left_limit),
    .right_limit     (turn_right_limit),
    .left_position   (turn_left_position),
    .right_position  (turn_right_position),
    .left_room       (turn_left_room),
    .right_room      (turn_right_room),
    .word            (turn_word),
    .low_address     (turn_low_address),
    .word_residue    (turn_word_residue),
    .base_group      (turn_base_group),
    .base_offset     (turn_base_offset),
    .top_limit       (turn_top_limit),
    .bottom_limit    (turn_bottom_limit),
    .bottom_group    (3'(bottom_slot / 5'd3)),
    .bottom_offset   (2'(bottom_slot % 5'd3)),
    .top_room        (turn_top_room),
    .bottom_room     (turn_bottom_room),
    .first_address   (first_address),
    .second_enable   (second_enable),
    .second_address  (second_address),
    .third_enable    (third_enable_next),
    .third_address   (third_address_next),
    .rotation        (rotation),
    .line_select     (line_select),
    .positions       (positions)
  );

  // cycles 1 to 4
  logic        stage_valid;
  logic [2:0]  stage_rotation;
  logic [4:0]  stage_line_select;
  logic [15:0] stage_positions;
  logic [15:0] stage_vector;
  logic [14:0] stage_tag;
  logic [71:0] stage_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      stage_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      third_enable <= third_enable_next;
      third_address <= third_address_next;
      stage_rotation <= rotation;
      stage_line_select <= line_select;
      stage_positions <= positions;
      stage_vector <= vector;
      stage_tag <= turn_tag;
      stage_current <= {window[slot][2], window[slot][1], window[slot][0]};
    end
  end

  logic [127:0] patch;

  mvr_pixel_select u_select (
    .first_read  (first_read),
    .second_read (second_read),
    .third_read  (third_read),
    .rotation    (stage_rotation),
    .line_select (stage_line_select),
    .positions   (stage_positions),
    .patch       (patch)
  );

  // datapath inputs, written at the end of cycle 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= phase == 2'd0 && stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      in_tag <= stage_tag;
      in_patch <= patch;
      in_current <= stage_current;
      in_vx <= stage_vector[7:0];
      in_vy <= stage_vector[15:8];
    end
  end

  // current words: lane INDEX reads the line store in the cycles of phase
  // INDEX, on behalf of the row whose vector started four to seven cycles
  // earlier, and takes the data four cycles after its request
  localparam logic [1:0] REQUEST_PHASE = 2'((INDEX + 2) % 4);

  logic [1:0]  request_row;
  logic        fetch_valid;
  logic [1:0]  fetch_row;
  logic [63:0] fetch_word [3];
  logic        request_phase;

  logic        request_wanted;

  assign request_phase = phase == REQUEST_PHASE;
  if (INDEX >= 2) begin : g_request_late
    assign request_row = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  end else begin : g_request_early
    assign request_row = slot;
  end

  assign request_wanted = active[request_row] && !all_issued[request_row]
                          && !word_valid[request_row] && cur_ready[request_row];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      fetch_word[i] = store_data[64 * source[fetch_row][i] +: 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_row <= 2'd0;
    end else begin
      request_valid <= request_phase && request_wanted;
      if (request_phase) begin
        fetch_valid <= request_wanted;
        fetch_row <= request_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_enable <= read_enable[request_row];
    request_half <= read_half[request_row];
    request_word <= next_column[request_row][10:3];
  end

  // row state
  logic shift [3];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      shift[r] = (primes[r] != 2'd0 && word_valid[r] && active[r])
                 || (phase == 2'd0 && issued && slot == 2'(r));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      row_next <= 11'd0;
      row_next_slot <= 5'd0;
      row_next_mod6 <= 3'd0;
      row_last <= 2'd0;
      start_ready <= 1'b0;
      for (int r = 0; r < 3; r++) begin
        active[r] <= 1'b0;
        all_issued[r] <= 1'b0;
        primes[r] <= 2'd0;
        word_valid[r] <= 1'b0;
        before_frame[r] <= 1'b0;
        ref_ready[r] <= 1'b0;
        cur_ready[r] <= 1'b0;
        column[r] <= 9'd0;
      end
    end else begin
      if (frame_start) begin
        running <= has_stripe;
        row_next <= 11'd0;
        row_next_slot <= 5'd0;
        row_next_mod6 <= 3'd0;
        start_ready <= 1'b0;
      end else if (running && row_next == height && !active[0] && !active[1] && !active[2]) begin
        running <= 1'b0;
      end

      if (start_row) begin
        row_next <= row_next + 11'd1;
        row_next_slot <= (row_next_slot == 5'd23) ? 5'd0 : row_next_slot + 5'd1;
        row_next_mod6 <= (row_next_mod6 == 3'd5) ? 3'd0 : row_next_mod6 + 3'd1;
        row_last <= start_index;
        start_ready <= 1'b0;
      end else if (out_valid && out_first) begin
        start_ready <= 1'b1;
      end

      for (int r = 0; r < 3; r++) begin
        ref_ready[r] <= ref_lines >= ref_need[r];
        cur_ready[r] <= cur_lines >= cur_need[r];

        if (start_row && start_index == 2'(r)) begin
          active[r] <= 1'b1;
          all_issued[r] <= 1'b0;
          column[r] <= 9'd0;
          primes[r] <= 2'd3;
          word_valid[r] <= 1'b0;
          before_frame[r] <= stripe == 2'd0;
          ref_ready[r] <= 1'b0;
          cur_ready[r] <= 1'b0;
        end else begin
          if (out_valid && out_last && out_slot == 2'(r)) begin
            active[r] <= 1'b0;
          end
          if (phase == 2'd0 && issued && slot == 2'(r)) begin
            column[r] <= column[r] + 9'd1;
            if (column[r] == stripe_width - 9'd1) begin
              all_issued[r] <= 1'b1;
            end
          end
          if (shift[r] && primes[r] != 2'd0) begin
            primes[r] <= primes[r] - 2'd1;
          end
          if (shift[r]) begin
            before_frame[r] <= 1'b0;
            if (!before_frame[r] && next_column[r] != width - 11'd1
                && next_column[r][2:0] == 3'd7) begin
              word_valid[r] <= 1'b0;
            end
          end else if (fetch_valid && request_phase && fetch_row == 2'(r)) begin
            word_valid[r] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && out_first) begin
      start_vector <= {out_vy, out_vx};
    end

    for (int r = 0; r < 3; r++) begin
      if (start_row && start_index == 2'(r)) begin
        row_line[r] <= row_next;
        row_slot[r] <= row_next_slot;
        held[r] <= (row_next == 11'd0) ? 16'd0 : start_vector;
        ref_need[r] <= (row_next + 11'd11 > height) ? height : row_next + 11'd11;
        cur_need[r] <= (row_next + 11'd2 > height) ? height : row_next + 11'd2;
        next_column[r] <= (stripe == 2'd0) ? 11'd0 : stripe_start - 11'd1;
        read_enable[r] <= start_enable;
        read_half[r] <= start_half;
        for (int i = 0; i < 3; i++) begin
          source[r][i] <= line_sram[i];
        end
      end else begin
        if (out_valid && out_slot == 2'(r)) begin
          held[r] <= {out_vy, out_vx};
        end
        if (shift[r] && !before_frame[r] && next_column[r] != width - 11'd1) begin
          next_column[r] <= next_column[r] + 11'd1;
        end
      end

      for (int i = 0; i < 3; i++) begin
        if (shift[r]) begin
          window[r][i] <= {word[r][i][8 * next_column[r][2:0] +: 8], window[r][i][23:8]};
        end
        if (fetch_valid && request_phase && fetch_row == 2'(r)) begin
          word[r][i] <= fetch_word[i];
        end
      end
    end
  end

  // progress of the stripe
  always_comb begin
    record_row = row_line[out_slot];
    rows_retired = running ? row_next : height;
    for (int r = 0; r < 3; r++) begin
      if (running && active[r] && row_line[r] < rows_retired) begin
        rows_retired = row_line[r];
      end
    end
  end

endmodule
