module mvr_ingest #(
  parameter int LANES = 4,
  parameter bit LOW_POWER = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [63:0]           north_ref_data,
  input  logic                  north_ref_first,
  input  logic [1:0]            north_ref_pair,
  input  logic                  north_ref_valid,
  output logic                  north_ref_ready,
  input  logic [63:0]           north_cur_data,
  input  logic                  north_cur_cfg,
  input  logic                  north_cur_valid,
  output logic                  north_cur_ready,

  output logic                  frame_start,
  output logic [10:0]           frame_width,
  output logic [10:0]           frame_height,
  output logic [7:0]            frame_gain,
  output logic [4:0]            frame_shift,
  output logic [6:0]            frame_clamp_x,
  output logic [6:0]            frame_clamp_y,
  output logic [2:0]            frame_bottom_group,
  output logic [1:0]            frame_bottom_offset,
  output logic [1:0]            frame_pass,

  input  logic [LANES-1:0]      lane_done,
  input  logic [11*LANES-1:0]   lane_rows_retired,

  output logic [LANES-1:0]      ref_pending,
  input  logic [LANES-1:0]      ref_can_take,
  output logic [63:0]           ref_data,
  output logic [6:0]            ref_third,
  output logic [1:0]            ref_residue,
  output logic [2:0]            ref_group,
  output logic [1:0]            ref_offset,
  output logic [10:0]           ref_lines,

  output logic                  cur_valid,
  input  logic                  cur_ready,
  output logic [1:0]            cur_sram,
  output logic [8:0]            cur_address,
  output logic [63:0]           cur_data,
  output logic                  cur_line_end
);

  localparam logic [1:0] SEEK = 2'd0;
  localparam logic [1:0] HEAD = 2'd1;
  localparam logic [1:0] FRAME = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // skid buffers at the north ports
  logic        ref_admit;
  logic        ref_head_valid;
  logic [66:0] ref_head;
  logic        ref_pop;
  logic        cur_admit;
  logic        cur_head_valid;
  logic [64:0] cur_head;
  logic        cur_pop;

  mvr_skid #(.WIDTH(67)) u_ref_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (north_ref_valid),
    .in_data   ({north_ref_pair, north_ref_first, north_ref_data}),
    .in_ready  (north_ref_ready),
    .admit     (ref_admit),
    .out_valid (ref_head_valid),
    .out_data  (ref_head),
    .out_pop   (ref_pop)
  );

  mvr_skid #(.WIDTH(65)) u_cur_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (north_cur_valid),
    .in_data   ({north_cur_cfg, north_cur_data}),
    .in_ready  (north_cur_ready),
    .admit     (cur_admit),
    .out_valid (cur_head_valid),
    .out_data  (cur_head),
    .out_pop   (cur_pop)
  );

  logic        ref_head_first;
  logic [1:0]  ref_head_pair;
  logic        cur_head_cfg;
  logic [63:0] cur_head_data;

  assign ref_head_first = ref_head[64];
  assign ref_head_pair = ref_head[66:65];
  assign cur_head_cfg = cur_head[64];
  assign cur_head_data = cur_head[63:0];

  // configuration decode with limits
  logic [10:0] decoded_width;
  logic [10:0] decoded_height;
  logic [6:0]  decoded_clamp_x;
  logic [6:0]  decoded_clamp_y;
  logic [10:0] rounded_width;

  assign rounded_width = {cur_head_data[10:3], 3'b000};
  assign decoded_width = (rounded_width == 11'd0) ? 11'd8
                       : (rounded_width > 11'd1920) ? 11'd1920 : rounded_width;
  assign decoded_height = (cur_head_data[26:16] == 11'd0) ? 11'd1
                        : (cur_head_data[26:16] > 11'd1080) ? 11'd1080 : cur_head_data[26:16];
  assign decoded_clamp_x = (cur_head_data[54:48] > 7'd96) ? 7'd96 : cur_head_data[54:48];
  assign decoded_clamp_y = (cur_head_data[62:56] > 7'd64) ? 7'd64 : cur_head_data[62:56];

  // pairing of the two frame starts
  logic       ref_in_frame;
  logic       cur_in_frame;
  logic       frame_busy;
  logic       pair_ready;
  logic [1:0] pair_distance;
  logic       start;
  logic       drop_cur;
  logic       drop_ref;

  assign pair_ready = !ref_in_frame && !cur_in_frame && !frame_busy
                      && ref_head_valid && ref_head_first && cur_head_valid && cur_head_cfg;
  assign pair_distance = ref_head_pair - cur_head_data[29:28];
  assign drop_ref = pair_ready && pair_distance == 2'd3;

  // last beat of a line and last line of the frame, kept with the shadow copy
  logic [7:0]  last_beat;
  logic [10:0] last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_beat <= 8'd0;
      last_line <= 11'd0;
    end else if (start) begin
      last_beat <= decoded_width[10:3] - 8'd1;
      last_line <= decoded_height - 11'd1;
    end
  end

  // shadow configuration; the window slot of the last line follows from its
  // residues by 8 and by 3 over the next two cycles, and the lanes take all
  // of it with frame_start
  logic        frame_residue;
  logic        frame_slot;
  logic [2:0]  last_octet;
  logic [1:0]  last_residue;
  logic [4:0]  last_slot;

  always_comb begin
    last_slot = 5'd0;
    for (int l = 0; l < 24; l++) begin
      if (last_octet == 3'(l % 8) && last_residue == 2'(l % 3)) last_slot = 5'(l);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width <= 11'd8;
      frame_height <= 11'd1;
      frame_gain <= 8'd0;
      frame_shift <= 5'd0;
      frame_clamp_x <= 7'd0;
      frame_clamp_y <= 7'd0;
      frame_bottom_group <= 3'd0;
      frame_bottom_offset <= 2'd0;
      frame_residue <= 1'b0;
      frame_slot <= 1'b0;
      frame_start <= 1'b0;
      last_octet <= 3'd0;
      last_residue <= 2'd0;
    end else begin
      frame_residue <= start;
      frame_slot <= frame_residue;
      frame_start <= frame_slot;
      if (frame_residue) begin
        last_octet <= last_line[2:0];
        last_residue <= 2'(last_line % 11'd3);
      end
      if (frame_slot) begin
        frame_bottom_group <= 3'(last_slot / 5'd3);
        frame_bottom_offset <= last_residue;
      end
      if (start) begin
        frame_width <= decoded_width;
        frame_height <= decoded_height;
        frame_gain <= cur_head_data[39:32];
        frame_shift <= cur_head_data[44:40];
        frame_clamp_x <= decoded_clamp_x;
        frame_clamp_y <= decoded_clamp_y;
      end
    end
  end

  // passes at fewer than four lanes
  // The pass comes with each copy's configuration beat, since a counted pass
  // would slip for good after a core reset or a dropped copy. A copy whose
  // pass is beyond the frame's last is dropped like a frame out of step.
  if (LANES < 4) begin : g_passes
    logic [1:0] pass;
    logic [2:0] stripes;
    logic [1:0] last_pass;
    logic       pass_in_range;

    assign pass = cur_head_data[31:30];
    assign stripes = (decoded_width > 11'd1440) ? 3'd4
                   : (decoded_width > 11'd960) ? 3'd3
                   : (decoded_width > 11'd480) ? 3'd2 : 3'd1;
    assign last_pass = (stripes > 3'(LANES)) ? 2'd1 : 2'd0;
    assign pass_in_range = pass <= last_pass;

    assign start = pair_ready && pair_distance == 2'd0 && pass_in_range;
    assign drop_cur = pair_ready && (pair_distance == 2'd1 || pair_distance == 2'd2
                                     || (pair_distance == 2'd0 && !pass_in_range));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_pass <= 2'd0;
      end else if (start) begin
        frame_pass <= pass;
      end
    end
  end else begin : g_one_pass
    assign start = pair_ready && pair_distance == 2'd0;
    assign drop_cur = pair_ready && (pair_distance == 2'd1 || pair_distance == 2'd2);
    assign frame_pass = 2'd0;
  end

  // frame retirement
  function automatic logic all_retired(input logic [11*LANES-1:0] retired,
                                       input logic [10:0] line);
    logic clear;
    clear = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (retired[11*l +: 11] < line) clear = 1'b0;
    end
    return clear;
  endfunction

  logic [3:0]          settle;
  logic [11*LANES-1:0] lane_retired;

  // the lanes take a few cycles to load a new frame, so their reports are
  // ignored until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      settle <= 4'd0;
      lane_retired <= '0;
    end else begin
      if (start) begin
        frame_busy <= 1'b1;
        settle <= 4'd10;
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end else if (&lane_done) begin
        frame_busy <= 1'b0;
      end
      lane_retired <= (start || settle != 4'd0) ? '0 : lane_rows_retired;
    end
  end

  // Port admission: a marker beat stops admission until the pairing has
  // decided, and the last beat of a frame stops it until the frame retires.
  // Whether the next beat ends a line or the frame is kept in registers, so
  // that a port's valid only enables loads.
  logic [1:0]  ref_port;
  logic [1:0]  ref_port_next;
  logic [7:0]  ref_port_beat;
  logic [10:0] ref_port_line;
  logic        ref_port_wrap;
  logic        ref_port_last;
  logic [1:0]  cur_port;
  logic [1:0]  cur_port_next;
  logic [7:0]  cur_port_beat;
  logic [10:0] cur_port_line;
  logic        cur_port_wrap;
  logic        cur_port_last;
  logic        ref_push;
  logic        cur_push;
  logic        ref_one_beat;
  logic [7:0]  decoded_last_beat;

  assign ref_push = north_ref_valid && north_ref_ready;
  assign cur_push = north_cur_valid && north_cur_ready;
  assign ref_one_beat = decoded_width == 11'd8 && decoded_height == 11'd1;
  assign decoded_last_beat = decoded_width[10:3] - 8'd1;

  always_comb begin
    ref_port_next = ref_port;
    case (ref_port)
      SEEK: if (ref_push && north_ref_first) ref_port_next = HEAD;
      HEAD: begin
        if (start) ref_port_next = ref_one_beat ? DONE : FRAME;
        else if (drop_ref) ref_port_next = SEEK;
      end
      FRAME: if (ref_push && ref_port_last) ref_port_next = DONE;
      default: if (!frame_busy) ref_port_next = SEEK;
    endcase
  end

  always_comb begin
    cur_port_next = cur_port;
    case (cur_port)
      SEEK: if (cur_push && north_cur_cfg) cur_port_next = HEAD;
      HEAD: begin
        if (start) cur_port_next = FRAME;
        else if (drop_cur) cur_port_next = SEEK;
      end
      FRAME: if (cur_push && cur_port_last) cur_port_next = DONE;
      default: if (!frame_busy) cur_port_next = SEEK;
    endcase
  end

  assign ref_admit = ref_port_next == SEEK || ref_port_next == FRAME;
  assign cur_admit = cur_port_next == SEEK || cur_port_next == FRAME;

  // position after the next beat, from registers alone
  logic [7:0]  ref_beat_after;
  logic [10:0] ref_line_after;
  logic [7:0]  cur_beat_after;
  logic [10:0] cur_line_after;

  assign ref_beat_after = ref_port_wrap ? 8'd0 : ref_port_beat + 8'd1;
  assign ref_line_after = ref_port_line + {10'd0, ref_port_wrap};
  assign cur_beat_after = cur_port_wrap ? 8'd0 : cur_port_beat + 8'd1;
  assign cur_line_after = cur_port_line + {10'd0, cur_port_wrap};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_port <= SEEK;
      cur_port <= SEEK;
      ref_port_beat <= 8'd0;
      ref_port_line <= 11'd0;
      ref_port_wrap <= 1'b0;
      ref_port_last <= 1'b0;
      cur_port_beat <= 8'd0;
      cur_port_line <= 11'd0;
      cur_port_wrap <= 1'b0;
      cur_port_last <= 1'b0;
    end else begin
      ref_port <= ref_port_next;
      cur_port <= cur_port_next;

      // the first reference beat is beat 0 of its frame, so admission goes on
      // from beat 1
      if (start) begin
        if (decoded_width == 11'd8) begin
          ref_port_beat <= 8'd0;
          ref_port_line <= 11'd1;
          ref_port_wrap <= 1'b1;
          ref_port_last <= decoded_height == 11'd2;
        end else begin
          ref_port_beat <= 8'd1;
          ref_port_line <= 11'd0;
          ref_port_wrap <= decoded_last_beat == 8'd1;
          ref_port_last <= decoded_last_beat == 8'd1 && decoded_height == 11'd1;
        end
      end else if (ref_push && ref_port == FRAME) begin
        ref_port_beat <= ref_beat_after;
        ref_port_line <= ref_line_after;
        ref_port_wrap <= ref_beat_after == last_beat;
        ref_port_last <= ref_beat_after == last_beat && ref_line_after == last_line;
      end

      if (start) begin
        cur_port_beat <= 8'd0;
        cur_port_line <= 11'd0;
        cur_port_wrap <= decoded_width == 11'd8;
        cur_port_last <= decoded_width == 11'd8 && decoded_height == 11'd1;
      end else if (cur_push && cur_port == FRAME) begin
        cur_port_beat <= cur_beat_after;
        cur_port_line <= cur_line_after;
        cur_port_wrap <= cur_beat_after == last_beat;
        cur_port_last <= cur_beat_after == last_beat && cur_line_after == last_line;
      end
    end
  end

  // reference beats to the lanes' windows
  logic             ref_valid;
  logic             ref_done;
  logic [LANES-1:0] ref_take;
  logic [LANES-1:0] ref_left;
  logic [LANES-1:0] ref_mask;
  logic             ref_line_end;
  logic             ref_line_end_next;
  logic             ref_frame_end;
  logic             ref_gate;
  logic             ref_load;
  logic [7:0]       ref_next_beat;
  logic [6:0]       ref_next_third;
  logic [1:0]       ref_next_residue;
  logic [10:0]      ref_next_line;
  logic [2:0]       ref_next_group;
  logic [1:0]       ref_next_offset;

  assign ref_take = ref_pending & ref_can_take;
  assign ref_left = ref_pending & ~ref_take;
  assign ref_done = ref_valid && ref_left == '0;

  // A reference line replaces the one 24 lines above it, which rows up to 15
  // lines above it may still read. The test is registered for the line being
  // loaded and the one after it, since either can be current next cycle.
  logic ref_clear;
  logic ref_clear_after;
  logic ref_line_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_clear <= 1'b0;
      ref_clear_after <= 1'b0;
      ref_line_moved <= 1'b0;
    end else begin
      ref_clear <= all_retired(lane_retired, ref_next_line - 11'd14);
      ref_clear_after <= all_retired(lane_retired, ref_next_line - 11'd13);
      ref_line_moved <= ref_load && ref_line_end_next;
    end
  end

  assign ref_gate = ref_next_line < 11'd24 || (ref_line_moved ? ref_clear_after : ref_clear);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [9:0] first_word;
      first_word = 10'(60 * l) + 10'(60 * LANES) * {8'd0, frame_pass};
      ref_mask[l] = {2'b00, ref_next_beat} + 10'd2 >= first_word
                    && {2'b00, ref_next_beat} <= first_word + 10'd61
                    && {first_word[8:0], 3'b000} < {1'b0, frame_width};
    end
  end

  assign ref_line_end_next = ref_next_beat == last_beat;
  assign ref_frame_end = ref_line_end_next && ref_next_line == last_line;
  assign ref_load = ref_in_frame && ref_head_valid && (!ref_valid || ref_done) && ref_gate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_in_frame <= 1'b0;
      ref_valid <= 1'b0;
      ref_pending <= '0;
      ref_next_beat <= 8'd0;
      ref_next_third <= 7'd0;
      ref_next_residue <= 2'd2;
      ref_next_line <= 11'd0;
      ref_next_group <= 3'd0;
      ref_next_offset <= 2'd0;
      ref_lines <= 11'd0;
    end else begin
      if (frame_start) begin
        ref_in_frame <= 1'b1;
      end else if (ref_load && ref_frame_end) begin
        ref_in_frame <= 1'b0;
      end

      ref_valid <= ref_load || (ref_valid && !ref_done);
      ref_pending <= ref_load ? ref_mask : ref_left;

      // the window word of a beat is its index plus two, less a multiple of 60,
      // so its quotient and residue by three are counted here once for all lanes
      if (start) begin
        ref_next_beat <= 8'd0;
        ref_next_third <= 7'd0;
        ref_next_residue <= 2'd2;
        ref_next_line <= 11'd0;
        ref_next_group <= 3'd0;
        ref_next_offset <= 2'd0;
      end else if (ref_load) begin
        ref_next_beat <= ref_line_end_next ? 8'd0 : ref_next_beat + 8'd1;
        if (ref_line_end_next) begin
          ref_next_third <= 7'd0;
          ref_next_residue <= 2'd2;
        end else if (ref_next_residue == 2'd2) begin
          ref_next_third <= ref_next_third + 7'd1;
          ref_next_residue <= 2'd0;
        end else begin
          ref_next_residue <= ref_next_residue + 2'd1;
        end
        if (ref_line_end_next) begin
          ref_next_line <= ref_next_line + 11'd1;
          ref_next_offset <= (ref_next_offset == 2'd2) ? 2'd0 : ref_next_offset + 2'd1;
          if (ref_next_offset == 2'd2) begin
            ref_next_group <= ref_next_group + 3'd1;
          end
        end
      end

      if (start) begin
        ref_lines <= 11'd0;
      end else if (ref_done && ref_line_end) begin
        ref_lines <= ref_lines + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_load) begin
      ref_data <= ref_head[63:0];
      ref_third <= ref_next_third;
      ref_residue <= ref_next_residue;
      ref_group <= ref_next_group;
      ref_offset <= ref_next_offset;
      ref_line_end <= ref_line_end_next;
    end
  end

  // current beats to the line store
  logic [7:0]  cur_next_beat;
  logic [10:0] cur_next_line;
  logic [2:0]  cur_line_mod6;
  logic        cur_gate;
  logic        cur_frame_end;

  // a current line replaces the one six lines above it, which rows up to five
  // lines above it may still read
  logic cur_clear;
  logic cur_clear_after;
  logic cur_line_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_clear <= 1'b0;
      cur_clear_after <= 1'b0;
      cur_line_moved <= 1'b0;
    end else begin
      cur_clear <= all_retired(lane_retired, cur_next_line - 11'd4);
      cur_clear_after <= all_retired(lane_retired, cur_next_line - 11'd3);
      cur_line_moved <= cur_valid && cur_ready && cur_line_end;
    end
  end

  assign cur_gate = cur_next_line < 11'd6 || (cur_line_moved ? cur_clear_after : cur_clear);
  assign cur_valid = cur_in_frame && cur_head_valid && cur_gate;
  assign cur_sram = (cur_line_mod6 >= 3'd3) ? 2'(cur_line_mod6 - 3'd3) : cur_line_mod6[1:0];
  assign cur_address = {cur_line_mod6 >= 3'd3, cur_next_beat};
  assign cur_data = cur_head_data;
  assign cur_line_end = cur_next_beat == last_beat;
  assign cur_frame_end = cur_line_end && cur_next_line == last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_in_frame <= 1'b0;
      cur_next_beat <= 8'd0;
      cur_next_line <= 11'd0;
      cur_line_mod6 <= 3'd0;
    end else begin
      if (frame_start) begin
        cur_in_frame <= 1'b1;
      end else if (cur_valid && cur_ready && cur_frame_end) begin
        cur_in_frame <= 1'b0;
      end

      if (start) begin
        cur_next_beat <= 8'd0;
        cur_next_line <= 11'd0;
        cur_line_mod6 <= 3'd0;
      end else if (cur_valid && cur_ready) begin
        cur_next_beat <= cur_line_end ? 8'd0 : cur_next_beat + 8'd1;
        if (cur_line_end) begin
          cur_next_line <= cur_next_line + 11'd1;
          cur_line_mod6 <= (cur_line_mod6 == 3'd5) ? 3'd0 : cur_line_mod6 + 3'd1;
        end
      end
    end
  end

  // skid heads: beats ahead of a frame start are dropped, and a dropped
  // marker beat restarts the search
  assign ref_pop = ref_in_frame ? ref_load
                 : (ref_head_valid && ((!frame_busy && !ref_head_first) || drop_ref));
  assign cur_pop = cur_in_frame ? (cur_valid && cur_ready)
                 : (cur_head_valid && ((!frame_busy && !cur_head_cfg) || drop_cur || start));

endmodule
