// Compaction shifts of 8, 16 and 32 lanes
module sgu_slice_shift_high
  import sgu_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  line_info_t       in_info,
  input  logic [511:0]     in_data,
  input  logic [63:0]      in_lanes,
  input  line_index_t      in_index,
  input  logic [63:0][2:0] in_distance,
  output logic             out_valid,
  output line_info_t       out_info,
  output logic [511:0]     out_data,
  output line_index_t      out_index
);

  logic [3:0][63:0]      level_valid;
  logic [3:0][511:0]     level_data;
  logic [3:0][63:0][2:0] level_distance;
  logic                  gated_clk;

  assign level_valid[0] = in_lanes;
  assign level_data[0] = in_data;
  assign level_distance[0] = in_distance;

  // Shift by the upper distance bits
  for (genvar k = 0; k < 3; k++) begin : g_level
    sgu_slice_shift_level #(
      .SHIFT         (8 << k),
      .DISTANCE_BIT  (k),
      .DISTANCE_BITS (3)
    ) u_level (
      .in_valid     (level_valid[k]),
      .in_data      (level_data[k]),
      .in_distance  (level_distance[k]),
      .out_valid    (level_valid[k+1]),
      .out_data     (level_data[k+1]),
      .out_distance (level_distance[k+1])
    );
  end

  sgu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Stage register
  always_ff @(posedge gated_clk) begin
    out_info <= in_info;
    out_data <= level_data[3];
    out_index <= in_index;
  end

  // Check that survivors end packed from lane 0
  packed_from_zero: assert property (@(posedge clk) disable iff (!rst_n) !in_valid || (level_valid[3] == 64'((65'd1 << (16 * int'(in_index.granules))) - 65'd1)));

endmodule
