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
  input  logic [5:0]        word,
  input  logic [89:0]       low_address,
  input  logic [9:0]        word_residue,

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
  output logic [15:0]       positions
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

  always_comb begin
    first_residue = 2'd0;
    for (int d = 0; d < 5; d++) begin
      if (choice == 3'(d)) first_residue = word_residue[2*d +: 2];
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

  // first read of every memory, straight to the address pins
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [1:0] slot_offset;
      logic [5:0] low;
      slot_offset = residue(3'(b) + 3'd3 - {1'b0, first_residue});
      low = 6'd0;
      for (int d = 0; d < 5; d++) begin
        if (choice == 3'(d)) low = low_address[18*d + 6*b +: 6];
      end
      first_address[9*b +: 9] = {line_group + {2'b00, slot_offset < line_offset}, low};
    end
  end

  // all four columns and lines, limited to the frame
  logic signed [5:0] column_offset [4];
  logic signed [5:0] line_offset_of [4];
  logic [3:0]        position_of [4];
  logic [1:0]        select_of [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_offset[i] = limit(step_x - 6'sd1 + 6'(i), left_room, right_room);
      line_offset_of[i] = limit(step_y - 6'sd1 + 6'(i), top_room, bottom_room);
      position_of[i] = {1'b0, position[2:0]} + 4'(column_offset[i] - column_offset[0]);
      select_of[i] = 2'(line_offset_of[i] - line_offset_of[0]);
    end
  end

  assign positions = {position_of[3], position_of[2], position_of[1], position_of[0]};
  assign line_select = {select_of[3], select_of[2], select_of[1][0]};

  // the other reads, by residue class of line plus word
  logic [5:0] first_word;
  logic [1:0] skew;
  logic       two_words;
  logic [2:0] lines;

  assign first_word = word + {{3{position[5]}}, position[5:3]};
  assign skew = residue({1'b0, line_offset} + {1'b0, first_residue});
  assign rotation = {skew == 2'd2, skew == 2'd1, skew == 2'd0};
  assign two_words = position_of[3][3];
  assign lines = {1'b0, select_of[3]} + 3'd1;

  function automatic logic [8:0] element(input logic [2:0] group, input logic [1:0] offset,
                                         input logic [5:0] word_index, input logic [1:0] line,
                                         input logic column);
    logic [2:0] slot_sum;
    logic [2:0] slot_group;
    logic [1:0] slot_offset;
    logic [6:0] shifted;
    slot_sum = {1'b0, offset} + {1'b0, line};
    slot_group = group + {2'b00, slot_sum >= 3'd3};
    slot_offset = residue(slot_sum);
    shifted = {1'b0, word_index} + {6'd0, column} + {5'd0, slot_offset};
    return {slot_group, 6'(7'd21 * {5'd0, slot_offset} + shifted / 7'd3)};
  endfunction

  logic [8:0] second_class [3];
  logic [8:0] third_class [3];
  logic [2:0] second_class_enable;
  logic [2:0] third_class_enable;

  always_comb begin
    second_class[0] = element(line_group, line_offset, first_word, 2'd3, 1'b0);
    second_class[1] = element(line_group, line_offset, first_word, 2'd0, 1'b1);
    second_class[2] = element(line_group, line_offset, first_word, 2'd1, 1'b1);
    third_class[0] = element(line_group, line_offset, first_word, 2'd2, 1'b1);
    third_class[1] = element(line_group, line_offset, first_word, 2'd3, 1'b1);
    third_class[2] = 9'd0;
    second_class_enable = {lines >= 3'd2 && two_words, two_words, lines == 3'd4};
    third_class_enable = {1'b0, lines == 3'd4 && two_words, lines >= 3'd3 && two_words};
    for (int b = 0; b < 3; b++) begin
      logic [1:0] class_index;
      class_index = residue(3'(b) + 3'd3 - {1'b0, skew});
      second_address[9*b +: 9] = second_class[class_index];
      third_address[9*b +: 9] = third_class[class_index];
      second_enable[b] = second_class_enable[class_index];
      third_enable[b] = third_class_enable[class_index];
    end
  end

endmodule
