module mvr_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   phase,

  input  logic         issue_decide,
  input  logic         issue_next,
  input  logic         issued,
  input  logic [26:0]  first_address,
  input  logic [2:0]   second_enable,
  input  logic [26:0]  second_address,
  input  logic [2:0]   third_enable,
  input  logic [26:0]  third_address,

  input  logic [1:0]   stripe,
  input  logic         write_pending,
  output logic         write_free,
  input  logic [63:0]  write_data,
  input  logic [7:0]   write_beat,
  input  logic [2:0]   write_group,
  input  logic [1:0]   write_offset,

  input  logic [2:0]   rotation,
  input  logic [2:0]   offset,
  output logic [95:0]  first_read,
  output logic [95:0]  second_read,
  output logic [63:0]  third_read
);

  // The three reads of an issued slot leave the pins to themselves in its
  // first three cycles, so a write is free in the fourth and in every cycle of
  // a slot that passes empty.
  logic take;
  logic load_first;
  logic load_second;
  logic load_third;

  assign load_first = phase == 2'd3 && issue_next;
  assign load_second = phase == 2'd0 && issued;
  assign load_third = phase == 2'd1 && issued;
  assign take = write_pending && write_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_free <= 1'b0;
    end else begin
      case (phase)
        2'd0: write_free <= !issued;
        2'd1: write_free <= 1'b1;
        2'd2: write_free <= !issue_decide;
        default: write_free <= !issue_next;
      endcase
    end
  end

  // window word of the beat and its place in the skewed mapping
  logic [5:0] word;
  logic [6:0] skewed;
  logic [1:0] write_sram;
  logic [8:0] write_address;

  assign word = 6'({2'b00, write_beat} + 10'd2 - 10'd60 * {8'd0, stripe});
  assign skewed = {1'b0, word} + {5'd0, write_offset};
  assign write_sram = 2'(skewed % 7'd3);
  assign write_address = {write_group, 6'(7'd21 * {5'd0, write_offset} + skewed / 7'd3)};

  // memory pins, enables straight from registers
  logic [2:0]  enable;
  logic [2:0]  write;
  logic        read_first;
  logic [8:0]  address [3];
  logic [63:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 3'b000;
      write <= 3'b000;
      read_first <= 1'b0;
    end else begin
      read_first <= load_first;
      for (int b = 0; b < 3; b++) begin
        if (load_first) begin
          enable[b] <= 1'b1;
          write[b] <= 1'b0;
        end else if (load_second) begin
          enable[b] <= second_enable[b];
          write[b] <= 1'b0;
        end else if (load_third) begin
          enable[b] <= third_enable[b];
          write[b] <= 1'b0;
        end else begin
          enable[b] <= take && write_sram == 2'(b);
          write[b] <= take && write_sram == 2'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (load_second) begin
        address[b] <= second_address[9*b +: 9];
      end else if (load_third) begin
        address[b] <= third_address[9*b +: 9];
      end else begin
        address[b] <= write_address;
      end
    end
    if (take) begin
      data <= write_data;
    end
  end

  // memories and read registers: the first read of a vector is addressed
  // straight from cycle 0, the others from registers
  logic [63:0] sram_out [3];
  logic [63:0] captured [3];

  for (genvar b = 0; b < 3; b++) begin : g_sram
    mvr_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (enable[b]),
      .write      (write[b]),
      .address    (read_first ? first_address[9*b +: 9] : address[b]),
      .write_data (data),
      .read_data  (sram_out[b])
    );

    always_ff @(posedge clk) begin
      captured[b] <= sram_out[b];
    end
  end

  // Only four pixels of a word reach the patch, those from the patch's first
  // column on, turned so that pixel offset + i lands at place i. The words are
  // then put in the order of their residue class.
  logic [31:0] turned [3];
  logic [31:0] by_class [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 4; i++) begin
        turned[b][8*i +: 8] = captured[b][8 * ((int'(offset) + i) % 8) +: 8];
      end
    end
    for (int q = 0; q < 3; q++) begin
      by_class[q] = '0;
      for (int s = 0; s < 3; s++) begin
        if (rotation[s]) by_class[q] = turned[(q + s) % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    second_read <= {by_class[2], by_class[1], by_class[0]};
    first_read <= second_read;
  end

  assign third_read = {by_class[1], by_class[0]};

endmodule
