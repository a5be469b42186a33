module mvr #(
  parameter int LANES = 4,
  parameter bit LOW_POWER = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,

  input  logic [63:0]  north_ref_data,
  input  logic         north_ref_first,
  input  logic [1:0]   north_ref_pair,
  input  logic         north_ref_valid,
  output logic         north_ref_ready,
  input  logic [63:0]  north_cur_data,
  input  logic         north_cur_cfg,
  input  logic         north_cur_valid,
  output logic         north_cur_ready,

  output logic [63:0]  south_data,
  output logic [1:0]   south_stripe,
  output logic [10:0]  south_row,
  output logic         south_first,
  output logic         south_valid,
  input  logic         south_ready,

  input  logic [255:0] pass_w_data,
  input  logic [6:0]   pass_w_tag,
  input  logic         pass_w_valid,
  output logic [255:0] pass_e_data,
  output logic [6:0]   pass_e_tag,
  output logic         pass_e_valid,
  input  logic [3:0]   pass_e_credit,
  output logic [3:0]   pass_w_credit,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic rst_n;

  mvr_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .rst_sync_n (rst_n)
  );

  // stream ingest
  logic                frame_start;
  logic [10:0]         frame_width;
  logic [10:0]         frame_height;
  logic [7:0]          frame_gain;
  logic [4:0]          frame_shift;
  logic [6:0]          frame_clamp_x;
  logic [6:0]          frame_clamp_y;
  logic [2:0]          frame_bottom_group;
  logic [1:0]          frame_bottom_offset;
  logic [1:0]          frame_pass;
  logic [LANES-1:0]    lane_done;
  logic [11*LANES-1:0] lane_rows_retired;
  logic [LANES-1:0]    ref_pending;
  logic [LANES-1:0]    ref_can_take;
  logic [63:0]         ref_data;
  logic [6:0]          ref_third;
  logic [1:0]          ref_residue;
  logic [2:0]          ref_group;
  logic [1:0]          ref_offset;
  logic [10:0]         ref_lines;
  logic                cur_valid;
  logic                cur_ready;
  logic [1:0]          cur_sram;
  logic [8:0]          cur_address;
  logic [63:0]         cur_data;
  logic                cur_line_end;

  mvr_ingest #(.LANES(LANES), .LOW_POWER(LOW_POWER)) u_ingest (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .north_ref_data    (north_ref_data),
    .north_ref_first   (north_ref_first),
    .north_ref_pair    (north_ref_pair),
    .north_ref_valid   (north_ref_valid),
    .north_ref_ready   (north_ref_ready),
    .north_cur_data    (north_cur_data),
    .north_cur_cfg     (north_cur_cfg),
    .north_cur_valid   (north_cur_valid),
    .north_cur_ready   (north_cur_ready),
    .frame_start       (frame_start),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .frame_gain        (frame_gain),
    .frame_shift       (frame_shift),
    .frame_clamp_x     (frame_clamp_x),
    .frame_clamp_y     (frame_clamp_y),
    .frame_bottom_group  (frame_bottom_group),
    .frame_bottom_offset (frame_bottom_offset),
    .frame_pass        (frame_pass),
    .lane_done         (lane_done),
    .lane_rows_retired (lane_rows_retired),
    .ref_pending       (ref_pending),
    .ref_can_take      (ref_can_take),
    .ref_data          (ref_data),
    .ref_third         (ref_third),
    .ref_residue       (ref_residue),
    .ref_group         (ref_group),
    .ref_offset        (ref_offset),
    .ref_lines         (ref_lines),
    .cur_valid         (cur_valid),
    .cur_ready         (cur_ready),
    .cur_sram          (cur_sram),
    .cur_address       (cur_address),
    .cur_data          (cur_data),
    .cur_line_end      (cur_line_end)
  );

  // current line store
  logic [LANES-1:0]   request_valid;
  logic [3*LANES-1:0] request_enable;
  logic [3*LANES-1:0] request_half;
  logic [8*LANES-1:0] request_word;
  logic [191:0]       store_data;
  logic [10:0]        cur_lines;

  mvr_line_store #(.LANES(LANES), .LOW_POWER(LOW_POWER)) u_line_store (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .write_valid     (cur_valid),
    .write_ready     (cur_ready),
    .write_sram      (cur_sram),
    .write_address   (cur_address),
    .write_data      (cur_data),
    .write_line_end  (cur_line_end),
    .request_valid   (request_valid),
    .request_enable  (request_enable),
    .request_half    (request_half),
    .request_word    (request_word),
    .read_data       (store_data),
    .lines           (cur_lines)
  );

  // update lanes
  logic [4*LANES-1:0]  space;
  logic [LANES-1:0]    record_valid;
  logic [32*LANES-1:0] record_data;
  logic [2*LANES-1:0]  record_stripe;
  logic [11*LANES-1:0] record_row;
  logic [11*LANES-1:0] record_column;
  logic [2*LANES-1:0]  record_slot;

  mvr_lane #(.LANES(LANES), .INDEX(0), .LOW_POWER(LOW_POWER)) u_lane_0 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .frame_gain     (frame_gain),
    .frame_shift    (frame_shift),
    .frame_clamp_x  (frame_clamp_x),
    .frame_clamp_y  (frame_clamp_y),
    .frame_bottom_group  (frame_bottom_group),
    .frame_bottom_offset (frame_bottom_offset),
    .frame_pass     (frame_pass),
    .ref_pending    (ref_pending[0]),
    .ref_can_take   (ref_can_take[0]),
    .ref_data       (ref_data),
    .ref_third      (ref_third),
    .ref_residue    (ref_residue),
    .ref_group      (ref_group),
    .ref_offset     (ref_offset),
    .ref_lines      (ref_lines),
    .request_valid  (request_valid[0]),
    .request_enable (request_enable[2:0]),
    .request_half   (request_half[2:0]),
    .request_word   (request_word[7:0]),
    .store_data     (store_data),
    .cur_lines      (cur_lines),
    .space          (space[3:0]),
    .record_valid   (record_valid[0]),
    .record_data    (record_data[31:0]),
    .record_stripe  (record_stripe[1:0]),
    .record_row     (record_row[10:0]),
    .record_column  (record_column[10:0]),
    .record_slot    (record_slot[1:0]),
    .rows_retired   (lane_rows_retired[10:0]),
    .done           (lane_done[0])
  );

  mvr_lane #(.LANES(LANES), .INDEX(1), .LOW_POWER(LOW_POWER)) u_lane_1 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .frame_gain     (frame_gain),
    .frame_shift    (frame_shift),
    .frame_clamp_x  (frame_clamp_x),
    .frame_clamp_y  (frame_clamp_y),
    .frame_bottom_group  (frame_bottom_group),
    .frame_bottom_offset (frame_bottom_offset),
    .frame_pass     (frame_pass),
    .ref_pending    (ref_pending[1]),
    .ref_can_take   (ref_can_take[1]),
    .ref_data       (ref_data),
    .ref_third      (ref_third),
    .ref_residue    (ref_residue),
    .ref_group      (ref_group),
    .ref_offset     (ref_offset),
    .ref_lines      (ref_lines),
    .request_valid  (request_valid[1]),
    .request_enable (request_enable[5:3]),
    .request_half   (request_half[5:3]),
    .request_word   (request_word[15:8]),
    .store_data     (store_data),
    .cur_lines      (cur_lines),
    .space          (space[7:4]),
    .record_valid   (record_valid[1]),
    .record_data    (record_data[63:32]),
    .record_stripe  (record_stripe[3:2]),
    .record_row     (record_row[21:11]),
    .record_column  (record_column[21:11]),
    .record_slot    (record_slot[3:2]),
    .rows_retired   (lane_rows_retired[21:11]),
    .done           (lane_done[1])
  );

  if (LANES > 2) begin : g_lane_2
    mvr_lane #(.LANES(LANES), .INDEX(2), .LOW_POWER(LOW_POWER)) u_lane_2 (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .frame_start    (frame_start),
      .frame_width    (frame_width),
      .frame_height   (frame_height),
      .frame_gain     (frame_gain),
      .frame_shift    (frame_shift),
      .frame_clamp_x  (frame_clamp_x),
      .frame_clamp_y  (frame_clamp_y),
      .frame_bottom_group  (frame_bottom_group),
      .frame_bottom_offset (frame_bottom_offset),
      .frame_pass     (frame_pass),
      .ref_pending    (ref_pending[2]),
      .ref_can_take   (ref_can_take[2]),
      .ref_data       (ref_data),
      .ref_third      (ref_third),
    .ref_residue    (ref_residue),
      .ref_group      (ref_group),
      .ref_offset     (ref_offset),
      .ref_lines      (ref_lines),
      .request_valid  (request_valid[2]),
      .request_enable (request_enable[8:6]),
      .request_half   (request_half[8:6]),
      .request_word   (request_word[23:16]),
      .store_data     (store_data),
      .cur_lines      (cur_lines),
      .space          (space[11:8]),
      .record_valid   (record_valid[2]),
      .record_data    (record_data[95:64]),
      .record_stripe  (record_stripe[5:4]),
      .record_row     (record_row[32:22]),
      .record_column  (record_column[32:22]),
      .record_slot    (record_slot[5:4]),
      .rows_retired   (lane_rows_retired[32:22]),
      .done           (lane_done[2])
    );
  end

  if (LANES > 3) begin : g_lane_3
    mvr_lane #(.LANES(LANES), .INDEX(3), .LOW_POWER(LOW_POWER)) u_lane_3 (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .frame_start    (frame_start),
      .frame_width    (frame_width),
      .frame_height   (frame_height),
      .frame_gain     (frame_gain),
      .frame_shift    (frame_shift),
      .frame_clamp_x  (frame_clamp_x),
      .frame_clamp_y  (frame_clamp_y),
      .frame_bottom_group  (frame_bottom_group),
      .frame_bottom_offset (frame_bottom_offset),
      .frame_pass     (frame_pass),
      .ref_pending    (ref_pending[3]),
      .ref_can_take   (ref_can_take[3]),
      .ref_data       (ref_data),
      .ref_third      (ref_third),
    .ref_residue    (ref_residue),
      .ref_group      (ref_group),
      .ref_offset     (ref_offset),
      .ref_lines      (ref_lines),
      .request_valid  (request_valid[3]),
      .request_enable (request_enable[11:9]),
      .request_half   (request_half[11:9]),
      .request_word   (request_word[31:24]),
      .store_data     (store_data),
      .cur_lines      (cur_lines),
      .space          (space[15:12]),
      .record_valid   (record_valid[3]),
      .record_data    (record_data[127:96]),
      .record_stripe  (record_stripe[7:6]),
      .record_row     (record_row[43:33]),
      .record_column  (record_column[43:33]),
      .record_slot    (record_slot[7:6]),
      .rows_retired   (lane_rows_retired[43:33]),
      .done           (lane_done[3])
    );
  end

  // output packer
  mvr_packer #(.LANES(LANES)) u_packer (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .rec_valid    (record_valid),
    .rec_data     (record_data),
    .rec_stripe   (record_stripe),
    .rec_row      (record_row),
    .rec_column   (record_column),
    .rec_slot     (record_slot),
    .space        (space),
    .south_data   (south_data),
    .south_stripe (south_stripe),
    .south_row    (south_row),
    .south_first  (south_first),
    .south_valid  (south_valid),
    .scan_en      (scan_en),
    .south_ready  (south_ready)
  );

  // read-return bus and credits across the block
  mvr_pass_through u_pass_through (
    .clk_fabric    (clk_fabric),
    .pass_w_data   (pass_w_data),
    .pass_w_tag    (pass_w_tag),
    .pass_w_valid  (pass_w_valid),
    .pass_e_data   (pass_e_data),
    .pass_e_tag    (pass_e_tag),
    .pass_e_valid  (pass_e_valid),
    .pass_e_credit (pass_e_credit),
    .pass_w_credit (pass_w_credit)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'h0000;

endmodule
