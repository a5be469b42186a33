module mvr_line_store #(
  parameter int LANES = 4,
  parameter bit LOW_POWER = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 frame_start,

  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [1:0]           write_sram,
  input  logic [8:0]           write_address,
  input  logic [63:0]          write_data,
  input  logic                 write_line_end,

  input  logic [LANES-1:0]     request_valid,
  input  logic [3*LANES-1:0]   request_enable,
  input  logic [3*LANES-1:0]   request_half,
  input  logic [8*LANES-1:0]   request_word,

  output logic [191:0]         read_data,
  output logic [10:0]          lines
);

  // write queue
  logic [1:0]  queue_count;
  logic [75:0] queue [2];
  logic        queue_push;
  logic        queue_pop;
  logic [75:0] queue_in;

  assign queue_in = {write_line_end, write_sram, write_address, write_data};
  assign queue_push = write_valid && write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      write_ready <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      write_ready <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop} < 2'd2;
    end
  end

  assert property (@(posedge clk) !(queue_push && queue_count == 2'd2));

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue[0] <= (queue_count == 2'd2) ? queue[1] : queue_in;
    end else if (queue_push && queue_count == 2'd0) begin
      queue[0] <= queue_in;
    end
    if (queue_push && (queue_count == 2'd2 || (queue_count == 2'd1 && !queue_pop))) begin
      queue[1] <= queue_in;
    end
  end

  // read slots: lane l's reads are sampled at the end of cycles of phase
  // l + 3, its request having reached here a cycle earlier
  logic [1:0] phase;
  logic [1:0] lane;
  logic       read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign lane = phase + 2'd2;
  assign read = {1'b0, lane} < 3'(LANES) && request_valid[lane];
  assign queue_pop = !read && queue_count != 2'd0;

  // memory pins, all from registers
  logic [2:0]  enable;
  logic [2:0]  write;
  logic [8:0]  address [3];
  logic [63:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 3'b000;
      write <= 3'b000;
      lines <= 11'd0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        enable[b] <= read ? request_enable[3*lane + b]
                          : queue_pop && queue[0][74:73] == 2'(b);
        write[b] <= !read && queue_pop && queue[0][74:73] == 2'(b);
      end
      if (frame_start) begin
        lines <= 11'd0;
      end else if (queue_pop && queue[0][75]) begin
        lines <= lines + 11'd1;
      end
    end
  end

  // The low-power part clocks the read registers only in the cycle after a
  // read's memory cycle, which is when the lane that asked takes them.
  logic read_clk;

  if (LOW_POWER) begin : g_gates
    logic [1:0] read_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_delay <= 2'b00;
      end else begin
        read_delay <= {read_delay[0], read};
      end
    end

    mvr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_delay[1]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );
  end else begin : g_free
    assign read_clk = clk;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      address[b] <= read ? {request_half[3*lane + b], request_word[8*lane +: 8]}
                         : queue[0][72:64];
    end
    data <= queue[0][63:0];
  end

  // memories and their read registers
  logic [63:0] sram_out [3];

  for (genvar b = 0; b < 3; b++) begin : g_sram
    mvr_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (enable[b]),
      .write      (write[b]),
      .address    (address[b]),
      .write_data (data),
      .read_data  (sram_out[b])
    );

    always_ff @(posedge read_clk) begin
      read_data[64*b +: 64] <= sram_out[b];
    end
  end

endmodule
