module mvr_pass_through (
  input  logic         clk_fabric,
  input  logic [255:0] pass_w_data,
  input  logic [6:0]   pass_w_tag,
  input  logic         pass_w_valid,
  output logic [255:0] pass_e_data,
  output logic [6:0]   pass_e_tag,
  output logic         pass_e_valid,
  input  logic [3:0]   pass_e_credit,
  output logic [3:0]   pass_w_credit
);

  // Stage 0 of each direction is the one nearer its input edge. Neither has
  // a reset or an enable, so every beat and credit is passed on, reset or not.
  logic [263:0] eastbound [2];
  logic [3:0]   westbound [2];

  always_ff @(posedge clk_fabric) begin
    eastbound[0] <= {pass_w_valid, pass_w_tag, pass_w_data};
    eastbound[1] <= eastbound[0];
    westbound[0] <= pass_e_credit;
    westbound[1] <= westbound[0];
  end

  assign {pass_e_valid, pass_e_tag, pass_e_data} = eastbound[1];
  assign pass_w_credit = westbound[1];

endmodule
