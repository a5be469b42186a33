module mvr_pixel_select (
  input  logic [191:0] first_read,
  input  logic [191:0] second_read,
  input  logic [191:0] third_read,
  input  logic [2:0]   rotation,
  input  logic [4:0]   line_select,
  input  logic [15:0]  positions,
  output logic [127:0] patch
);

  // read data by residue class, undoing the skew of the memories
  logic [63:0] first_class [3];
  logic [63:0] second_class [3];
  logic [63:0] third_class [3];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      first_class[q] = '0;
      second_class[q] = '0;
      third_class[q] = '0;
      for (int s = 0; s < 3; s++) begin
        if (rotation[s]) begin
          first_class[q] = first_read[64 * ((q + s) % 3) +: 64];
          second_class[q] = second_read[64 * ((q + s) % 3) +: 64];
          third_class[q] = third_read[64 * ((q + s) % 3) +: 64];
        end
      end
    end
  end

  // two words of each distinct line
  logic [127:0] line_words [4];

  assign line_words[0] = {second_class[1], first_class[0]};
  assign line_words[1] = {second_class[2], first_class[1]};
  assign line_words[2] = {third_class[0], first_class[2]};
  assign line_words[3] = {third_class[1], second_class[0]};

  // patch lines, with clamped lines repeated
  logic [127:0] patch_line [4];

  assign patch_line[0] = line_words[0];
  assign patch_line[1] = line_select[0] ? line_words[1] : line_words[0];
  assign patch_line[2] = line_words[line_select[2:1]];
  assign patch_line[3] = line_words[line_select[4:3]];

  // patch columns, with clamped columns repeated
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        patch[8 * (4 * a + b) +: 8] = patch_line[a][8 * positions[4 * b +: 4] +: 8];
      end
    end
  end

endmodule
