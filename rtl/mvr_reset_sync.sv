module mvr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // in shift mode the port drives the core reset directly, so that the tester
  // controls it
  assign rst_sync_n = scan_en ? rst_n : stages[1];

endmodule
