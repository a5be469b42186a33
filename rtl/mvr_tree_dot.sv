module mvr_tree_dot
  import mvr_arith_pkg::*;
#(
  parameter int FIRST_LEVELS = 5,
  parameter bit LOW_POWER = 0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               partial_enable,
  input  logic               sum_enable,
  input  logic [9*15-1:0]    difference,
  input  logic [9*18-1:0]    digits,
  output logic signed [29:0] sum
);

  localparam int TERMS = 9;
  localparam int DIGITS = 6;
  localparam int ROW_WIDTH = 16;
  localparam int WIDTH = 30;

  // one radix-4 Booth row per digit of the gradient, row k at column 2k
  function automatic int first_digit(int column);
    return column >= ROW_WIDTH ? (column - ROW_WIDTH + 2) / 2 : 0;
  endfunction

  function automatic int row_count(int column);
    int last;
    last = column / 2 < DIGITS - 1 ? column / 2 : DIGITS - 1;
    return last >= first_digit(column) ? last - first_digit(column) + 1 : 0;
  endfunction

  function automatic bit has_negate(int column);
    return column % 2 == 0 && column / 2 < DIGITS;
  endfunction

  // Each row's sign bit is inverted and its weight taken out as a constant,
  // so the rows need no sign extension.
  function automatic logic [WIDTH-1:0] sign_offset();
    longint offset;
    offset = 0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset -= longint'(TERMS) << (ROW_WIDTH - 1 + 2 * digit);
    end
    return WIDTH'(offset);
  endfunction

  // the constant goes into the first levels, where it adds no level
  function automatic profile_t product_profile(logic [WIDTH-1:0] offset);
    profile_t profile;
    profile = '0;
    for (int column = 0; column < WIDTH; column++) begin
      profile[column] = 8'(TERMS * row_count(column) + (has_negate(column) ? TERMS : 0) + int'(offset[column]));
    end
    return profile;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();
  localparam profile_t PRODUCTS = product_profile(SIGN_OFFSET);
  localparam profile_t PARTIAL = reduced_profile(PRODUCTS, WIDTH, FIRST_LEVELS);
  localparam profile_t FINAL = reduced_profile(PARTIAL, WIDTH, 0);

  logic [total_bits(PRODUCTS)-1:0] product_bits;
  logic [total_bits(PARTIAL)-1:0]  partial_next;
  logic [total_bits(PARTIAL)-1:0]  partial;
  logic [total_bits(FINAL)-1:0]    final_bits;
  logic [WIDTH-1:0]                first_row;
  logic [WIDTH-1:0]                second_row;

  // partial products, cycle 7
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [ROW_WIDTH-1:0] multiplicand;

    assign multiplicand = {difference[15 * term + 14], difference[15 * term +: 15]};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic                 once;
      logic                 twice;
      logic                 negate;
      logic [ROW_WIDTH-1:0] multiple;
      logic [ROW_WIDTH-1:0] row;

      assign {negate, twice, once} = digits[3 * (DIGITS * term + digit) +: 3];
      assign multiple = ({ROW_WIDTH{once}} & multiplicand)
                      | ({ROW_WIDTH{twice}} & {multiplicand[ROW_WIDTH-2:0], 1'b0});
      assign row = multiple ^ {ROW_WIDTH{negate}};

      for (genvar index = 0; index < ROW_WIDTH; index++) begin : g_bit
        localparam int COLUMN = 2 * digit + index;
        localparam int POSITION = column_base(PRODUCTS, COLUMN) + term * row_count(COLUMN)
                                  + digit - first_digit(COLUMN);
        if (index == ROW_WIDTH - 1) begin : g_sign
          assign product_bits[POSITION] = ~row[index];
        end else begin : g_magnitude
          assign product_bits[POSITION] = row[index];
        end
      end

      // the +1 that completes a negated row
      assign product_bits[column_base(PRODUCTS, 2 * digit) + TERMS * row_count(2 * digit) + term] = negate;
    end
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_offset
    if (SIGN_OFFSET[column]) begin : g_one
      assign product_bits[column_base(PRODUCTS, column) + TERMS * row_count(column)
                          + (has_negate(column) ? TERMS : 0)] = 1'b1;
    end
  end

  mvr_tree_reduce #(
    .WIDTH       (WIDTH),
    .PROFILE     (PRODUCTS),
    .FIRST_LEVELS(FIRST_LEVELS)
  ) u_first (
    .bits_in (product_bits),
    .bits_out(partial_next)
  );

  // Between vectors both stages would reload the residual's terms, so the
  // low-power part clocks them only in a vector's three cycles.
  logic partial_clk;
  logic sum_clk;

  if (LOW_POWER) begin : g_gates
    mvr_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (partial_enable),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    mvr_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );
  end else begin : g_free
    assign partial_clk = clk;
    assign sum_clk = clk;
  end

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // rest of the tree and the carry-propagate adder, cycle 8
  mvr_tree_reduce #(
    .WIDTH       (WIDTH),
    .PROFILE     (PARTIAL),
    .FIRST_LEVELS(0)
  ) u_second (
    .bits_in (partial),
    .bits_out(final_bits)
  );

  mvr_tree_rows #(
    .WIDTH  (WIDTH),
    .PROFILE(FINAL)
  ) u_rows (
    .bits_in(final_bits),
    .first  (first_row),
    .second (second_row)
  );

  always_ff @(posedge sum_clk) begin
    sum <= signed'(first_row + second_row);
  end

endmodule
