`timescale 1ns / 1ps

module mvr_lockstep (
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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // outputs of the low-power part
  logic         lp_north_ref_ready;
  logic         lp_north_cur_ready;
  logic [63:0]  lp_south_data;
  logic [1:0]   lp_south_stripe;
  logic [10:0]  lp_south_row;
  logic         lp_south_first;
  logic         lp_south_valid;
  logic [255:0] lp_pass_e_data;
  logic [6:0]   lp_pass_e_tag;
  logic         lp_pass_e_valid;
  logic [3:0]   lp_pass_w_credit;
  logic [15:0]  lp_scan_out;

  // the released function drives the bench
  mvr #(.LANES(4), .LOW_POWER(0)) u_reference (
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

  mvr_lp u_low_power (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_fabric      (clk_fabric),
    .north_ref_data  (north_ref_data),
    .north_ref_first (north_ref_first),
    .north_ref_pair  (north_ref_pair),
    .north_ref_valid (north_ref_valid),
    .north_ref_ready (lp_north_ref_ready),
    .north_cur_data  (north_cur_data),
    .north_cur_cfg   (north_cur_cfg),
    .north_cur_valid (north_cur_valid),
    .north_cur_ready (lp_north_cur_ready),
    .south_data      (lp_south_data),
    .south_stripe    (lp_south_stripe),
    .south_row       (lp_south_row),
    .south_first     (lp_south_first),
    .south_valid     (lp_south_valid),
    .south_ready     (south_ready),
    .pass_w_data     (pass_w_data),
    .pass_w_tag      (pass_w_tag),
    .pass_w_valid    (pass_w_valid),
    .pass_e_data     (lp_pass_e_data),
    .pass_e_tag      (lp_pass_e_tag),
    .pass_e_valid    (lp_pass_e_valid),
    .pass_e_credit   (pass_e_credit),
    .pass_w_credit   (lp_pass_w_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (lp_scan_out)
  );

  string test_name = "";
  longint core_edges = 0;
  longint fabric_edges = 0;
  longint data_compares = 0;
  bit failed = 1'b0;

  // +fault=PORT inverts bit 0 of the low-power part's PORT in its first
  // comparison from edge +fault_edge=N of the port's clock on, to show that
  // the comparison fails
  string fault_port = "";
  longint fault_edge = 0;
  bit fault_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault_port));
    void'($value$plusargs("fault_edge=%d", fault_edge));
  end

  function automatic string show(logic [255:0] value, int width);
    string text;
    text = $sformatf("%0d'h", width);
    for (int i = (width - 1) / 4; i >= 0; i--) text = {text, $sformatf("%h", value[4 * i +: 4])};
    return text;
  endfunction

  task automatic compare(string port, string clock, longint edge_count, int width,
                         logic [255:0] reference, logic [255:0] low_power);
    if (port == fault_port && !fault_done && edge_count >= fault_edge) begin
      low_power[0] = ~low_power[0];
      fault_done = 1'b1;
      $display("fault: bit 0 of mvr_lp's %s inverted at %s edge %0d", port, clock, edge_count);
    end
    if (reference !== low_power) begin
      failed = 1'b1;
      $display("LOCKSTEP FAIL %s: %s differs at %s edge %0d (%t): mvr %s, mvr_lp %s", test_name,
               port, clock, edge_count, $realtime, show(reference, width), show(low_power, width));
      $fatal(1, "lockstep mismatch");
    end
  endtask

  // values held up to each rising edge, unknowns included. the south port's
  // data and sideband are free while south_valid is low
  always @(posedge clk_core) begin
    core_edges++;
    compare("north_ref_ready", "clk_core", core_edges, 1, north_ref_ready, lp_north_ref_ready);
    compare("north_cur_ready", "clk_core", core_edges, 1, north_cur_ready, lp_north_cur_ready);
    compare("south_valid", "clk_core", core_edges, 1, south_valid, lp_south_valid);
    if (south_valid !== 1'b0) begin
      data_compares++;
      compare("south_data", "clk_core", core_edges, 64, south_data, lp_south_data);
      compare("south_stripe", "clk_core", core_edges, 2, south_stripe, lp_south_stripe);
      compare("south_row", "clk_core", core_edges, 11, south_row, lp_south_row);
      compare("south_first", "clk_core", core_edges, 1, south_first, lp_south_first);
    end
    compare("scan_out", "clk_core", core_edges, 16, scan_out, lp_scan_out);
  end

  // the pass-through from power-up on, whatever its valid
  always @(posedge clk_fabric) begin
    fabric_edges++;
    compare("pass_e_valid", "clk_fabric", fabric_edges, 1, pass_e_valid, lp_pass_e_valid);
    compare("pass_e_tag", "clk_fabric", fabric_edges, 7, pass_e_tag, lp_pass_e_tag);
    compare("pass_e_data", "clk_fabric", fabric_edges, 256, pass_e_data, lp_pass_e_data);
    compare("pass_w_credit", "clk_fabric", fabric_edges, 4, pass_w_credit, lp_pass_w_credit);
  end

  final begin
    if (!failed && core_edges > 0 && fabric_edges > 0)
      $display("LOCKSTEP PASS %s: %0d clk_core and %0d clk_fabric edges compared, south data in %0d cycles",
               test_name, core_edges, fabric_edges, data_compares);
  end

endmodule
