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
  input  logic                south_ready,
  input  logic                scan_en
);

  // Six entries keep a lane at full rate with the south port ready: at its
  // issue decision a lane counts up to four vectors in flight, and the beat
  // of the oldest one can still be queued.
  localparam int DEPTH = 6;

  // At four lanes, lane l only ever takes stripe l, so its beats need no
  // stripe field.
  localparam bit STRIPE_FIELD = LANES < 4;

  // queue entry: {first, stripe, row, odd record, even record}
  localparam int ENTRY = 1 + (STRIPE_FIELD ? 2 : 0) + 11 + 64;
  localparam int LANE_BITS = LANES > 2 ? 2 : 1;

  logic                 running;
  logic [LANES-1:0]     waiting;
  logic [LANES-1:0]     pop;
  logic [77:0]          head [LANES];
  logic [LANE_BITS-1:0] last;
  logic [LANE_BITS-1:0] grant;
  logic                 advance;
  logic                 take;
  logic                 south_clk;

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
    logic [31:0]      partner;
    logic             push;
    logic             first;
    logic [ENTRY-1:0] push_data;
    logic [ENTRY-1:0] queue_head;
    logic [3:0]       count;

    assign record = rec_data[32 * lane +: 32];
    assign column = rec_column[11 * lane +: 11];
    assign slot = rec_slot[2 * lane +: 2];

    if (STRIPE_FIELD) begin : g_stripe
      assign stripe = rec_stripe[2 * lane +: 2];
      assign push_data = {first, stripe, rec_row[11 * lane +: 11], record, partner};
      assign head[lane] = 78'(queue_head);
    end else begin : g_lane_stripe
      assign stripe = 2'(lane);
      assign push_data = {first, rec_row[11 * lane +: 11], record, partner};
      assign head[lane] = {queue_head[ENTRY-1], 2'(lane), queue_head[ENTRY-2:0]};

      always_ff @(posedge clk) begin
        lane_stripe: assert (!(rec_valid[lane] && rec_stripe[2 * lane +: 2] != 2'(lane)));
      end
    end

    // an even record waits for the odd one of its row slot
    for (genvar index = 0; index < 3; index++) begin : g_even
      logic        even_clk;
      logic [31:0] value;

      mvr_clock_gate u_gate (
        .clk         (clk),
        .enable      (rec_valid[lane] && !column[0] && slot == 2'(index)),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
      );

      always_ff @(posedge even_clk) begin
        value <= record;
      end

      assign even[index] = value;
    end

    always_comb begin
      partner = even[0];
      if (slot == 2'd1) begin
        partner = even[1];
      end
      if (slot == 2'd2) begin
        partner = even[2];
      end
    end

    assign push = rec_valid[lane] && column[0];
    assign first = column[10:1] == 10'(240 * int'(stripe));

    mvr_packer_queue #(
      .WIDTH(ENTRY),
      .DEPTH(DEPTH)
    ) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (push),
      .push_data(push_data),
      .pop      (pop[lane]),
      .head     (queue_head),
      .count    (count)
    );

    assign waiting[lane] = count != 4'd0;
    assign pop[lane] = advance && grant == LANE_BITS'(lane) && waiting[lane];
    assign space[4 * lane +: 4] = running ? 4'(DEPTH) - count : 4'd0;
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
  assign take = advance && |waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      last <= LANE_BITS'(LANES - 1);
    end else if (advance) begin
      south_valid <= |waiting;
      if (|waiting) begin
        last <= grant;
      end
    end
  end

  mvr_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk or negedge rst_n) begin
    if (!rst_n) begin
      south_first <= 1'b0;
      south_stripe <= '0;
      south_row <= '0;
      south_data <= '0;
    end else begin
      {south_first, south_stripe, south_row, south_data} <= head[grant];
    end
  end

endmodule
