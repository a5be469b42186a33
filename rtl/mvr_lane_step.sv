module mvr_lane_step
  import mvr_arith_pkg::*;
#(
  parameter bit LOW_POWER = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scaled_enable,
  input  logic        final_enable,
  input  logic [29:0] sum,
  input  logic [7:0]  start,
  input  logic [14:0] gain_digits,
  input  logic [4:0]  shift,
  input  logic [6:0]  clamp,
  output logic [7:0]  final_value,
  output logic [7:0]  final_copy
);

  localparam int WIDTH = 38;
  localparam int DIGITS = 5;
  localparam int ROW_WIDTH = 31;

  // one radix-4 Booth row per digit of the gain, row k at column 2k. The
  // gain is unsigned, so the top digit is 0 or 1 and is never negated.
  // Digits come as {negate, twice, once}, digit 0 lowest.
  function automatic int first_digit(int column);
    return column >= ROW_WIDTH ? (column - ROW_WIDTH + 2) / 2 : 0;
  endfunction

  function automatic int row_count(int column);
    int last;
    last = column / 2 < DIGITS - 1 ? column / 2 : DIGITS - 1;
    return last >= first_digit(column) ? last - first_digit(column) + 1 : 0;
  endfunction

  function automatic bit has_negate(int column);
    return column % 2 == 0 && column / 2 < DIGITS - 1;
  endfunction

  // Each row's sign bit is inverted and its weight taken out as a constant.
  function automatic logic [WIDTH-1:0] sign_offset();
    longint offset;
    offset = 0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset -= longint'(1) << (ROW_WIDTH - 1 + 2 * digit);
    end
    return WIDTH'(offset);
  endfunction

  function automatic profile_t product_profile(logic [WIDTH-1:0] offset);
    profile_t profile;
    profile = '0;
    for (int column = 0; column < WIDTH; column++) begin
      profile[column] = 8'(row_count(column) + int'(has_negate(column)) + int'(offset[column]));
    end
    return profile;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();
  localparam profile_t PRODUCTS = product_profile(SIGN_OFFSET);
  localparam profile_t FINAL = reduced_profile(PRODUCTS, WIDTH, 0);

  logic [ROW_WIDTH-1:0]            multiplicand;
  logic [total_bits(PRODUCTS)-1:0] product_bits;
  logic [total_bits(FINAL)-1:0]    final_bits;
  logic [WIDTH-1:0]                first_sum;
  logic [WIDTH-1:0]                second_sum;
  logic signed [WIDTH-1:0]         scaled;

  // gain product
  assign multiplicand = {sum[29], sum};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    // the top row loses the bits past the last column
    localparam int BITS = WIDTH - 2 * digit < ROW_WIDTH ? WIDTH - 2 * digit : ROW_WIDTH;

    logic            once;
    logic            twice;
    logic            negate;
    logic [BITS-1:0] multiple;
    logic [BITS-1:0] row;

    assign {negate, twice, once} = gain_digits[3 * digit +: 3];
    assign multiple = BITS'(({ROW_WIDTH{once}} & multiplicand)
                            | ({ROW_WIDTH{twice}} & {multiplicand[ROW_WIDTH-2:0], 1'b0}));
    assign row = multiple ^ {BITS{negate}};

    for (genvar index = 0; index < BITS; index++) begin : g_bit
      localparam int COLUMN = 2 * digit + index;
      localparam int POSITION = column_base(PRODUCTS, COLUMN) + digit - first_digit(COLUMN);

      if (index == ROW_WIDTH - 1) begin : g_sign
        assign product_bits[POSITION] = ~row[index];
      end else begin : g_magnitude
        assign product_bits[POSITION] = row[index];
      end
    end

    if (has_negate(2 * digit)) begin : g_negate
      assign product_bits[column_base(PRODUCTS, 2 * digit) + row_count(2 * digit)] = negate;
    end
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_offset
    if (SIGN_OFFSET[column]) begin : g_one
      assign product_bits[column_base(PRODUCTS, column) + row_count(column) + int'(has_negate(column))] = 1'b1;
    end
  end

  mvr_tree_reduce #(
    .WIDTH       (WIDTH),
    .PROFILE     (PRODUCTS),
    .FIRST_LEVELS(0)
  ) u_tree (
    .bits_in (product_bits),
    .bits_out(final_bits)
  );

  mvr_tree_rows #(
    .WIDTH  (WIDTH),
    .PROFILE(FINAL)
  ) u_rows (
    .bits_in(final_bits),
    .first  (first_sum),
    .second (second_sum)
  );

  // the low-power part clocks the two stages only for a vector's y and x
  logic scaled_clk;
  logic final_clk;

  if (LOW_POWER) begin : g_gates
    mvr_clock_gate u_scaled_gate (
      .clk         (clk),
      .enable      (scaled_enable),
      .test_enable (scan_en),
      .gated_clk   (scaled_clk)
    );

    mvr_clock_gate u_final_gate (
      .clk         (clk),
      .enable      (final_enable),
      .test_enable (scan_en),
      .gated_clk   (final_clk)
    );
  end else begin : g_free
    assign scaled_clk = clk;
    assign final_clk = clk;
  end

  always_ff @(posedge scaled_clk) begin
    scaled <= signed'(first_sum + second_sum);
  end

  // rounding shift, add and clamp
  logic signed [9:0]  halves;
  logic [28:0]        reach;
  logic               overflow;
  logic signed [9:0]  moved;
  logic               high;
  logic               low;
  logic signed [9:0]  limit;
  logic [10:0]        step;
  logic [10:0]        above;
  logic [10:0]        below;
  logic [7:0]         clamped;

  // round(t / 2^s) is (t >>> s) plus the last bit shifted out, for every s,
  // 0 included, so the rounding is a carry into the add.
  assign halves = 10'(signed'({scaled, 1'b0}) >>> shift);

  // Only a step that fits in 9 bits can land inside the clamp, so the bits
  // above it are only compared with the sign.
  assign reach = ~29'd0 << shift;
  assign overflow = |((scaled[36:8] ^ {29{scaled[WIDTH-1]}}) & reach);

  assign moved = 10'(signed'(start)) + (halves >>> 1) + signed'({9'd0, halves[0]});
  assign high = overflow & ~scaled[WIDTH-1];
  assign low = overflow & scaled[WIDTH-1];
  assign limit = signed'({3'b000, clamp});

  // The bounds are compared with the step, each less the start, so that the
  // compares run beside the add instead of after it.
  assign step = {{2{halves[9]}}, halves[9:1]} + {10'd0, halves[0]};
  assign above = step + ({{3{start[7]}}, start} - {4'd0, clamp} - 11'd1);
  assign below = step + ({{3{start[7]}}, start} + {4'd0, clamp});

  always_comb begin
    if (high || (!low && !above[10])) begin
      clamped = {1'b0, clamp};
    end else if (low || below[10]) begin
      clamped = 8'(-limit);
    end else begin
      clamped = moved[7:0];
    end
  end

  // result register and its copy
  always_ff @(posedge final_clk) begin
    final_value <= clamped;
    final_copy <= clamped;
  end

endmodule
