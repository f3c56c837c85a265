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
  assign wins_01 = magnitude[0] >= magnitude[1];
  assign wins_02 = magnitude[0] >= magnitude[2];
  assign wins_03 = magnitude[0] >= magnitude[3];
  assign wins_12 = magnitude[1] >= magnitude[2];
  assign wins_13 = magnitude[1] >= magnitude[3];
  assign wins_23 = magnitude[2] >= magnitude[3];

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
