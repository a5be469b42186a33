module mvr_patch_address (
  // cycle 0: the start vector's whole steps, with a copy for the limits
  input  logic [4:0]  whole_x,
  input  logic [4:0]  whole_y,
  input  logic [4:0]  limit_x,
  input  logic [4:0]  limit_y,

  input  logic [14:0] word_limits,
  input  logic [4:0]  left_limit,
  input  logic [4:0]  right_limit,
  input  logic [2:0]  pixel_offset,
  input  logic [53:0] low_address,
  input  logic [5:0]  word_residue,

  input  logic [2:0]  base_group,
  input  logic [2:0]  base_residue,
  input  logic [4:0]  top_limit,
  input  logic [4:0]  bottom_limit,
  input  logic [4:0]  four_limit,
  input  logic [4:0]  spread_low,
  input  logic [4:0]  spread_high,
  input  logic [2:0]  bottom_group,
  input  logic [1:0]  bottom_offset,

  output logic [26:0] first_address,
  output logic [2:0]  second_enable,
  output logic [3:0]  word_choice,
  output logic [2:0]  line_group,
  output logic [2:0]  line_residue,
  output logic        two_words,
  output logic        four_lines,

  // cycle 1: the same vector and choices from registers
  input  logic [4:0]  stage_x,
  input  logic [4:0]  stage_y,
  input  logic [3:0]  stage_choice,
  input  logic [2:0]  stage_group,
  input  logic [2:0]  stage_residue,
  input  logic        stage_two_words,
  input  logic        stage_four_lines,
  input  logic [3:0]  left_room,
  input  logic [3:0]  right_room,
  input  logic [3:0]  top_room,
  input  logic [3:0]  bottom_room,

  output logic [59:0] later_reads,
  output logic [4:0]  line_select,
  output logic [2:0]  column_offset,
  output logic [4:0]  column_select
);

  function automatic logic [2:0] one_hot(input logic [1:0] value);
    return {value == 2'd2, value == 2'd1, value == 2'd0};
  endfunction

  function automatic logic [1:0] binary(input logic [2:0] value);
    return {value[2], value[1]};
  endfunction

  // A patch's first column lies in one of four words, j = 0 to 3 from the
  // first word the pixel's column can reach. Word j + 3 has the same residue
  // as word j and one more address, so the table holds words 0 to 2.
  logic [5:0] low_word [5][3];
  logic [2:0] residue_word [4];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      for (int b = 0; b < 3; b++) begin
        low_word[j][b] = low_address[18 * (j % 3) + 6 * b +: 6] + ((j >= 3) ? 6'd1 : 6'd0);
      end
    end
    for (int j = 0; j < 4; j++) begin
      residue_word[j] = one_hot(word_residue[2 * (j % 3) +: 2]);
    end
  end

  // cycle 0: first word of the patch, from limits that hold the edge clamps
  logic [3:1] reach;

  always_comb begin
    for (int j = 1; j < 4; j++) begin
      reach[j] = $signed(whole_x) >= $signed(word_limits[5 * (j - 1) +: 5]);
    end
  end

  assign word_choice = {reach[3], reach[2] & ~reach[3], reach[1] & ~reach[2], ~reach[1]};

  // a word of residue w lies in memory b at slot residue b - w
  logic [5:0] low_first [3];
  logic [2:0] word_first;
  logic [2:0] slot_first [3];

  always_comb begin
    word_first = 3'd0;
    for (int j = 0; j < 4; j++) begin
      word_first = word_first | ({3{word_choice[j]}} & residue_word[j]);
    end
    for (int b = 0; b < 3; b++) begin
      low_first[b] = 6'd0;
      for (int j = 0; j < 4; j++) begin
        low_first[b] = low_first[b] | ({6{word_choice[j]}} & low_word[j][b]);
      end
      for (int s = 0; s < 3; s++) begin
        slot_first[b][s] = word_first[(3 + b - s) % 3];
      end
    end
  end

  // First line of the patch, unclamped, is slot 3 base_group + base_residue +
  // whole_y, in group base_group + (base_residue + whole_y) / 3.
  logic [2:0] group_table [8];
  logic [6:0] quotient [3];
  logic [6:0] step_quotient;
  logic [2:0] free_group;
  logic [2:0] free_next;

  always_comb begin
    for (int m = -3; m < 5; m++) begin
      group_table[m + 3] = base_group + 3'(m);
    end
    for (int r = 0; r < 3; r++) begin
      for (int m = -3; m < 4; m++) begin
        quotient[r][m + 3] = $signed(whole_y) >= $signed(5'(3 * m - r))
                             && $signed(whole_y) <= $signed(5'(3 * m - r + 2));
      end
    end
    step_quotient = ({7{base_residue[0]}} & quotient[0]) | ({7{base_residue[1]}} & quotient[1])
                    | ({7{base_residue[2]}} & quotient[2]);
    free_group = 3'd0;
    free_next = 3'd0;
    for (int m = 0; m < 7; m++) begin
      free_group = free_group | ({3{step_quotient[m]}} & group_table[m]);
      free_next = free_next | ({3{step_quotient[m]}} & group_table[m + 1]);
    end
  end

  // residue of the first line's slot
  logic [2:0] step_residue;
  logic [2:0] free_residue;

  always_comb begin
    step_residue = 3'd0;
    for (int v = -8; v < 9; v++) begin
      step_residue[(v + 9) % 3] = step_residue[(v + 9) % 3] | (whole_y == 5'(v));
    end
    for (int k = 0; k < 3; k++) begin
      free_residue[k] = (base_residue[0] & step_residue[k])
                        | (base_residue[1] & step_residue[(k + 2) % 3])
                        | (base_residue[2] & step_residue[(k + 1) % 3]);
    end
  end

  // Lines clamped to the frame: above it the first line is line 0 in slot 0,
  // below it the frame's last line. A memory whose slot residue is s reads the
  // first of the three lines with that residue, in the next group when s is
  // below the first line's residue.
  logic       below_top;
  logic       past_bottom;
  logic       in_frame;
  logic [2:0] bottom_residue;
  logic [2:0] next_group;
  logic [2:0] slot_group [3];

  assign below_top = $signed(limit_y) >= $signed(top_limit);
  assign past_bottom = $signed(limit_y) >= $signed(bottom_limit);
  assign in_frame = below_top & ~past_bottom;
  assign bottom_residue = one_hot(bottom_offset);

  assign line_group = ({3{in_frame}} & free_group) | ({3{past_bottom}} & bottom_group);
  assign next_group = ({3{in_frame}} & free_next) | ({3{past_bottom}} & (bottom_group + 3'd1))
                      | {2'b00, ~below_top};
  assign line_residue = ({3{in_frame}} & free_residue) | ({3{past_bottom}} & bottom_residue)
                        | {2'b00, ~below_top};

  assign slot_group[0] = (line_residue[1] | line_residue[2]) ? next_group : line_group;
  assign slot_group[1] = line_residue[2] ? next_group : line_group;
  assign slot_group[2] = line_group;

  // first read: lines 0 to 2 of the first word
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [2:0] group;
      group = 3'd0;
      for (int s = 0; s < 3; s++) begin
        group = group | ({3{slot_first[b][s]}} & slot_group[s]);
      end
      first_address[9 * b +: 9] = {group, low_first[b]};
    end
  end

  // Second read: line 3 of the first word (class 0) when four lines differ,
  // lines 0 and 1 of the second word (classes 1 and 2) when the columns pass
  // into it. The class of a memory is its slot residue less the first line's.
  logic [7:0] word_end;
  logic       spread;
  logic [2:0] class_enable;
  logic [2:0] slot_enable;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      word_end[x] = 3'(pixel_offset + 3'd7 + 3'(x)) >= 3'd5;
    end
  end

  assign two_words = word_end[limit_x[2:0]] & ($signed(limit_x) >= $signed(left_limit))
                     & ~($signed(limit_x) >= $signed(right_limit));
  assign four_lines = below_top & ~($signed(limit_y) >= $signed(four_limit));
  assign spread = ($signed(limit_y) >= $signed(spread_low)) & ~($signed(limit_y) >= $signed(spread_high));
  assign class_enable = {two_words & spread, two_words, four_lines};

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_enable[s] = (line_residue[0] & class_enable[s])
                       | (line_residue[1] & class_enable[(s + 2) % 3])
                       | (line_residue[2] & class_enable[(s + 1) % 3]);
    end
    for (int b = 0; b < 3; b++) begin
      second_enable[b] = |(slot_first[b] & slot_enable);
    end
  end

  // cycle 1: the pieces of the later reads, from the choices that cycle 0
  // registered
  logic [5:0] low_stage [3];
  logic [5:0] low_second [3];
  logic [2:0] word_stage;
  logic [1:0] slot_stage [3];
  logic [1:0] slot_second [3];

  always_comb begin
    word_stage = 3'd0;
    for (int j = 0; j < 4; j++) begin
      word_stage = word_stage | ({3{stage_choice[j]}} & residue_word[j]);
    end
    for (int b = 0; b < 3; b++) begin
      low_stage[b] = 6'd0;
      low_second[b] = 6'd0;
      for (int j = 0; j < 4; j++) begin
        low_stage[b] = low_stage[b] | ({6{stage_choice[j]}} & low_word[j][b]);
        low_second[b] = low_second[b] | ({6{stage_choice[j]}} & low_word[j + 1][b]);
      end
      slot_stage[b] = binary({word_stage[(b + 1) % 3], word_stage[(b + 2) % 3], word_stage[b]});
      slot_second[b] = binary({word_stage[b], word_stage[(b + 1) % 3], word_stage[(b + 2) % 3]});
    end
  end

  // First column of the patch within its word. Neighbouring patch columns
  // (and lines) stay apart unless the frame's edge merges them: column i - 1
  // and i differ when column i is right of the frame's first column and
  // column i - 1 left of its last.
  logic signed [5:0] step_x;
  logic signed [5:0] step_y;
  logic              left_clamped;
  logic              right_clamped;
  logic [2:0]        position;
  logic signed [5:0] left_reach;
  logic signed [5:0] right_reach;
  logic signed [5:0] top_reach;
  logic signed [5:0] bottom_reach;
  logic [3:1]        column_apart;
  logic [3:1]        line_apart;
  logic [1:0]        places;
  logic [1:0]        lines_less_one;

  assign step_x = {stage_x[4], stage_x};
  assign step_y = {stage_y[4], stage_y};
  assign left_clamped = step_x < $signed({left_limit[4], left_limit});
  assign right_clamped = step_x > 6'sd1 + $signed({2'b00, right_room});
  assign position = left_clamped ? pixel_offset - left_room[2:0]
                  : right_clamped ? pixel_offset + right_room[2:0]
                  : pixel_offset + stage_x[2:0] - 3'd1;

  assign left_reach = step_x + $signed({2'b00, left_room});
  assign right_reach = step_x - $signed({2'b00, right_room});
  assign top_reach = step_y + $signed({2'b00, top_room});
  assign bottom_reach = step_y - $signed({2'b00, bottom_room});

  always_comb begin
    for (int i = 1; i <= 3; i++) begin
      column_apart[i] = left_reach >= 6'sd2 - 6'(i) && right_reach <= 6'sd1 - 6'(i);
      line_apart[i] = top_reach >= 6'sd2 - 6'(i) && bottom_reach <= 6'sd1 - 6'(i);
    end
  end

  assign places = {1'b0, column_apart[1]} + {1'b0, column_apart[2]} + {1'b0, column_apart[3]};
  assign lines_less_one = {1'b0, line_apart[1]} + {1'b0, line_apart[2]} + {1'b0, line_apart[3]};
  assign column_offset = position;
  assign column_select = {places, {1'b0, column_apart[1]} + {1'b0, column_apart[2]},
                          column_apart[1]};
  assign line_select = {lines_less_one, {1'b0, line_apart[1]} + {1'b0, line_apart[2]},
                        line_apart[1]};

  // third read: lines 2 and 3 of the second word
  logic [1:0] third_class_enable;

  assign third_class_enable = {stage_four_lines & stage_two_words,
                               lines_less_one[1] & stage_two_words};

  assign later_reads = {third_class_enable, binary(word_stage), stage_group, stage_group + 3'd1,
                        binary(stage_residue), slot_second[2], slot_second[1], slot_second[0],
                        slot_stage[2], slot_stage[1], slot_stage[0],
                        low_second[2], low_second[1], low_second[0],
                        low_stage[2], low_stage[1], low_stage[0]};

endmodule
