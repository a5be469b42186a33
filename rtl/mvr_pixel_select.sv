module mvr_pixel_select (
  input  logic [95:0]  first_read,
  input  logic [95:0]  second_read,
  input  logic [63:0]  third_read,
  input  logic [3:1]   second_place,
  input  logic [4:0]   line_select,
  input  logic [4:0]   column_select,
  output logic [127:0] patch
);

  // Pieces hold four pixels from the patch's first column on, by residue class
  // of line plus word. Place i of a line comes from its second word once it
  // passes the end of the first.
  logic [31:0] first_word [4];
  logic [31:0] second_word [4];
  logic [31:0] line [4];

  assign first_word[0] = first_read[31:0];
  assign first_word[1] = first_read[63:32];
  assign first_word[2] = first_read[95:64];
  assign first_word[3] = second_read[31:0];
  assign second_word[0] = second_read[63:32];
  assign second_word[1] = second_read[95:64];
  assign second_word[2] = third_read[31:0];
  assign second_word[3] = third_read[63:32];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        line[k][8*i +: 8] = (i > 0 && second_place[i]) ? second_word[k][8*i +: 8]
                                                       : first_word[k][8*i +: 8];
      end
    end
  end

  // patch lines, with clamped lines repeated
  logic [31:0] patch_line [4];

  assign patch_line[0] = line[0];
  assign patch_line[1] = line_select[0] ? line[1] : line[0];
  assign patch_line[2] = line[line_select[2:1]];
  assign patch_line[3] = line[line_select[4:3]];

  // patch columns, with clamped columns repeated
  logic [1:0] column_place [4];

  assign column_place[0] = 2'd0;
  assign column_place[1] = {1'b0, column_select[0]};
  assign column_place[2] = column_select[2:1];
  assign column_place[3] = column_select[4:3];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        patch[8 * (4 * a + b) +: 8] = patch_line[a][8 * column_place[b] +: 8];
      end
    end
  end

endmodule
