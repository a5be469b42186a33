module mvr_lp (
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

  mvr #(.LANES(4), .LOW_POWER(1)) u_mvr (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_fabric      (clk_fabric),
    .north_ref_data  (north_ref_data),
    .north_ref_first (north_ref_first),
    .north_ref_pair  (north_ref_pair),
    .north_ref_valid (north_ref_valid),
    .north_ref_ready (north_ref_ready),
    .north_cur_data  (north_cur_data),
    .north_cur_cfg   (north_cur_cfg),
    .north_cur_valid (north_cur_valid),
    .north_cur_ready (north_cur_ready),
    .south_data      (south_data),
    .south_stripe    (south_stripe),
    .south_row       (south_row),
    .south_first     (south_first),
    .south_valid     (south_valid),
    .south_ready     (south_ready),
    .pass_w_data     (pass_w_data),
    .pass_w_tag      (pass_w_tag),
    .pass_w_valid    (pass_w_valid),
    .pass_e_data     (pass_e_data),
    .pass_e_tag      (pass_e_tag),
    .pass_e_valid    (pass_e_valid),
    .pass_e_credit   (pass_e_credit),
    .pass_w_credit   (pass_w_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
