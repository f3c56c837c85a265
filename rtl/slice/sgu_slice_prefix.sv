// Exclusive prefix sum of the keep mask
module sgu_slice_prefix
  import sgu_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  line_info_t       in_info,
  input  logic [511:0]     in_data,
  input  logic [63:0]      in_lanes,
  input  logic [15:0][2:0] in_quad_count,
  input  line_index_t      in_index,
  output logic             out_valid,
  output line_info_t       out_info,
  output logic [511:0]     out_data,
  output logic [63:0]      out_lanes,
  output line_index_t      out_index,
  output logic [5:0]       out_half_count,
  output logic [63:0][4:0] out_half_position
);

  logic [63:0][1:0] quad_offset;
  logic [15:0][3:0] block_offset;
  logic [2:0][4:0]  block_count;
  logic [63:0][3:0] block_position;
  logic [5:0]       half_count;
  logic [63:0][4:0] half_position;
  logic             gated_clk;

  // Offset within each group of four lanes
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      quad_offset[4*q] = 2'd0;
      quad_offset[4*q+1] = 2'(in_lanes[4*q]);
      quad_offset[4*q+2] = 2'(in_lanes[4*q]) + 2'(in_lanes[4*q+1]);
      quad_offset[4*q+3] = 2'(in_lanes[4*q]) + 2'(in_lanes[4*q+1]) + 2'(in_lanes[4*q+2]);
    end
  end

  // Count and offset of each group of four within its 16-lane block
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      block_offset[4*a] = 4'd0;
      block_offset[4*a+1] = 4'(in_quad_count[4*a]);
      block_offset[4*a+2] = 4'(in_quad_count[4*a]) + 4'(in_quad_count[4*a+1]);
      block_offset[4*a+3] = 4'(in_quad_count[4*a]) + 4'(in_quad_count[4*a+1]) + 4'(in_quad_count[4*a+2]);
    end
    for (int a = 0; a < 3; a++) begin
      block_count[a] = 5'(in_quad_count[4*a]) + 5'(in_quad_count[4*a+1]) + 5'(in_quad_count[4*a+2]) + 5'(in_quad_count[4*a+3]);
    end
  end

  // Offset of every lane within its block
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      block_position[i] = block_offset[i/4] + 4'(quad_offset[i]);
    end
  end

  // Offset of every lane within its 32-lane half
  for (genvar i = 0; i < 64; i++) begin : g_half
    if (i % 32 < 16) begin : g_lower
      assign half_position[i] = 5'(block_position[i]);
    end else begin : g_upper
      assign half_position[i] = block_count[i/16-1] + 5'(block_position[i]);
    end
  end

  // Count the lower half
  assign half_count = 6'(block_count[0]) + 6'(block_count[1]);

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
    out_data <= in_data;
    out_lanes <= in_lanes;
    out_index <= in_index;
    out_half_count <= half_count;
    out_half_position <= half_position;
  end

endmodule
