module mvr_tree_rows
  import mvr_arith_pkg::*;
#(
  parameter int WIDTH = 30,
  parameter profile_t PROFILE = '0
) (
  input  logic [total_bits(PROFILE)-1:0] bits_in,
  output logic [WIDTH-1:0]               first,
  output logic [WIDTH-1:0]               second
);

  // a matrix of at most two bits per column, as two words for the adder
  for (genvar column = 0; column < WIDTH; column++) begin : g_column
    localparam int BASE = column_base(PROFILE, column);
    localparam int HEIGHT = int'(PROFILE[column]);

    if (HEIGHT > 0) begin : g_first
      assign first[column] = bits_in[BASE];
    end else begin : g_first_empty
      assign first[column] = 1'b0;
    end
    if (HEIGHT > 1) begin : g_second
      assign second[column] = bits_in[BASE + 1];
    end else begin : g_second_empty
      assign second[column] = 1'b0;
    end
  end

endmodule
