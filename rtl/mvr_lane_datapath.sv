module mvr_lane_datapath
  import mvr_arith_pkg::*;
#(
  parameter int TAG_WIDTH = 16,
  parameter bit LOW_POWER = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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

  logic [11:5]          valid;
  logic [TAG_WIDTH-1:0] tag_early;
  logic [TAG_WIDTH-1:0] tag_late;
  logic [7:0]           start_x [5:7];
  logic [7:0]           start_y [5:6];
  logic [71:0]          current;

  logic [10:0]          row_level [4][3];
  logic signed [8:0]    row_slope [4][3];
  logic [9*15-1:0]      difference;
  logic [9*12-1:0]      gradient_x;
  logic [9*12-1:0]      gradient_y;
  logic [9*12-1:0]      signs;
  logic [9*12-1:0]      factor;
  logic [9*18-1:0]      digits;

  logic [29:0]          sum;
  logic [7:0]           final_value;
  logic [7:0]           final_copy;
  logic [8:0]           gain_recode;
  logic [12:0]          gain_booth;
  logic [14:0]          gain_digits;

  // The tree and the step serve a vector in three and two consecutive
  // cycles, so the next vector must come at least four cycles later.
  always_ff @(posedge clk) begin
    spacing: assert (!(in_valid && |valid[7:5]));
  end

  // valid bits, the only registers with a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:5], in_valid};
    end
  end

  // Clocks of the low-power part. Each register group is clocked only in the
  // cycles in which the vector it serves loads it, and every reader takes it
  // under the same valid bit, so a suppressed load is never read.
  logic input_clk;
  logic fifth_clk;
  logic sixth_clk;
  logic seventh_clk;
  logic out_clk;

  if (LOW_POWER) begin : g_gates
    mvr_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    mvr_clock_gate u_fifth_gate (
      .clk         (clk),
      .enable      (valid[5]),
      .test_enable (scan_en),
      .gated_clk   (fifth_clk)
    );

    mvr_clock_gate u_sixth_gate (
      .clk         (clk),
      .enable      (valid[6]),
      .test_enable (scan_en),
      .gated_clk   (sixth_clk)
    );

    mvr_clock_gate u_seventh_gate (
      .clk         (clk),
      .enable      (valid[7]),
      .test_enable (scan_en),
      .gated_clk   (seventh_clk)
    );

    mvr_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (valid[10]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    // each stage of the start vector is a register of its own, since one
    // array written on several clocks would be read as a memory
    logic [7:0] input_x;
    logic [7:0] input_y;
    logic [7:0] fifth_x;
    logic [7:0] fifth_y;
    logic [7:0] sixth_x;

    always_ff @(posedge input_clk) begin
      tag_early <= in_tag;
      input_x <= in_vx;
      input_y <= in_vy;
      current <= in_current;
    end

    always_ff @(posedge fifth_clk) begin
      fifth_x <= input_x;
      fifth_y <= input_y;
    end

    always_ff @(posedge sixth_clk) begin
      sixth_x <= fifth_x;
    end

    assign start_x[5] = input_x;
    assign start_x[6] = fifth_x;
    assign start_x[7] = sixth_x;
    assign start_y[5] = input_y;
    assign start_y[6] = fifth_y;

    always_ff @(posedge seventh_clk) begin
      tag_late <= tag_early;
    end
  end else begin : g_free
    assign input_clk = clk;
    assign fifth_clk = clk;
    assign sixth_clk = clk;
    assign seventh_clk = clk;
    assign out_clk = clk;

    // tag and start vector, each held until the next vector overwrites it
    always_ff @(posedge clk) begin
      if (in_valid) begin
        tag_early <= in_tag;
      end
      if (valid[7]) begin
        tag_late <= tag_early;
      end
      start_x[5] <= in_vx;
      start_x[6] <= start_x[5];
      if (valid[6]) begin
        start_x[7] <= start_x[6];
      end
      start_y[5] <= in_vy;
      if (valid[5]) begin
        start_y[6] <= start_y[5];
      end
      current <= in_current;
    end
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

      // the slopes stay for the x gradients of cycle 7
      if (LOW_POWER) begin : g_gated
        always_ff @(posedge input_clk) begin
          row_slope[line][column] <= slope;
          row_level[line][column] <= level;
        end
      end else begin : g_free
        always_ff @(posedge clk) begin
          if (in_valid) begin
            row_slope[line][column] <= slope;
          end
          row_level[line][column] <= level;
        end
      end
    end
  end

  // vertical interpolation, y gradients and displaced frame differences in
  // cycle 6, x gradients in cycle 7
  for (genvar neighbour = 0; neighbour < 9; neighbour++) begin : g_neighbour
    localparam int I = neighbour / 3;
    localparam int J = neighbour % 3;

    logic signed [11:0] rise;
    logic signed [14:0] error;
    logic signed [11:0] slope;
    logic               sign;

    // e = 64c - ((8 - fy) * h0 + fy * h1) = 64c - 8 * h0 - fy * (h1 - h0). Each
    // sum is taken modulo the width of its result, which holds the exact value.
    assign rise = {1'b0, row_level[I + 1][J]} - {1'b0, row_level[I][J]};
    assign error = {1'b0, current[8 * neighbour +: 8], 6'b000000} - {1'b0, row_level[I][J], 3'b000}
                 - 15'(rise) * start_y[5][2:0];
    assign slope = {{3{row_slope[I][J][8]}}, row_slope[I][J]} * {8'd0, 4'd8 - {1'b0, start_y[6][2:0]}}
                 + {{3{row_slope[I + 1][J][8]}}, row_slope[I + 1][J]} * {9'd0, start_y[6][2:0]};

    // the residual is the same tree's sum with a factor of -1 or 1 by sign
    assign sign = difference[15 * neighbour + 14];
    assign signs[12 * neighbour +: 12] = {{11{sign}}, 1'b1};
    assign gradient_x[12 * neighbour +: 12] = slope;
    assign gradient_y[12 * neighbour +: 12] = rise;

    if (LOW_POWER) begin : g_gated
      always_ff @(posedge fifth_clk) begin
        difference[15 * neighbour +: 15] <= error;
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        if (valid[5]) begin
          difference[15 * neighbour +: 15] <= error;
        end
      end
    end
  end

  // factors of the tree: y gradients, x gradients, then signs, each
  // registered as its radix-4 Booth digits
  assign factor = valid[5] ? gradient_y : valid[6] ? gradient_x : signs;

  for (genvar term = 0; term < 9; term++) begin : g_term
    logic [12:0] recode;

    assign recode = {factor[12 * term +: 12], 1'b0};

    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      always_ff @(posedge clk) begin
        digits[3 * (6 * term + digit) +: 3] <= booth_digit(recode[2 * digit +: 3]);
      end
    end
  end

  // sums of y, x and the residual at the ends of cycles 8, 9 and 10
  mvr_tree_dot #(.LOW_POWER(LOW_POWER)) u_dot (
    .clk       (clk),
    .scan_en   (scan_en),
    .partial_enable (|valid[8:6]),
    .sum_enable     (|valid[9:7]),
    .difference(difference),
    .digits    (digits),
    .sum       (sum)
  );

  // the residual is never negative and below 2^18
  always_ff @(posedge clk) begin
    out_residual <= sum[17:16] != 2'b00 ? 16'hffff : sum[15:0];
  end

  // gain, rounding, add and clamp of y in cycles 9 and 10, of x in 10 and 11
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

  mvr_lane_step #(.LOW_POWER(LOW_POWER)) u_step (
    .clk        (clk),
    .scan_en    (scan_en),
    .scaled_enable (|valid[9:8]),
    .final_enable  (|valid[10:9]),
    .sum        (sum),
    .start      (valid[10] ? start_x[7] : start_y[6]),
    .gain_digits(gain_digits),
    .shift      (shift),
    .clamp      (valid[10] ? clamp_x : clamp_y),
    .final_value(final_value),
    .final_copy (final_copy)
  );

  // The row loop starts at out_vx and out_vy, so y is taken from the copy
  // and the register on out_vx drives the port alone.
  always_ff @(posedge out_clk) begin
    out_vy <= final_copy;
  end

  assign out_vx = final_value;
  assign out_valid = valid[11];
  assign out_tag = tag_late;

endmodule
