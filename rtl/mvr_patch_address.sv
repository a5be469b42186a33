module mvr_patch_address (
  input  logic [4:0]        whole_x,
  input  logic [4:0]        whole_y,

  // column constants of the pixel
  input  logic signed [5:0] offset_less_one,
  input  logic signed [5:0] left_limit,
  input  logic signed [5:0] right_limit,
  input  logic [2:0]        left_position,
  input  logic [2:0]        right_position,
  input  logic [23:0]       word_limits,
  input  logic [4:0]        left_choice,
  input  logic [4:0]        right_choice,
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
  output logic [59:0]       later_reads,
  output logic [4:0]        line_select,
  output logic [2:0]        column_offset,
  output logic [4:0]        column_select
);

  logic signed [5:0] step_x;
  logic signed [5:0] step_y;

  assign step_x = {whole_x[4], whole_x};
  assign step_y = {whole_y[4], whole_y};

  // First column of the patch, as a position within the word of the pixel.
  // The word it falls in is also found by comparing the vector with the
  // limits of each word, which takes fewer gates than the sum.
  logic [2:0]        position;
  logic              left_clamped;
  logic              right_clamped;
  logic [3:0]        beyond;
  logic [4:0]        free_choice;
  logic [4:0]        choice;

  assign left_clamped = step_x < left_limit;
  assign right_clamped = step_x > right_limit;
  assign position = left_clamped ? left_position
                  : right_clamped ? right_position : 3'(offset_less_one + step_x);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beyond[k] = step_x >= $signed(word_limits[6*k +: 6]);
    end
  end

  assign free_choice = {beyond[3], beyond[2] & ~beyond[3], beyond[1] & ~beyond[2],
                        beyond[0] & ~beyond[1], ~beyond[0]};
  assign choice = left_clamped ? left_choice : right_clamped ? right_choice : free_choice;

  // slot residue that puts each candidate word in each memory
  logic [1:0] slot_residue [3][3];

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int b = 0; b < 3; b++) begin
        slot_residue[d][b] = 2'((3 + b - int'(word_residue[2*d +: 2])) % 3);
      end
    end
  end

  // The table holds the first three words the patch can start in. A word
  // three further on has the same residue and one more address, so the table
  // covers the first word (choice) and the second (choice + 1).
  logic [5:0] low_first [3];
  logic [5:0] low_second [3];
  logic [1:0] slot_first [3];
  logic [1:0] slot_second [3];
  logic [1:0] first_residue;

  always_comb begin
    first_residue = 2'd0;
    for (int b = 0; b < 3; b++) begin
      low_first[b] = 6'd0;
      low_second[b] = 6'd0;
      slot_first[b] = 2'd0;
      slot_second[b] = 2'd0;
    end
    for (int d = 0; d < 5; d++) begin
      if (choice[d]) begin
        first_residue = word_residue[2 * (d % 3) +: 2];
        for (int b = 0; b < 3; b++) begin
          low_first[b] = low_address[18 * (d % 3) + 6 * b +: 6]
                         + ((d >= 3) ? 6'd1 : 6'd0);
          low_second[b] = low_address[18 * ((d + 1) % 3) + 6 * b +: 6]
                          + ((d >= 2) ? 6'd1 : 6'd0);
          slot_first[b] = slot_residue[d % 3][b];
          slot_second[b] = slot_residue[(d + 1) % 3][b];
        end
      end
    end
  end

  // First line of the patch as a window slot, and the group after it. The
  // slot's residue is kept one-hot, since the reads' memories hang on it.
  logic [4:0] line_step;
  logic [2:0] step_group;
  logic [2:0] step_residue;
  logic [2:0] base_residue;
  logic       carry;
  logic [2:0] group_sum [3];
  logic [2:0] line_group;
  logic [2:0] next_group;
  logic [2:0] line_residue;
  logic [1:0] line_offset;

  assign line_step = whole_y + 5'd8;
  assign step_group = 3'(line_step / 5'd3);
  assign step_residue = {line_step % 5'd3 == 5'd2, line_step % 5'd3 == 5'd1,
                         line_step % 5'd3 == 5'd0};
  assign base_residue = {base_offset == 2'd2, base_offset == 2'd1, base_offset == 2'd0};
  assign carry = (base_residue[1] && step_residue[2]) || (base_residue[2] && !step_residue[0]);

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_sum[g] = base_group + 3'(g) + step_group;
    end
    if (line_step < top_limit) begin
      line_group = 3'd0;
      next_group = 3'd1;
      line_residue = 3'b001;
    end else if (line_step > bottom_limit) begin
      line_group = bottom_group;
      next_group = bottom_group + 3'd1;
      line_residue = {bottom_offset == 2'd2, bottom_offset == 2'd1, bottom_offset == 2'd0};
    end else begin
      line_group = carry ? group_sum[1] : group_sum[0];
      next_group = carry ? group_sum[2] : group_sum[1];
      for (int k = 0; k < 3; k++) begin
        line_residue[k] = (base_residue[0] && step_residue[k])
                          || (base_residue[1] && step_residue[(k + 2) % 3])
                          || (base_residue[2] && step_residue[(k + 1) % 3]);
      end
    end
  end

  assign line_offset = {line_residue[2], line_residue[1]};

  // Neighbouring patch columns (and lines) stay apart unless the frame's edge
  // merges them: column i - 1 and i differ when column i is right of the
  // frame's first column and column i - 1 left of its last.
  logic signed [5:0] left_reach;
  logic signed [5:0] right_reach;
  logic signed [5:0] top_reach;
  logic signed [5:0] bottom_reach;
  logic [3:1]        column_apart;
  logic [3:1]        line_apart;
  logic [1:0]        places;
  logic [1:0]        lines_less_one;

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

  // reads by residue class of line plus word
  logic       two_words;
  logic [2:0] second_class_enable;
  logic [1:0] third_class_enable;

  assign two_words = {1'b0, position} + {2'b00, places} >= 4'd8;
  assign second_class_enable = {lines_less_one != 2'd0 && two_words, two_words,
                                lines_less_one == 2'd3};
  assign third_class_enable = {lines_less_one == 2'd3 && two_words,
                               lines_less_one >= 2'd2 && two_words};

  // A memory's read follows from its word, through the slot residue that
  // puts the word there, and so the line, which lies in the next group where
  // that residue is below the first line's. The first read takes lines 0 to 2
  // of the first word. The second takes line 3 of the first word (class 0)
  // and lines 0 and 1 of the second word, the third lines 2 and 3 of the
  // second word, and their addresses are formed at the pins from the pieces
  // left here.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic below_line;
      logic [2:0] class_of;
      below_line = (slot_first[b] == 2'd0 && !line_residue[0])
                   || (slot_first[b] == 2'd1 && line_residue[2]);
      for (int q = 0; q < 3; q++) begin
        class_of[q] = line_residue[(int'(slot_first[b]) + 3 - q) % 3];
      end
      first_address[9*b +: 9] = {below_line ? next_group : line_group, low_first[b]};
      second_enable[b] = |(class_of & second_class_enable);
    end
  end

  assign later_reads = {third_class_enable, first_residue, line_group, next_group, line_offset,
                        slot_second[2], slot_second[1], slot_second[0],
                        slot_first[2], slot_first[1], slot_first[0],
                        low_second[2], low_second[1], low_second[0],
                        low_first[2], low_first[1], low_first[0]};

endmodule
