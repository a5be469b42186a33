module mvr_packer_queue #(
  parameter int WIDTH = 78
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       count
);

  logic [WIDTH-1:0] entry [8];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head = entry[read_pointer];

  // the room that the lanes reserve at issue keeps the queue from overflowing
  no_overflow: assert property (@(posedge clk) !(push && !pop && count == 4'd8));
  no_underflow: assert property (@(posedge clk) !(pop && count == 4'd0));

endmodule
