module mvr_packer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    rec_valid,
  input  logic [32*LANES-1:0] rec_data,
  input  logic [2*LANES-1:0]  rec_stripe,
  input  logic [11*LANES-1:0] rec_row,
  input  logic [11*LANES-1:0] rec_column,
  input  logic [2*LANES-1:0]  rec_slot,
  output logic [4*LANES-1:0]  space,
  output logic [63:0]         south_data,
  output logic [1:0]          south_stripe,
  output logic [10:0]         south_row,
  output logic                south_first,
  output logic                south_valid,
  input  logic                south_ready
);

  // queue entry: {first, stripe, row, odd record, even record}
  localparam int ENTRY = 1 + 2 + 11 + 64;
  localparam int LANE_BITS = LANES > 2 ? 2 : 1;

  logic                 running;
  logic [LANES-1:0]     waiting;
  logic [LANES-1:0]     pop;
  logic [ENTRY-1:0]     head [LANES];
  logic [LANE_BITS-1:0] last;
  logic [LANE_BITS-1:0] grant;
  logic                 advance;

  // space reads 0 until the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // pairing and one beat queue per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0]      record;
    logic [1:0]       stripe;
    logic [10:0]      column;
    logic [1:0]       slot;
    logic [31:0]      even [3];
    logic             push;
    logic             first;
    logic [ENTRY-1:0] push_data;
    logic [3:0]       count;

    assign record = rec_data[32 * lane +: 32];
    assign stripe = rec_stripe[2 * lane +: 2];
    assign column = rec_column[11 * lane +: 11];
    assign slot = rec_slot[2 * lane +: 2];

    // an even record waits for the odd one of its row slot
    always_ff @(posedge clk) begin
      if (rec_valid[lane] && !column[0]) begin
        even[slot] <= record;
      end
    end

    assign push = rec_valid[lane] && column[0];
    assign first = column[10:1] == 10'(240 * int'(stripe));
    assign push_data = {first, stripe, rec_row[11 * lane +: 11], record, even[slot]};

    mvr_packer_queue #(
      .WIDTH(ENTRY)
    ) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (push),
      .push_data(push_data),
      .pop      (pop[lane]),
      .head     (head[lane]),
      .count    (count)
    );

    assign waiting[lane] = count != 4'd0;
    assign pop[lane] = advance && grant == LANE_BITS'(lane) && waiting[lane];
    assign space[4 * lane +: 4] = running ? 4'd8 - count : 4'd0;
  end

  // round robin from the lane after the one served last
  always_comb begin
    grant = last;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (waiting[(int'(last) + offset) % LANES]) begin
        grant = LANE_BITS'((int'(last) + offset) % LANES);
      end
    end
  end

  // south port registers
  assign advance = !south_valid || south_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      south_first <= 1'b0;
      south_stripe <= '0;
      south_row <= '0;
      south_data <= '0;
      last <= LANE_BITS'(LANES - 1);
    end else if (advance) begin
      south_valid <= |waiting;
      if (|waiting) begin
        {south_first, south_stripe, south_row, south_data} <= head[grant];
        last <= grant;
      end
    end
  end

endmodule
