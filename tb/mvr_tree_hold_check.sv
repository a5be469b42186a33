`timescale 1ns / 1ps

module mvr_tree_hold_check #(
  parameter int PARTIAL_WIDTH = 1
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     partial_enable,
  input logic                     sum_enable,
  input logic [PARTIAL_WIDTH-1:0] partial_next,
  input logic [PARTIAL_WIDTH-1:0] partial,
  input logic [29:0]              sum_next,
  input logic [29:0]              sum
);

  // The tree's two stages are clocked only in a vector's three cycles. In
  // every other cycle the value that an ungated stage would load must equal
  // the value it holds. Each stage is checked from its first load after a
  // reset, since a reset in mid-vector leaves a stage loaded that the next
  // stage never took.
  logic partial_armed;
  logic sum_armed;
  longint partial_checked;
  longint sum_checked;
  longint failures;

  initial begin
    partial_checked = 0;
    sum_checked = 0;
    failures = 0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_armed <= 1'b0;
      sum_armed <= 1'b0;
    end else begin
      if (partial_enable) partial_armed <= 1'b1;
      if (sum_enable) sum_armed <= 1'b1;
    end
  end

  // sampled mid-cycle, clear of the loads at the rising edge; the first few
  // failures are reported and the rest counted
  always @(negedge clk) begin
    if (rst_n === 1'b1 && partial_armed && partial_enable === 1'b0) begin
      partial_checked++;
      if (partial_next !== partial) begin
        failures++;
        if (failures <= 5)
          $error("TREE HOLD FAIL %m: partial would load %h while its gate holds %h", partial_next, partial);
      end
    end
    if (rst_n === 1'b1 && sum_armed && sum_enable === 1'b0) begin
      sum_checked++;
      if (sum_next !== sum) begin
        failures++;
        if (failures <= 5)
          $error("TREE HOLD FAIL %m: sum would load %h while its gate holds %h", sum_next, sum);
      end
    end
  end

  final begin
    $display("TREE HOLD %m: %0d partial and %0d sum cycles checked with the gate closed, %0d failed",
             partial_checked, sum_checked, failures);
  end

endmodule

bind mvr_lane_datapath mvr_tree_hold_check #(
  .PARTIAL_WIDTH ($bits(u_dot.partial))
) u_tree_hold (
  .clk            (clk),
  .rst_n          (rst_n),
  .partial_enable (u_dot.partial_enable),
  .sum_enable     (u_dot.sum_enable),
  .partial_next   (u_dot.partial_next),
  .partial        (u_dot.partial),
  .sum_next       (u_dot.first_row + u_dot.second_row),
  .sum            (u_dot.sum)
);
