module mvr_lane_datapath
  import mvr_arith_pkg::*;
#(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [127:0]         in_patch,
  input  logic [71:0]          in_current,
  input  logic [7:0]           in_vx,
  input  logic [7:0]           in_vy,
  input  logic [7:0]           gain,
  input  logic [4:0]           shift,
  input  logic [6:0]           clamp_x,
  input  logic [6:0]           clamp_y,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [7:0]           out_vx,
  output logic [7:0]           out_vy,
  output logic [15:0]          out_residual
);

  localparam int RESIDUAL_WIDTH = 18;

  function automatic profile_t residual_profile();
    profile_t profile;
    profile = '0;
    for (int column = 0; column < 14; column++) begin
      profile[column] = 8'd9;
    end
    profile[0] = 8'd18;
    return profile;
  endfunction

  localparam profile_t MAGNITUDES = residual_profile();
  localparam profile_t RESIDUAL_ROWS = reduced_profile(MAGNITUDES, RESIDUAL_WIDTH, 0);

  logic [11:5]          valid;
  logic [TAG_WIDTH-1:0] tag [5:11];
  logic [7:0]           start_x [5:8];
  logic [7:0]           start_y [5:8];
  logic [71:0]          current;
  logic [2:0]           phase_y;

  logic [10:0]          row_level [4][3];
  logic signed [8:0]    row_slope [4][3];
  logic [9*15-1:0]      difference;
  logic [9*12-1:0]      gradient_x;
  logic [9*12-1:0]      gradient_y;

  logic [total_bits(MAGNITUDES)-1:0]    magnitude_bits;
  logic [total_bits(RESIDUAL_ROWS)-1:0] residual_rows_next;
  logic [total_bits(RESIDUAL_ROWS)-1:0] residual_rows;
  logic [RESIDUAL_WIDTH-1:0]            residual_first;
  logic [RESIDUAL_WIDTH-1:0]            residual_second;
  logic [RESIDUAL_WIDTH-1:0]            residual_total;
  logic [15:0]                          residual [8:10];
  logic [8:0]                           gain_recode;
  logic [12:0]                          gain_booth;
  logic [14:0]                          gain_digits;
  logic [29:0]                          sum_x;
  logic [29:0]                          sum_y;

  // valid bits, the only registers with a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:5], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[5] <= in_tag;
    for (int stage = 6; stage <= 11; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
    start_x[5] <= in_vx;
    start_y[5] <= in_vy;
    for (int stage = 6; stage <= 8; stage++) begin
      start_x[stage] <= start_x[stage - 1];
      start_y[stage] <= start_y[stage - 1];
    end
    current <= in_current;
    phase_y <= in_vy[2:0];
  end

  // horizontal interpolation of the four patch lines, cycle 5
  for (genvar line = 0; line < 4; line++) begin : g_line
    for (genvar column = 0; column < 3; column++) begin : g_column
      logic [7:0]        left;
      logic [7:0]        right;
      logic signed [8:0] slope;
      logic [10:0]       level;

      // (8 - fx) * left + fx * right, written with the slope that the gradient needs anyway
      assign left = in_patch[8 * (4 * line + column) +: 8];
      assign right = in_patch[8 * (4 * line + column + 1) +: 8];
      assign slope = {1'b0, right} - {1'b0, left};
      assign level = {left, 3'b000} + 11'(slope) * in_vx[2:0];

      always_ff @(posedge clk) begin
        row_slope[line][column] <= slope;
        row_level[line][column] <= level;
      end
    end
  end

  // vertical interpolation, gradients and displaced frame differences, cycle 6
  for (genvar neighbour = 0; neighbour < 9; neighbour++) begin : g_neighbour
    localparam int I = neighbour / 3;
    localparam int J = neighbour % 3;

    logic signed [11:0] rise;
    logic signed [14:0] error;
    logic signed [9:0]  slope_change;
    logic signed [11:0] slope;

    // e = 64c - ((8 - fy) * h0 + fy * h1) = 64c - 8 * h0 - fy * (h1 - h0). Each
    // sum is taken modulo the width of its result, which holds the exact value.
    assign rise = {1'b0, row_level[I + 1][J]} - {1'b0, row_level[I][J]};
    assign error = {1'b0, current[8 * neighbour +: 8], 6'b000000} - {1'b0, row_level[I][J], 3'b000}
                 - 15'(rise) * phase_y;
    assign slope_change = 10'(row_slope[I + 1][J]) - 10'(row_slope[I][J]);
    assign slope = {row_slope[I][J], 3'b000} + 12'(slope_change) * phase_y;

    always_ff @(posedge clk) begin
      difference[15 * neighbour +: 15] <= error;
      gradient_x[12 * neighbour +: 12] <= slope;
      gradient_y[12 * neighbour +: 12] <= rise;
    end

    // absolute difference as its ones' complement plus the sign, cycle 7
    logic sign;

    assign sign = difference[15 * neighbour + 14];

    for (genvar index = 0; index < 14; index++) begin : g_magnitude
      assign magnitude_bits[column_base(MAGNITUDES, index) + neighbour] = difference[15 * neighbour + index] ^ sign;
    end
    assign magnitude_bits[9 + neighbour] = sign;
  end

  // products and sums, cycles 7 and 8
  mvr_tree_dot u_dot_x (
    .clk       (clk),
    .difference(difference),
    .gradient  (gradient_x),
    .sum       (sum_x)
  );

  mvr_tree_dot u_dot_y (
    .clk       (clk),
    .difference(difference),
    .gradient  (gradient_y),
    .sum       (sum_y)
  );

  mvr_tree_reduce #(
    .WIDTH       (RESIDUAL_WIDTH),
    .PROFILE     (MAGNITUDES),
    .FIRST_LEVELS(0)
  ) u_residual (
    .bits_in (magnitude_bits),
    .bits_out(residual_rows_next)
  );

  always_ff @(posedge clk) begin
    residual_rows <= residual_rows_next;
  end

  mvr_tree_rows #(
    .WIDTH  (RESIDUAL_WIDTH),
    .PROFILE(RESIDUAL_ROWS)
  ) u_residual_rows (
    .bits_in(residual_rows),
    .first  (residual_first),
    .second (residual_second)
  );

  assign residual_total = residual_first + residual_second;

  always_ff @(posedge clk) begin
    residual[8] <= residual_total[17:16] != 2'b00 ? 16'hffff : residual_total[15:0];
    residual[9] <= residual[8];
    residual[10] <= residual[9];
    out_residual <= residual[10];
  end

  // gain, rounding, add and clamp, cycles 9 to 11
  // The gain is recoded into Booth digits a cycle after it is set. It only
  // changes while no vector is in flight, so the recoded copy is current
  // long before the first vector of a frame reaches cycle 9.
  assign gain_recode = {gain, 1'b0};

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 4; digit++) begin
      gain_booth[3 * digit +: 3] <= booth_digit(gain_recode[2 * digit +: 3]);
    end
    gain_booth[12] <= gain[7];
  end

  // the top digit of an unsigned gain is its top bit
  assign gain_digits = {2'b00, gain_booth};

  mvr_lane_step u_step_x (
    .clk        (clk),
    .sum        (sum_x),
    .start      (start_x[8]),
    .gain_digits(gain_digits),
    .shift      (shift),
    .clamp      (clamp_x),
    .final_value(out_vx)
  );

  mvr_lane_step u_step_y (
    .clk        (clk),
    .sum        (sum_y),
    .start      (start_y[8]),
    .gain_digits(gain_digits),
    .shift      (shift),
    .clamp      (clamp_y),
    .final_value(out_vy)
  );

  assign out_valid = valid[11];
  assign out_tag = tag[11];

endmodule
