// Top two of four by magnitude
module sgu_slice_top_two #(
  parameter int WIDTH = 7
) (
  input  logic [3:0][WIDTH-1:0] magnitude,
  input  logic [3:0]            nonzero,
  output logic [3:0]            keep,
  output logic [3:0]            position,
  output logic                  dense
);

  logic [3:0][2:0] beaten;
  logic            wins_01;
  logic            wins_02;
  logic            wins_03;
  logic            wins_12;
  logic            wins_13;
  logic            wins_23;

  // Compare every pair, the lower position wins a tie
  sgu_slice_at_least #(.WIDTH(WIDTH)) u_compare_01 (.a(magnitude[0]), .b(magnitude[1]), .at_least(wins_01));
  sgu_slice_at_least #(.WIDTH(WIDTH)) u_compare_02 (.a(magnitude[0]), .b(magnitude[2]), .at_least(wins_02));
  sgu_slice_at_least #(.WIDTH(WIDTH)) u_compare_03 (.a(magnitude[0]), .b(magnitude[3]), .at_least(wins_03));
  sgu_slice_at_least #(.WIDTH(WIDTH)) u_compare_12 (.a(magnitude[1]), .b(magnitude[2]), .at_least(wins_12));
  sgu_slice_at_least #(.WIDTH(WIDTH)) u_compare_13 (.a(magnitude[1]), .b(magnitude[3]), .at_least(wins_13));
  sgu_slice_at_least #(.WIDTH(WIDTH)) u_compare_23 (.a(magnitude[2]), .b(magnitude[3]), .at_least(wins_23));

  // List who beats each element
  assign beaten[0] = {~wins_03, ~wins_02, ~wins_01};
  assign beaten[1] = {~wins_13, ~wins_12, wins_01};
  assign beaten[2] = {~wins_23, wins_12, wins_02};
  assign beaten[3] = {wins_23, wins_13, wins_03};

  // Keep an element that at most one other element beats
  for (genvar k = 0; k < 4; k++) begin : g_keep
    assign keep[k] = ~((beaten[k][0] & beaten[k][1]) | (beaten[k][0] & beaten[k][2]) | (beaten[k][1] & beaten[k][2]));
  end

  // Encode the lower kept position, then the upper one
  assign position[1:0] = keep[0] ? 2'd0 : (keep[1] ? 2'd1 : 2'd2);
  assign position[3:2] = keep[3] ? 2'd3 : (keep[2] ? 2'd2 : 2'd1);

  // Flag three or four nonzero elements
  assign dense = (nonzero[0] & nonzero[1] & nonzero[2]) | (nonzero[0] & nonzero[1] & nonzero[3]) | (nonzero[0] & nonzero[2] & nonzero[3]) | (nonzero[1] & nonzero[2] & nonzero[3]);

endmodule
