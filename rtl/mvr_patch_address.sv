module mvr_patch_address (
  input  logic [4:0]        whole_x,
  input  logic [4:0]        whole_y,

  // column constants of the pixel
  input  logic signed [5:0] offset_less_one,
  input  logic signed [5:0] left_limit,
  input  logic signed [5:0] right_limit,
  input  logic signed [5:0] left_position,
  input  logic signed [5:0] right_position,
  input  logic [3:0]        left_room,
  input  logic [3:0]        right_room,
  input  logic [53:0]       low_address,
  input  logic [5:0]        word_residue,

  // line constants of the row
  input  logic [2:0]        base_group,
  input  logic [1:0]        base_offset,
  input  logic [4:0]        top_limit,
  input  logic [4:0]        bottom_limit,
  input  logic [2:0]        bottom_group,
  input  logic [1:0]        bottom_offset,
  input  logic [3:0]        top_room,
  input  logic [3:0]        bottom_room,

  output logic [26:0]       first_address,
  output logic [2:0]        second_enable,
  output logic [26:0]       second_address,
  output logic [2:0]        third_enable,
  output logic [26:0]       third_address,
  output logic [2:0]        rotation,
  output logic [4:0]        line_select,
  output logic [2:0]        column_offset,
  output logic [4:0]        column_select
);

  function automatic logic [1:0] residue(input logic [2:0] value);
    return (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

  function automatic logic signed [5:0] limit(input logic signed [5:0] value,
                                                input logic [3:0] low,
                                                input logic [3:0] high);
    if (value < -$signed({2'b00, low})) return -$signed({2'b00, low});
    if (value > $signed({2'b00, high})) return $signed({2'b00, high});
    return value;
  endfunction

  logic signed [5:0] step_x;
  logic signed [5:0] step_y;

  assign step_x = {whole_x[4], whole_x};
  assign step_y = {whole_y[4], whole_y};

  // first column of the patch, as a position within the word of the pixel
  logic signed [5:0] free_position;
  logic signed [5:0] position;
  logic [2:0]        choice;
  logic [1:0]        first_residue;

  assign free_position = offset_less_one + step_x;
  assign position = (step_x < left_limit) ? left_position
                  : (step_x > right_limit) ? right_position : free_position;
  assign choice = position[5:3] + 3'd2;

  // A word three further on has the same residue and one more address, so
  // the table of the first three candidates covers all six.
  logic [5:0] low_candidate [6][3];
  logic [1:0] residue_candidate [6];
  logic [5:0] low_first [3];
  logic [5:0] low_second [3];
  logic [1:0] second_residue;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      residue_candidate[d] = word_residue[2*d +: 2];
      residue_candidate[d + 3] = word_residue[2*d +: 2];
      for (int b = 0; b < 3; b++) begin
        low_candidate[d][b] = low_address[18*d + 6*b +: 6];
        low_candidate[d + 3][b] = low_address[18*d + 6*b +: 6] + 6'd1;
      end
    end
    first_residue = 2'd0;
    second_residue = 2'd0;
    for (int b = 0; b < 3; b++) begin
      low_first[b] = 6'd0;
      low_second[b] = 6'd0;
    end
    for (int d = 0; d < 5; d++) begin
      if (choice == 3'(d)) begin
        first_residue = residue_candidate[d];
        second_residue = residue_candidate[d + 1];
        for (int b = 0; b < 3; b++) begin
          low_first[b] = low_candidate[d][b];
          low_second[b] = low_candidate[d + 1][b];
        end
      end
    end
  end

  // first line of the patch as a window slot
  logic [4:0] line_step;
  logic [2:0] step_group;
  logic [1:0] step_offset;
  logic [2:0] offset_sum;
  logic [2:0] line_group;
  logic [1:0] line_offset;

  assign line_step = whole_y + 5'd8;
  assign step_group = 3'(line_step / 5'd3);
  assign step_offset = 2'(line_step % 5'd3);
  assign offset_sum = {1'b0, base_offset} + {1'b0, step_offset};

  always_comb begin
    if (line_step < top_limit) begin
      line_group = 3'd0;
      line_offset = 2'd0;
    end else if (line_step > bottom_limit) begin
      line_group = bottom_group;
      line_offset = bottom_offset;
    end else begin
      line_group = base_group + step_group + {2'b00, offset_sum >= 3'd3};
      line_offset = residue(offset_sum);
    end
  end

  // Every read's low address bits follow from its memory and word alone.
  // Its group is the first line's, or the next one where the read's line
  // wraps past the group's end (the fourth line always does).
  logic [2:0] next_group;

  assign next_group = line_group + 3'd1;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [1:0] first_slot;
      first_slot = residue(3'(b) + 3'd3 - {1'b0, first_residue});
      first_address[9*b +: 9] = {(first_slot < line_offset) ? next_group : line_group,
                                 low_first[b]};
    end
  end

  // all four columns and lines, limited to the frame
  logic signed [5:0] column_of [4];
  logic signed [5:0] line_of [4];
  logic [1:0]        place_of [4];
  logic [1:0]        select_of [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_of[i] = limit(step_x - 6'sd1 + 6'(i), left_room, right_room);
      line_of[i] = limit(step_y - 6'sd1 + 6'(i), top_room, bottom_room);
      place_of[i] = 2'(column_of[i] - column_of[0]);
      select_of[i] = 2'(line_of[i] - line_of[0]);
    end
  end

  assign column_offset = position[2:0];
  assign column_select = {place_of[3], place_of[2], place_of[1][0]};
  assign line_select = {select_of[3], select_of[2], select_of[1][0]};

  // the other reads, by residue class of line plus word
  logic [1:0] skew;
  logic       two_words;
  logic [2:0] lines;
  logic [2:0] second_class_enable;
  logic [2:0] third_class_enable;

  assign skew = residue({1'b0, line_offset} + {1'b0, first_residue});
  assign rotation = {skew == 2'd2, skew == 2'd1, skew == 2'd0};
  assign two_words = {1'b0, position[2:0]} + {2'b00, place_of[3]} >= 4'd8;
  assign lines = {1'b0, select_of[3]} + 3'd1;
  assign second_class_enable = {lines >= 3'd2 && two_words, two_words, lines == 3'd4};
  assign third_class_enable = {1'b0, lines == 3'd4 && two_words, lines >= 3'd3 && two_words};

  // second read: class 0 is the fourth line's first word, classes 1 and 2 the
  // first two lines' second words; third read: classes 0 and 1 are the third
  // and fourth lines' second words
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [1:0] class_index;
      logic [1:0] second_slot;
      logic [2:0] near_group;
      class_index = residue(3'(b) + 3'd3 - {1'b0, skew});
      second_slot = residue(3'(b) + 3'd3 - {1'b0, second_residue});
      near_group = (second_slot < line_offset) ? next_group : line_group;
      second_address[9*b +: 9] = (class_index == 2'd0) ? {next_group, low_first[b]}
                                                       : {near_group, low_second[b]};
      third_address[9*b +: 9] = {(class_index == 2'd1) ? next_group : near_group,
                                 low_second[b]};
      second_enable[b] = second_class_enable[class_index];
      third_enable[b] = third_class_enable[class_index];
    end
  end

endmodule
