`timescale 1ns / 1ps

`ifndef MVR_TOP
`define MVR_TOP mvr
`endif

module mvr_scan_tb;
  `include "mvr_scan_chains.svh"

  localparam real Period = 40.0;
  localparam int ErrorLimit = 20;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire north_ref_ready;
  wire north_cur_ready;
  wire [63:0] south_data;
  wire [1:0] south_stripe;
  wire [10:0] south_row;
  wire south_first;
  wire south_valid;
  wire [255:0] pass_e_data;
  wire [6:0] pass_e_tag;
  wire pass_e_valid;
  wire [3:0] pass_w_credit;

  // functional inputs held still, the core reset inactive
  `MVR_TOP dut (
    .clk_core        (clk_core),
    .rst_core_n      (1'b1),
    .clk_fabric      (clk_fabric),
    .north_ref_data  (64'd0),
    .north_ref_first (1'b0),
    .north_ref_pair  (2'd0),
    .north_ref_valid (1'b0),
    .north_ref_ready (north_ref_ready),
    .north_cur_data  (64'd0),
    .north_cur_cfg   (1'b0),
    .north_cur_valid (1'b0),
    .north_cur_ready (north_cur_ready),
    .south_data      (south_data),
    .south_stripe    (south_stripe),
    .south_row       (south_row),
    .south_first     (south_first),
    .south_valid     (south_valid),
    .south_ready     (1'b0),
    .pass_w_data     (256'd0),
    .pass_w_tag      (7'd0),
    .pass_w_valid    (1'b0),
    .pass_e_data     (pass_e_data),
    .pass_e_tag      (pass_e_tag),
    .pass_e_valid    (pass_e_valid),
    .pass_e_credit   (4'd0),
    .pass_w_credit   (pass_w_credit),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // pattern bit of each chain and shift cycle
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(chain) * 32'h9e37_79b9 ^ 32'(cycle) * 32'h85eb_ca6b;
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    return value[7];
  endfunction

  int longest = 0;
  int total = 0;
  int errors = 0;
  int checked [ChainCount];
  int wrong [ChainCount];
  int unknown [ChainCount];

  initial begin
    int cycles;
    for (int k = 0; k < ChainCount; k++) begin
      total += ChainLength[k];
      if (ChainLength[k] > longest) longest = ChainLength[k];
      checked[k] = 0;
      wrong[k] = 0;
      unknown[k] = 0;
    end
    if (total != FlopCount) begin
      $display("ERROR chain lengths add up to %0d, the netlist has %0d scan flops", total, FlopCount);
      errors++;
    end

    // every flop sees the pattern pass, and every chain delivers at least a
    // chain length of it
    cycles = 2 * longest + 16;
    for (int k = 0; k < ChainCount; k++) scan_in[k] = pattern(k, 0);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      #(Period / 2.0);
      clk_core = 1'b1;
      clk_fabric = 1'b1;
      #(Period / 2.0);
      clk_core = 1'b0;
      clk_fabric = 1'b0;

      // after edge e a chain of length L shows the bit shifted in before edge e - L + 1
      for (int k = 0; k < ChainCount; k++) begin
        if (edge_count >= ChainLength[k]) begin
          checked[k]++;
          if ($isunknown(scan_out[k])) begin
            unknown[k]++;
          end else if (scan_out[k] !== pattern(k, edge_count - ChainLength[k])) begin
            wrong[k]++;
          end
          if (errors < ErrorLimit && scan_out[k] !== pattern(k, edge_count - ChainLength[k])) begin
            $display("ERROR chain %0d after %0d edges: scan_out %b, expected %b", k, edge_count,
                     scan_out[k], pattern(k, edge_count - ChainLength[k]));
            errors++;
          end
        end
        scan_in[k] = pattern(k, edge_count);
      end
    end

    for (int k = 0; k < ChainCount; k++) begin
      $display("chain %0d on %s: %0d flops, %0d bits checked, %0d wrong, %0d unknown", k,
               ChainFabric[k] ? "clk_fabric" : "clk_core", ChainLength[k], checked[k], wrong[k],
               unknown[k]);
      if (wrong[k] + unknown[k] > 0) errors++;
    end
    $display("%0d chains, %0d flops, %0d shift cycles at %0.1f ns", ChainCount, total, cycles, Period);
    if (errors > 0) begin
      $error("scan shift failed");
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
