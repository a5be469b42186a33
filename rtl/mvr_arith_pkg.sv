package mvr_arith_pkg;

  localparam int MAX_COLUMNS = 40;

  // bits per column of a carry-save bit matrix, column 0 is the least significant
  typedef logic [MAX_COLUMNS-1:0][7:0] profile_t;

  function automatic int total_bits(profile_t profile);
    int count;
    count = 0;
    for (int column = 0; column < MAX_COLUMNS; column++) begin
      count += int'(profile[column]);
    end
    return count;
  endfunction

  function automatic int column_base(profile_t profile, int column);
    int base;
    base = 0;
    for (int lower = 0; lower < column; lower++) begin
      base += int'(profile[lower]);
    end
    return base;
  endfunction

  function automatic int tallest(profile_t profile);
    int height;
    height = 0;
    for (int column = 0; column < MAX_COLUMNS; column++) begin
      if (int'(profile[column]) > height) begin
        height = int'(profile[column]);
      end
    end
    return height;
  endfunction

  // column heights 2, 3, 4, 6, 9, 13, 19, 28, 42, 63 of the Dadda sequence
  function automatic int dadda_height(int step);
    int height;
    height = 2;
    for (int index = 0; index < step; index++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int dadda_steps(profile_t profile);
    int step;
    step = 0;
    while (dadda_height(step) < tallest(profile)) begin
      step++;
    end
    return step;
  endfunction

  // A target of 0 puts a full adder on every three bits of a column.
  // Otherwise the fewest adders bring each column down to the target.
  function automatic int adders(profile_t profile, int width, int target, int column, bit half);
    int carries;
    int full_count;
    int half_count;
    int excess;
    carries = 0;
    full_count = 0;
    half_count = 0;
    for (int index = 0; index <= column && index < width; index++) begin
      if (target == 0) begin
        full_count = int'(profile[index]) / 3;
        half_count = 0;
      end else begin
        excess = int'(profile[index]) + carries - target;
        full_count = excess > 0 ? excess / 2 : 0;
        half_count = excess > 0 ? excess % 2 : 0;
      end
      carries = full_count + half_count;
    end
    return half ? half_count : full_count;
  endfunction

  function automatic profile_t next_profile(profile_t profile, int width, int target);
    profile_t result;
    int carries;
    int full_count;
    int half_count;
    result = '0;
    carries = 0;
    for (int column = 0; column < width; column++) begin
      full_count = adders(profile, width, target, column, 1'b0);
      half_count = adders(profile, width, target, column, 1'b1);
      result[column] = 8'(int'(profile[column]) - 2 * full_count - half_count + carries);
      carries = full_count + half_count;
    end
    return result;
  endfunction

  // targets of the levels: first_levels greedy levels, or down to two bits when it is 0
  function automatic int level_target(profile_t profile, int first_levels, int level);
    if (first_levels > 0) begin
      return 0;
    end
    return dadda_height(dadda_steps(profile) - 1 - level);
  endfunction

  function automatic int level_count(profile_t profile, int first_levels);
    return first_levels > 0 ? first_levels : dadda_steps(profile);
  endfunction

  function automatic profile_t level_profile(profile_t profile, int width, int first_levels, int level);
    profile_t result;
    result = profile;
    for (int index = 0; index < level; index++) begin
      result = next_profile(result, width, level_target(profile, first_levels, index));
    end
    return result;
  endfunction

  function automatic profile_t reduced_profile(profile_t profile, int width, int first_levels);
    return level_profile(profile, width, first_levels, level_count(profile, first_levels));
  endfunction

  // radix-4 Booth digit of the bit window {b(2k+1), b(2k), b(2k-1)}, as {negate, twice, once}
  function automatic logic [2:0] booth_digit(logic [2:0] window);
    return {window[2], window[2] ? window[1:0] == 2'b00 : window[1:0] == 2'b11, window[1] ^ window[0]};
  endfunction

endpackage
