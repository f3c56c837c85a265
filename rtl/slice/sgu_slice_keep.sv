// Keep mask and kept count
module sgu_slice_keep
  import sgu_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  line_info_t       in_info,
  input  logic [511:0]     in_data,
  output logic             out_valid,
  output line_info_t       out_info,
  output logic [511:0]     out_data,
  output logic [63:0]      out_lanes,
  output logic [15:0][2:0] out_quad_count,
  output line_index_t      out_index
);

  logic [63:0]      fp8_nonzero;
  logic [31:0]      bf16_nonzero;
  logic [15:0][3:0] fp8_keep;
  logic [15:0][3:0] fp8_position;
  logic [15:0]      fp8_dense;
  logic [7:0][3:0]  bf16_keep;
  logic [7:0][3:0]  bf16_position;
  logic [7:0]       bf16_dense;
  logic [3:0]       fp8_group_live;
  logic [1:0]       bf16_group_live;
  logic [63:0]      lanes;
  logic [15:0][2:0] quad_count;
  line_index_t      index;
  logic             gated_clk;

  // Flag nonzero elements, sign ignored
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      fp8_nonzero[e] = |in_data[8*e +: 7];
    end
    for (int e = 0; e < 32; e++) begin
      bf16_nonzero[e] = |in_data[16*e +: 15];
    end
  end

  // Pick two of every four FP8 elements
  for (genvar j = 0; j < 16; j++) begin : g_fp8_group
    logic [3:0][6:0] magnitude;

    for (genvar k = 0; k < 4; k++) begin : g_element
      assign magnitude[k] = in_data[32*j+8*k +: 7];
    end

    sgu_slice_top_two #(
      .WIDTH (7)
    ) u_top_two (
      .magnitude (magnitude),
      .nonzero   (fp8_nonzero[4*j +: 4]),
      .keep      (fp8_keep[j]),
      .position  (fp8_position[j]),
      .dense     (fp8_dense[j])
    );
  end

  // Pick two of every four BF16 elements
  for (genvar j = 0; j < 8; j++) begin : g_bf16_group
    logic [3:0][14:0] magnitude;

    for (genvar k = 0; k < 4; k++) begin : g_element
      assign magnitude[k] = in_data[64*j+16*k +: 15];
    end

    sgu_slice_top_two #(
      .WIDTH (15)
    ) u_top_two (
      .magnitude (magnitude),
      .nonzero   (bf16_nonzero[4*j +: 4]),
      .keep      (bf16_keep[j]),
      .position  (bf16_position[j]),
      .dense     (bf16_dense[j])
    );
  end

  // Find live 16-element groups
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      fp8_group_live[g] = |fp8_nonzero[16*g +: 16];
    end
    for (int g = 0; g < 2; g++) begin
      bf16_group_live[g] = |bf16_nonzero[16*g +: 16];
    end
  end

  // Expand the element keep to byte lanes
  for (genvar i = 0; i < 64; i++) begin : g_lane
    always_comb begin
      case ({in_info.mode, in_info.format})
        2'b00:   lanes[i] = bf16_keep[i/8][(i/2)%4];
        2'b01:   lanes[i] = fp8_keep[i/4][i%4];
        2'b10:   lanes[i] = bf16_group_live[i/32];
        default: lanes[i] = fp8_group_live[i/16];
      endcase
    end
  end

  // Count kept lanes in each group of four from the selection itself, which is
  // shallower than counting the expanded mask
  for (genvar q = 0; q < 16; q++) begin : g_quad
    logic first_kept;
    logic second_kept;

    assign first_kept = bf16_keep[q/2][2*(q%2)];
    assign second_kept = bf16_keep[q/2][2*(q%2)+1];

    always_comb begin
      case ({in_info.mode, in_info.format})
        2'b00:   quad_count[q] = {first_kept & second_kept, first_kept ^ second_kept, 1'b0};
        2'b01:   quad_count[q] = 3'd2;
        2'b10:   quad_count[q] = {bf16_group_live[q/8], 2'b00};
        default: quad_count[q] = {fp8_group_live[q/4], 2'b00};
      endcase
    end

    quad_count_matches: assert property (@(posedge clk) disable iff (!rst_n) !in_valid || (int'(quad_count[q]) == $countones(lanes[4*q +: 4])));
  end

  // Build the index fields
  always_comb begin
    index = '0;
    case ({in_info.mode, in_info.format})
      2'b00: begin
        index.pattern[31:0] = bf16_position;
        index.dense[7:0] = bf16_dense;
        index.granules = 3'd2;
      end
      2'b01: begin
        index.pattern = fp8_position;
        index.dense = fp8_dense;
        index.granules = 3'd2;
      end
      2'b10: begin
        index.pattern[1:0] = bf16_group_live;
        index.granules = {bf16_group_live[0] & bf16_group_live[1], bf16_group_live[0] ^ bf16_group_live[1], 1'b0};
      end
      default: begin
        index.pattern[3:0] = fp8_group_live;
        index.granules = 3'(fp8_group_live[0]) + 3'(fp8_group_live[1]) + 3'(fp8_group_live[2]) + 3'(fp8_group_live[3]);
      end
    endcase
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
    out_data <= in_data;
    out_lanes <= lanes;
    out_quad_count <= quad_count;
    out_index <= index;
  end

  // Check the selection and the count
  for (genvar j = 0; j < 16; j++) begin : g_fp8_check
    fp8_two_kept: assert property (@(posedge clk) disable iff (!rst_n) !in_valid || ($countones(fp8_keep[j]) == 2));
  end

  for (genvar j = 0; j < 8; j++) begin : g_bf16_check
    bf16_two_kept: assert property (@(posedge clk) disable iff (!rst_n) !in_valid || ($countones(bf16_keep[j]) == 2));
  end

  granules_at_most_four: assert property (@(posedge clk) disable iff (!rst_n) !out_valid || (out_index.granules <= 3'd4));

  granules_match_lanes: assert property (@(posedge clk) disable iff (!rst_n) !out_valid || ($countones(out_lanes) == 16 * int'(out_index.granules)));

endmodule
