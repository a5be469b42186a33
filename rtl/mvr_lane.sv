module mvr_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0,
  parameter bit LOW_POWER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic [10:0]  frame_width,
  input  logic [10:0]  frame_height,
  input  logic [7:0]   frame_gain,
  input  logic [4:0]   frame_shift,
  input  logic [6:0]   frame_clamp_x,
  input  logic [6:0]   frame_clamp_y,
  input  logic [2:0]   frame_bottom_group,
  input  logic [1:0]   frame_bottom_offset,
  input  logic [1:0]   frame_pass,

  input  logic         ref_pending,
  output logic         ref_can_take,
  input  logic [63:0]  ref_data,
  input  logic [6:0]   ref_third,
  input  logic [1:0]   ref_residue,
  input  logic [2:0]   ref_group,
  input  logic [1:0]   ref_offset,
  input  logic [10:0]  ref_lines,

  output logic         request_valid,
  output logic [2:0]   request_enable,
  output logic [2:0]   request_half,
  output logic [7:0]   request_word,
  input  logic [191:0] store_data,
  input  logic [10:0]  cur_lines,

  input  logic [3:0]   space,
  output logic         record_valid,
  output logic [31:0]  record_data,
  output logic [1:0]   record_stripe,
  output logic [10:0]  record_row,
  output logic [10:0]  record_column,
  output logic [1:0]   record_slot,

  output logic [10:0]  rows_retired,
  output logic         done
);

  // frame settings of the lane, loaded at the frame start
  logic [2:0]  stripe_next;
  logic [11:0] start_next;
  logic [10:0] beyond_next;
  logic [8:0]  width_next;

  assign stripe_next = 3'(frame_pass * 3'(LANES) + 3'(INDEX));
  assign start_next = 12'd480 * {9'd0, stripe_next};
  assign beyond_next = frame_width - start_next[10:0];
  assign width_next = (beyond_next > 11'd480) ? 9'd480 : beyond_next[8:0];

  logic        config_clk;
  logic [10:0] width;
  logic [10:0] height;
  logic [7:0]  gain;
  logic [4:0]  shift;
  logic [6:0]  clamp_x;
  logic [6:0]  clamp_y;
  logic [1:0]  stripe;
  logic [6:0]  stripe_third;
  logic [10:0] stripe_span;
  logic [10:0] stripe_start;
  logic [8:0]  stripe_width;
  logic [8:0]  stagger;
  logic [2:0]  bottom_group;
  logic [1:0]  bottom_offset;

  mvr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= 11'd8;
      height <= 11'd1;
      gain <= 8'd0;
      shift <= 5'd0;
      clamp_x <= 7'd0;
      clamp_y <= 7'd0;
      stripe <= 2'd0;
      stripe_third <= 7'd0;
      stripe_span <= 11'd0;
      stripe_start <= 11'd0;
      stripe_width <= 9'd0;
      bottom_group <= 3'd0;
      bottom_offset <= 2'd0;
    end else begin
      width <= frame_width;
      height <= frame_height;
      gain <= frame_gain;
      shift <= frame_shift;
      clamp_x <= frame_clamp_x;
      clamp_y <= frame_clamp_y;
      stripe <= stripe_next[1:0];
      stripe_third <= 7'd20 * {4'd0, stripe_next};
      stripe_span <= beyond_next - 11'd1;
      stripe_start <= start_next[10:0];
      stripe_width <= width_next;
      bottom_group <= frame_bottom_group;
      bottom_offset <= frame_bottom_offset;
    end
  end

  // a third of a row, a little under, for the stagger of row starts
  assign stagger = {2'b00, stripe_width[8:2]} + {4'd0, stripe_width[8:4]}
                   + {6'd0, stripe_width[8:6]};

  // slot counters, never stopped
  logic [1:0] phase;
  logic [1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      slot <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      end
    end
  end

  // the rows and the datapath stop between frames
  logic running;
  logic lane_clk;

  mvr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (running || frame_start),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // vectors in flight against the packer's free entries; a record leaves the
  // count one cycle after the packer has taken it
  logic       issue_decide;
  logic [2:0] in_flight;
  logic       record_sent;
  logic       room;

  assign room = {1'b0, in_flight} < space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= record_valid;
      in_flight <= in_flight + {2'b00, issue_decide} - {2'b00, record_sent};
    end
  end

  // window
  logic         issue_next;
  logic         issued;
  logic [26:0]  first_address;
  logic [2:0]   second_enable;
  logic [59:0]  later_reads;
  logic [2:0]   read_offset;
  logic [95:0]  first_read;
  logic [95:0]  second_read;
  logic [63:0]  third_read;

  mvr_window #(.LOW_POWER(LOW_POWER)) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .issue_decide   (issue_decide),
    .issue_next     (issue_next),
    .issued         (issued),
    .first_address  (first_address),
    .second_enable  (second_enable),
    .later_reads    (later_reads),
    .stripe_third   (stripe_third),
    .write_pending  (ref_pending),
    .write_free     (ref_can_take),
    .write_data     (ref_data),
    .write_third    (ref_third),
    .write_residue  (ref_residue),
    .write_group    (ref_group),
    .write_offset   (ref_offset),
    .offset         (read_offset),
    .first_read     (first_read),
    .second_read    (second_read),
    .third_read     (third_read)
  );

  // row control
  logic         in_valid;
  logic [14:0]  in_tag;
  logic [127:0] in_patch;
  logic [71:0]  in_current;
  logic [7:0]   in_vx;
  logic [7:0]   in_vy;
  logic         out_valid;
  logic [14:0]  out_tag;
  logic [7:0]   out_vx;
  logic [7:0]   out_vy;
  logic [15:0]  out_residual;
  logic [10:0]  out_row;
  logic [10:0]  row_retired_count;

  mvr_lane_control #(.INDEX(INDEX), .LOW_POWER(LOW_POWER)) u_control (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .slot           (slot),
    .frame_start    (frame_start),
    .has_stripe     (start_next < {1'b0, frame_width}),
    .stripe         (stripe),
    .stripe_span    (stripe_span),
    .stripe_start   (stripe_start),
    .stripe_width   (stripe_width),
    .stagger        (stagger),
    .width          (width),
    .height         (height),
    .bottom_group   (bottom_group),
    .bottom_offset  (bottom_offset),
    .ref_lines      (ref_lines),
    .cur_lines      (cur_lines),
    .room           (room),
    .issue_decide   (issue_decide),
    .issue_next     (issue_next),
    .issued         (issued),
    .first_address  (first_address),
    .second_enable  (second_enable),
    .later_reads    (later_reads),
    .read_offset    (read_offset),
    .first_read     (first_read),
    .second_read    (second_read),
    .third_read     (third_read),
    .request_valid  (request_valid),
    .request_enable (request_enable),
    .request_half   (request_half),
    .request_word   (request_word),
    .store_data     (store_data),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .in_patch       (in_patch),
    .in_current     (in_current),
    .in_vx          (in_vx),
    .in_vy          (in_vy),
    .out_valid      (out_valid),
    .out_first      (out_tag[14]),
    .out_last       (out_tag[13]),
    .out_slot       (out_tag[12:11]),
    .out_vx         (out_vx),
    .out_vy         (out_vy),
    .retired_valid  (record_valid),
    .retired_slot   (record_slot),
    .retired_vector (record_data[15:0]),
    .record_row     (out_row),
    .running        (running),
    .rows_retired   (row_retired_count)
  );

  mvr_lane_datapath #(.TAG_WIDTH(15), .LOW_POWER(LOW_POWER)) u_datapath (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .in_patch     (in_patch),
    .in_current   (in_current),
    .in_vx        (in_vx),
    .in_vy        (in_vy),
    .gain         (gain),
    .shift        (shift),
    .clamp_x      (clamp_x),
    .clamp_y      (clamp_y),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_vx       (out_vx),
    .out_vy       (out_vy),
    .out_residual (out_residual)
  );

  // records to the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= out_valid;
    end
  end

  // the low-power part loads the record only with a vector
  logic record_clk;

  if (LOW_POWER) begin : g_record_gate
    mvr_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (out_valid),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );
  end else begin : g_record_free
    assign record_clk = clk;
  end

  always_ff @(posedge record_clk) begin
    record_data <= {out_residual, out_vy, out_vx};
    record_row <= out_row;
    record_column <= out_tag[10:0];
    record_slot <= out_tag[12:11];
  end

  // a lane without a stripe in this frame holds no line
  assign rows_retired = running ? row_retired_count : height;
  assign record_stripe = stripe;
  assign done = !running && in_flight == 3'd0;

endmodule
