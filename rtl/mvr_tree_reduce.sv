module mvr_tree_reduce
  import mvr_arith_pkg::*;
#(
  parameter int WIDTH = 30,
  parameter profile_t PROFILE = '0,
  parameter int FIRST_LEVELS = 0
) (
  input  logic [total_bits(PROFILE)-1:0]                                 bits_in,
  output logic [total_bits(reduced_profile(PROFILE, WIDTH, FIRST_LEVELS))-1:0] bits_out
);

  // Bits are held column by column, column 0 first. Carries out of the top
  // column are dropped, so the matrix adds up modulo 2^WIDTH.
  localparam int LEVELS = level_count(PROFILE, FIRST_LEVELS);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam profile_t HEIGHT = level_profile(PROFILE, WIDTH, FIRST_LEVELS, level);

    logic [total_bits(HEIGHT)-1:0] bits;

    if (level == 0) begin : g_input
      assign bits = bits_in;
    end else begin : g_adders
      localparam profile_t BELOW = level_profile(PROFILE, WIDTH, FIRST_LEVELS, level - 1);
      localparam int TARGET = level_target(PROFILE, FIRST_LEVELS, level - 1);

      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int FULL = adders(BELOW, WIDTH, TARGET, column, 1'b0);
        localparam int HALF = adders(BELOW, WIDTH, TARGET, column, 1'b1);
        localparam int KEPT = int'(BELOW[column]) - 3 * FULL - 2 * HALF;
        localparam int LOWER_FULL = column > 0 ? adders(BELOW, WIDTH, TARGET, column - 1, 1'b0) : 0;
        localparam int LOWER_HALF = column > 0 ? adders(BELOW, WIDTH, TARGET, column - 1, 1'b1) : 0;
        localparam int FROM = column_base(BELOW, column);
        localparam int LOWER = column > 0 ? column_base(BELOW, column - 1) : 0;
        localparam int TO = column_base(HEIGHT, column);

        // untouched bits
        for (genvar index = 0; index < KEPT; index++) begin : g_kept
          assign bits[TO + index] = g_level[level - 1].bits[FROM + 3 * FULL + 2 * HALF + index];
        end

        // sums of this column
        for (genvar index = 0; index < FULL; index++) begin : g_full
          logic [2:0] operand;
          assign operand = g_level[level - 1].bits[FROM + 3 * index +: 3];
          assign bits[TO + KEPT + index] = operand[0] ^ operand[1] ^ operand[2];
        end
        for (genvar index = 0; index < HALF; index++) begin : g_half
          logic [1:0] operand;
          assign operand = g_level[level - 1].bits[FROM + 3 * FULL + 2 * index +: 2];
          assign bits[TO + KEPT + FULL + index] = operand[0] ^ operand[1];
        end

        // carries from the column below
        for (genvar index = 0; index < LOWER_FULL; index++) begin : g_full_carry
          logic [2:0] operand;
          assign operand = g_level[level - 1].bits[LOWER + 3 * index +: 3];
          assign bits[TO + KEPT + FULL + HALF + index] = (operand[0] & operand[1])
                                                       | (operand[2] & (operand[0] ^ operand[1]));
        end
        for (genvar index = 0; index < LOWER_HALF; index++) begin : g_half_carry
          logic [1:0] operand;
          assign operand = g_level[level - 1].bits[LOWER + 3 * LOWER_FULL + 2 * index +: 2];
          assign bits[TO + KEPT + FULL + HALF + LOWER_FULL + index] = operand[0] & operand[1];
        end
      end
    end
  end

  assign bits_out = g_level[LEVELS].bits;

endmodule
