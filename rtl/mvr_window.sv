module mvr_window #(
  parameter bit LOW_POWER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,

  input  logic         issue_decide,
  input  logic         issue_next,
  input  logic         issued,
  input  logic [26:0]  first_address,
  input  logic [2:0]   second_enable,
  input  logic [59:0]  later_reads,
  input  logic [2:0]   offset,

  input  logic [6:0]   stripe_third,
  input  logic         write_pending,
  output logic         write_free,
  input  logic [63:0]  write_data,
  input  logic [6:0]   write_third,
  input  logic [1:0]   write_residue,
  input  logic [2:0]   write_group,
  input  logic [1:0]   write_offset,

  output logic [95:0]  first_read,
  output logic [95:0]  second_read,
  output logic [63:0]  third_read
);

  function automatic logic [1:0] residue(input logic [2:0] value);
    return (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

  // The three reads of an issued slot hold the pins in its first three
  // cycles, so a write is free in the fourth and in every cycle of a slot
  // that passes empty.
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

  // a write is only taken where no read holds the pins
  assert property (@(posedge clk) !(take && (load_first || load_second || load_third)));

  // write address of the beat's window word
  logic [4:0] word_third;
  logic [2:0] residue_sum;
  logic [1:0] write_sram;
  logic [8:0] write_address;

  assign word_third = 5'(write_third - stripe_third);
  assign residue_sum = {1'b0, write_residue} + {1'b0, write_offset};
  assign write_sram = residue(residue_sum);
  assign write_address = {write_group, 6'd21 * {4'd0, write_offset} + {1'b0, word_third}
                                       + {5'd0, residue_sum >= 3'd3}};

  // second and third reads, formed in cycles 1 and 2
  logic [5:0] low_first [3];
  logic [5:0] low_second [3];
  logic [1:0] slot_first [3];
  logic [1:0] slot_second [3];
  logic [2:0] line_group;
  logic [2:0] next_group;
  logic [1:0] line_offset;
  logic [1:0] first_residue;
  logic [1:0] third_class_enable;
  logic [8:0] second_address [3];
  logic [8:0] third_address [3];
  logic [2:0] third_enable;
  logic [1:0] skew;
  logic [2:0] rotation_next;

  assign {third_class_enable, first_residue, line_group, next_group, line_offset,
          slot_second[2], slot_second[1], slot_second[0],
          slot_first[2], slot_first[1], slot_first[0],
          low_second[2], low_second[1], low_second[0],
          low_first[2], low_first[1], low_first[0]} = later_reads;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [1:0] class_index;
      logic [2:0] second_group;
      class_index = residue({1'b0, slot_first[b]} + 3'd3 - {1'b0, line_offset});
      second_group = (slot_second[b] < line_offset) ? next_group : line_group;
      second_address[b] = (class_index == 2'd0) ? {next_group, low_first[b]}
                                                : {second_group, low_second[b]};
      third_address[b] = {(class_index == 2'd1) ? next_group : second_group, low_second[b]};
      third_enable[b] = (class_index != 2'd2) && third_class_enable[class_index[0]];
    end
  end

  assign skew = residue({1'b0, line_offset} + {1'b0, first_residue});
  assign rotation_next = {skew == 2'd2, skew == 2'd1, skew == 2'd0};

  // memory pins, the enables straight from registers
  logic [2:0]  enable;
  logic [2:0]  write;
  logic        read_first;
  logic        read_second;
  logic        read_third;
  logic [8:0]  address;
  logic [63:0] data;
  logic [2:0]  rotation [3];
  logic [2:0]  turn_offset [3];

  // the second read's enables come last, since they end the row loop's cycle 0
  logic [2:0] other_enable;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      other_enable[b] = load_first || (load_third && third_enable[b])
                        || (!load_third && take && write_sram == 2'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 3'b000;
      write <= 3'b000;
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_third <= 1'b0;
      for (int b = 0; b < 3; b++) begin
        rotation[b] <= 3'b001;
        turn_offset[b] <= 3'd0;
      end
    end else begin
      read_first <= load_first;
      read_second <= load_second;
      read_third <= load_third;
      for (int b = 0; b < 3; b++) begin
        enable[b] <= load_second ? second_enable[b] : other_enable[b];
        write[b] <= !load_first && !load_second && !load_third && take && write_sram == 2'(b);

        // each memory's and class's selects have a register of their own,
        // since each drives a whole word's multiplexers
        if (load_third) rotation[b] <= rotation_next;
        if (load_third) turn_offset[b] <= offset;
      end
    end
  end

  // Clocks of the low-power part. The write registers load on a take, the
  // captures in the three cycles after the reads of an issued slot, the
  // second read's words at the ends of its cycles 2 and 3 (the first read's
  // words, then its own) and the first read's at the end of cycle 3. The
  // stage registers take all three in the next cycle 0.
  logic write_clk;
  logic capture_clk;
  logic second_clk;
  logic first_clk;

  if (LOW_POWER) begin : g_gates
    mvr_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    mvr_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (issued && phase != 2'd0),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    mvr_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (issued && phase[1]),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    mvr_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (issued && phase == 2'd3),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );
  end else begin : g_free
    assign write_clk = clk;
    assign capture_clk = clk;
    assign second_clk = clk;
    assign first_clk = clk;
  end

  // the write's address and data only count in the cycle after a take
  always_ff @(posedge write_clk) begin
    address <= write_address;
    data <= write_data;
  end

  // memories and read registers; the first read's address comes last, as it
  // ends the row loop's cycle 0
  logic [8:0]  later_address [3];
  logic [63:0] sram_out [3];
  logic [63:0] captured [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      later_address[b] = read_second ? second_address[b] : read_third ? third_address[b] : address;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_sram
    mvr_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (enable[b]),
      .write      (write[b]),
      .address    (read_first ? first_address[9*b +: 9] : later_address[b]),
      .write_data (data),
      .read_data  (sram_out[b])
    );

    always_ff @(posedge capture_clk) begin
      captured[b] <= sram_out[b];
    end
  end

  // Only four pixels of a word reach the patch, those from the patch's first
  // column on, turned so that pixel offset + i lands at place i by shifts of
  // four, two and one pixels. The words are then put in the order of their
  // residue class.
  logic [55:0] by_four [3];
  logic [39:0] by_two [3];
  logic [31:0] turned [3];
  logic [31:0] by_class [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      by_four[b] = turn_offset[b][2] ? {captured[b][23:0], captured[b][63:32]} : captured[b][55:0];
      by_two[b] = turn_offset[b][1] ? by_four[b][55:16] : by_four[b][39:0];
      turned[b] = turn_offset[b][0] ? by_two[b][39:8] : by_two[b][31:0];
    end
    for (int q = 0; q < 3; q++) begin
      by_class[q] = '0;
      for (int s = 0; s < 3; s++) begin
        if (rotation[q][s]) by_class[q] = turned[(q + s) % 3];
      end
    end
  end

  always_ff @(posedge second_clk) begin
    second_read <= {by_class[2], by_class[1], by_class[0]};
  end

  always_ff @(posedge first_clk) begin
    first_read <= second_read;
  end

  assign third_read = {by_class[1], by_class[0]};

endmodule
