module mvr_skid #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             admit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;
  logic [1:0]       count;
  logic [1:0]       count_next;

  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign count = {1'b0, out_valid} + {1'b0, tail_valid};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // head and tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      out_valid <= count_next != 2'd0;
      tail_valid <= count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || pop) begin
      out_data <= tail_valid ? tail_data : in_data;
    end
    if (push && (tail_valid || (out_valid && !pop))) begin
      tail_data <= in_data;
    end
  end

  // ready is a register, so the port sees no path from its own valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= admit && count_next != 2'd2;
    end
  end

endmodule
