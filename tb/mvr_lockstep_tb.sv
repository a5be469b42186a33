`timescale 1ns / 1ps

module mvr_lockstep_tb;
  import mvr_tb_pkg::*;

  localparam int FabricEdges = 4000;
  localparam int IdleStart = 100;
  localparam int QuietCycles = 3000;

  real period_ns = 7.692;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;

  logic [63:0] north_ref_data;
  logic north_ref_first;
  logic [1:0] north_ref_pair;
  logic north_ref_valid;
  logic north_ref_ready;
  logic [63:0] north_cur_data;
  logic north_cur_cfg;
  logic north_cur_valid;
  logic north_cur_ready;
  logic [63:0] south_data;
  logic [1:0] south_stripe;
  logic [10:0] south_row;
  logic south_first;
  logic south_valid;
  logic south_ready = 1'b0;
  logic [255:0] pass_w_data;
  logic [6:0] pass_w_tag;
  logic pass_w_valid = 1'b0;
  logic [255:0] pass_e_data;
  logic [6:0] pass_e_tag;
  logic pass_e_valid;
  logic [3:0] pass_e_credit = 4'h0;
  logic [3:0] pass_w_credit;
  logic [15:0] scan_out;

  mvr_lockstep dut (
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
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // clocks as in the locked bench
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.113;
    forever #2.5 clk_fabric = ~clk_fabric;
  end

  always @(negedge clk_core) core_cycle++;

  function automatic logic [255:0] fresh_data(longint index);
    logic [255:0] data;
    for (int i = 0; i < 4; i++) data[64 * i +: 64] = draw(40, 4 * index + i);
    return data;
  endfunction

  // the locked bench's sources, idle with junk on their data when no frame
  // is planned
  int ref_frame;
  int ref_beat;
  int cur_frame;
  int cur_beat;
  logic ref_idle;
  logic cur_idle;

  mvr_source #(.CURRENT(1'b0)) ref_source (
    .clk           (clk_core),
    .hold          (1'b0),
    .flush         (1'b0),
    .offer_percent (100),
    .data          (north_ref_data),
    .mark          (north_ref_first),
    .pair          (north_ref_pair),
    .valid         (north_ref_valid),
    .ready         (north_ref_ready),
    .frame_id      (ref_frame),
    .beat_index    (ref_beat),
    .idle          (ref_idle)
  );

  mvr_source #(.CURRENT(1'b1)) cur_source (
    .clk           (clk_core),
    .hold          (1'b0),
    .flush         (1'b0),
    .offer_percent (100),
    .data          (north_cur_data),
    .mark          (north_cur_cfg),
    .pair          (),
    .valid         (north_cur_valid),
    .ready         (north_cur_ready),
    .frame_id      (cur_frame),
    .beat_index    (cur_beat),
    .idle          (cur_idle)
  );

  // south ready at random, or always as in the locked runs
  bit ready_random = 1'b1;
  longint south_beats = 0;

  always @(posedge clk_core) begin
    if (south_valid === 1'b1 && south_ready) south_beats++;
    south_ready <= ready_random ? draw(41, core_cycle) % 2 == 1 : 1'b1;
  end

  // data and tag change on every edge, beat or not. valid stays low for the
  // first edges after power-up and then comes in bursts between long gaps, so
  // that a stage held while valid is low would keep stale or unknown values
  longint edges = 0;
  longint idle_changes = 0;
  longint beats = 0;
  longint checked = 0;
  logic [267:0] sent_once;
  logic [267:0] sent_twice;
  logic [255:0] previous_data;

  initial begin
    pass_w_data = fresh_data(-1);
    pass_w_tag = 7'h2a;
  end

  always @(posedge clk_fabric) begin
    logic [63:0] pick;
    logic [267:0] shown;
    bit burst;

    // the reference keeps the interface's two-edge latency
    shown = {pass_w_credit, pass_e_valid, pass_e_tag, pass_e_data};
    if (edges >= 2) begin
      checked++;
      if (shown !== sent_twice)
        fail($sformatf("mvr pass-through shows %h, expected %h", shown, sent_twice));
    end
    sent_twice = sent_once;
    sent_once = {pass_e_credit, pass_w_valid, pass_w_tag, pass_w_data};
    if (!pass_w_valid && edges > 0 && pass_w_data !== previous_data) idle_changes++;
    previous_data = pass_w_data;
    if (pass_w_valid) beats++;
    edges++;

    pick = draw(42, edges);
    burst = edges >= IdleStart && (edges / 64) % 2 == 1;
    pass_w_valid <= burst && pick[0];
    pass_w_data <= fresh_data(edges);
    pass_w_tag <= pick[14:8];
    pass_e_credit <= pick[7:4];
  end

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(period_ns / 8.0);
  endtask

  task automatic power_up();
    #0.1;
    rst_core_n = 1'b0;
    step(10);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    step(1);
  endtask

  // L2: the pass-through with data and tag changing while valid is low,
  // from power-up on and through a core reset
  task automatic run_pass_idle();
    power_up();
    while (edges < FabricEdges / 2) step(1);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    step(20);
    rst_core_n = 1'b1;
    while (edges < FabricEdges) step(1);
    if (idle_changes < FabricEdges / 4) fail("pass_w_data seldom changed while pass_w_valid was low");
  endtask

  // The locked run passes_drop at two lanes. It sends frames as pass copies
  // with the pass in bits 31:30, which the four-lane part ignores, so that
  // every copy is a frame of its own there. The locked bench at four lanes
  // builds these copies against pair numbers of its own and stops in the
  // first frame, so its order is rebuilt here as at two lanes.
  int last_pair_sent = 3;

  function automatic int two_lane_passes(int width);
    return (stripe_count(width) + 1) / 2;
  endfunction

  function automatic int frame(int width, int height, int gain, int shift, int clamp_x,
                               int clamp_y, int salt, int motion_x, int motion_y);
    int id;
    id = new_frame(make_cfg(width, height, 0, gain, shift, clamp_x, clamp_y), 0);
    fill_frame(id, salt, motion_x, motion_y, 1'b0, 2);
    return id;
  endfunction

  function automatic void make_copies(int id, int first_pair);
    frame_first_copy[id] = frame_count;
    frame_copy_count[id] = two_lane_passes(frame_width[id]);
    for (int pass = 0; pass < frame_copy_count[id]; pass++)
      void'(copy_frame(id, first_pair + pass, pass));
    last_pair_sent = (first_pair + frame_copy_count[id] - 1) % 4;
  endfunction

  function automatic void send(int id);
    make_copies(id, last_pair_sent + 1);
    for (int k = 0; k < frame_copy_count[id]; k++) begin
      ref_plan.push_back(frame_first_copy[id] + k);
      cur_plan.push_back(frame_first_copy[id] + k);
    end
  endfunction

  function automatic void send_three(int salt);
    send(frame(1920, 4, 3, 19, 96, 64, salt, 13, -6));
    send(frame(968, 4, 5, 20, 96, 64, salt + 1, -9, 7));
    send(frame(1440, 4, 3, 19, 48, 32, salt + 2, 6, 11));
  endfunction

  task automatic run_passes_drop();
    int skipped;
    int single;
    int extra;
    longint wanted;
    skipped = frame(1920, 6, 3, 19, 96, 64, 111, -10, 5);
    single = frame(960, 6, 3, 19, 96, 64, 112, 7, 12);
    make_copies(skipped, 0);
    cur_plan.push_back(frame_first_copy[skipped]);
    cur_plan.push_back(frame_first_copy[skipped] + 1);
    ref_plan.push_back(frame_first_copy[skipped] + 1);
    send_three(113);
    make_copies(single, last_pair_sent + 1);
    extra = copy_frame(single, last_pair_sent + 1, 1);
    last_pair_sent = (last_pair_sent + 1) % 4;
    ref_plan.push_back(frame_first_copy[single]);
    ref_plan.push_back(extra);
    cur_plan.push_back(frame_first_copy[single]);
    cur_plan.push_back(extra);
    send_three(116);

    // at four lanes the pairing rule drops the skipped frame's pass-0 copy,
    // and every other copy runs all its stripes
    wanted = 0;
    foreach (cur_plan[i])
      if (i > 0) wanted += frame_beats(cur_plan[i]) * 4;
    ready_random = 1'b0;
    power_up();
    while (!(ref_idle && cur_idle && south_beats >= wanted) && core_cycle < 400_000) step(1);
    step(QuietCycles);
    $display("south beats %0d, expected %0d", south_beats, wanted);
    if (south_beats != wanted) fail($sformatf("%0d south beats, expected %0d", south_beats, wanted));
  endtask

  // Lane 2 with vectors about 7.5 lines up from line 9 down, where the
  // patch starts 8 lines above the pixel and still inside the frame. The
  // other runs reach that step only next to the top edge.
  task automatic run_upward();
    int id;
    longint wanted;
    id = frame(1440, 24, 255, 16, 96, 64, 121, 0, -60);
    ref_plan.push_back(id);
    cur_plan.push_back(id);
    wanted = frame_beats(id) * 4;
    ready_random = 1'b0;
    power_up();
    while (!(ref_idle && cur_idle && south_beats >= wanted) && core_cycle < 200_000) step(1);
    step(QuietCycles);
    $display("south beats %0d, expected %0d", south_beats, wanted);
    if (south_beats != wanted) fail($sformatf("%0d south beats, expected %0d", south_beats, wanted));
  endtask

  initial begin
    string name;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", name)) name = "pass_idle";
    test_name = name;
    $display("test %s clk_core %0.3f ns", name, period_ns);

    case (name)
      "pass_idle": run_pass_idle();
      "passes_drop": run_passes_drop();
      "upward": run_upward();
      default: fail({"unknown test ", name});
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    $display("clk_fabric edges %0d, beats %0d, data changes with valid low %0d, edges checked %0d",
             edges, beats, idle_changes, checked);
    if (error_count > 0) begin
      $display("BENCH FAIL %s: %0d errors", name, error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
