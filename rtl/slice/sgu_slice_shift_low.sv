// Compaction shifts of 1, 2 and 4 lanes
module sgu_slice_shift_low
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
  input  logic [5:0]       in_half_count,
  input  logic [63:0][4:0] in_half_position,
  output logic             out_valid,
  output line_info_t       out_info,
  output logic [511:0]     out_data,
  output logic [63:0]      out_lanes,
  output line_index_t      out_index,
  output logic [63:0][2:0] out_distance
);

  logic [3:0][63:0]      level_valid;
  logic [3:0][511:0]     level_data;
  logic [3:0][63:0][5:0] level_distance;
  logic [63:0][5:0]      position;
  logic [63:0][2:0]      high_distance;
  logic                  gated_clk;

  // Add the lower half count to the upper half here: the whole 64-lane sum in
  // the prefix stage misses the clock period, and only the low distance bits are
  // needed early.
  for (genvar i = 0; i < 64; i++) begin : g_distance
    if (i < 32) begin : g_lower
      assign position[i] = 6'(in_half_position[i]);
    end else begin : g_upper
      assign position[i] = in_half_count + 6'(in_half_position[i]);
    end
    assign level_distance[0][i] = 6'(i) - position[i];
    assign high_distance[i] = level_distance[3][i][5:3];
  end

  assign level_valid[0] = in_lanes;
  assign level_data[0] = in_data;

  // Shift by the lowest distance bit first, so that survivors keep their order
  // and no two of them ever meet on one lane.
  for (genvar k = 0; k < 3; k++) begin : g_level
    sgu_slice_shift_level #(
      .SHIFT         (1 << k),
      .DISTANCE_BIT  (k),
      .DISTANCE_BITS (6)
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
    out_lanes <= level_valid[3];
    out_index <= in_index;
    out_distance <= high_distance;
  end

endmodule
