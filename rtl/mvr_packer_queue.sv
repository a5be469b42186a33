module mvr_packer_queue #(
  parameter int WIDTH = 76,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       count
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;

  function automatic logic [POINTER-1:0] next(logic [POINTER-1:0] pointer);
    return pointer == POINTER'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next(write_pointer);
      end
      if (pop) begin
        read_pointer <= next(read_pointer);
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // each entry is written through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    mvr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  always_comb begin
    head = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer == POINTER'(index)) begin
        head = entry[index];
      end
    end
  end

  // the room that the lanes reserve at issue keeps the queue from overflowing
  always_ff @(posedge clk) begin
    no_overflow: assert (!(push && !pop && count == 4'(DEPTH)));
    no_underflow: assert (!(pop && count == 4'd0));
  end

endmodule
