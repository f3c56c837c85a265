// One level of the compaction shift network
module sgu_slice_shift_level #(
  parameter int SHIFT = 1,
  parameter int DISTANCE_BIT = 0,
  parameter int DISTANCE_BITS = 6
) (
  input  logic [63:0]                    in_valid,
  input  logic [63:0][7:0]               in_data,
  input  logic [63:0][DISTANCE_BITS-1:0] in_distance,
  output logic [63:0]                    out_valid,
  output logic [63:0][7:0]               out_data,
  output logic [63:0][DISTANCE_BITS-1:0] out_distance
);

  // Take the lane SHIFT above when its distance has this bit set
  for (genvar p = 0; p < 64; p++) begin : g_lane
    logic stay;
    logic move;

    assign stay = in_valid[p] & ~in_distance[p][DISTANCE_BIT];

    if (p + SHIFT < 64) begin : g_source
      assign move = in_valid[p+SHIFT] & in_distance[p+SHIFT][DISTANCE_BIT];
      assign out_data[p] = move ? in_data[p+SHIFT] : in_data[p];
      assign out_distance[p] = move ? in_distance[p+SHIFT] : in_distance[p];
    end else begin : g_edge
      assign move = 1'b0;
      assign out_data[p] = in_data[p];
      assign out_distance[p] = in_distance[p];
    end

    assign out_valid[p] = stay | move;
  end

endmodule
