module mvr_pass_through_tb;

  localparam int LATENCY = 2;
  localparam int CYCLES = 20000;

  logic         clk_fabric = 1'b0;
  logic [255:0] pass_w_data = '0;
  logic [6:0]   pass_w_tag = '0;
  logic         pass_w_valid = 1'b0;
  logic [255:0] pass_e_data;
  logic [6:0]   pass_e_tag;
  logic         pass_e_valid;
  logic [3:0]   pass_e_credit = '0;
  logic [3:0]   pass_w_credit;

  mvr_pass_through dut (
    .clk_fabric   (clk_fabric),
    .pass_w_data  (pass_w_data),
    .pass_w_tag   (pass_w_tag),
    .pass_w_valid (pass_w_valid),
    .pass_e_data  (pass_e_data),
    .pass_e_tag   (pass_e_tag),
    .pass_e_valid (pass_e_valid),
    .pass_e_credit(pass_e_credit),
    .pass_w_credit(pass_w_credit)
  );

  always #2.5 clk_fabric = ~clk_fabric;

  // inputs of the last LATENCY edges, newest first
  logic [263:0] eastbound [LATENCY];
  logic [3:0]   westbound [LATENCY];
  int           edges;
  int           passed;
  int           failed;
  int           seed;

  always @(posedge clk_fabric) begin
    if (edges >= LATENCY) begin
      if ({pass_e_valid, pass_e_tag, pass_e_data} !== eastbound[LATENCY - 1]
          || pass_w_credit !== westbound[LATENCY - 1]) begin
        failed++;
        if (failed <= 10) begin
          $error("edge %0d: east %h credit %h, expected %h %h", edges, {pass_e_valid, pass_e_tag, pass_e_data},
                 pass_w_credit, eastbound[LATENCY - 1], westbound[LATENCY - 1]);
        end
      end else begin
        passed++;
      end
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      eastbound[stage] = eastbound[stage - 1];
      westbound[stage] = westbound[stage - 1];
    end
    eastbound[0] = {pass_w_valid, pass_w_tag, pass_w_data};
    westbound[0] = pass_e_credit;
    edges++;
  end

  // new inputs between edges, with runs of equal beats and idle cycles
  task automatic drive();
    if ($urandom_range(3) != 0) begin
      pass_w_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      pass_w_tag = 7'($urandom);
    end
    pass_w_valid = 1'($urandom);
    pass_e_credit = 4'($urandom);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // the first beat and credit at the first edge after power-up
    pass_w_data = {8{32'h5a5a_a5a5}};
    pass_w_tag = 7'h55;
    pass_w_valid = 1'b1;
    pass_e_credit = 4'ha;
    repeat (CYCLES) begin
      @(negedge clk_fabric);
      drive();
    end
    @(negedge clk_fabric);

    $display("pass-through: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != edges - LATENCY) begin
      $fatal(1, "pass-through test failed");
    end
    $finish;
  end

endmodule
