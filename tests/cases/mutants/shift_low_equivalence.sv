// Shift network against its mutant, fed by the keep mask and prefix stages
module shift_low_equivalence
  import sgu_slice_pkg::*;
(
  input logic         clk,
  input logic [511:0] data,
  input line_info_t   info
);

  logic             keep_valid;
  line_info_t       keep_info;
  logic [511:0]     keep_data;
  logic [63:0]      keep_lanes;
  logic [15:0][2:0] keep_quad_count;
  line_index_t      keep_index;
  logic             prefix_valid;
  line_info_t       prefix_info;
  logic [511:0]     prefix_data;
  logic [63:0]      prefix_lanes;
  line_index_t      prefix_index;
  logic [5:0]       prefix_half_count;
  logic [63:0][4:0] prefix_half_position;
  logic             low_valid [2];
  line_info_t       low_info [2];
  logic [511:0]     low_data [2];
  logic [63:0]      low_lanes [2];
  line_index_t      low_index [2];
  logic [63:0][2:0] low_distance [2];
  logic [2:0]       step = 3'd0;

  // A new line every cycle, so that every stage register holds the image of one line
  sgu_slice_keep u_keep (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b0),
    .in_valid       (1'b1),
    .in_info        (info),
    .in_data        (data),
    .out_valid      (keep_valid),
    .out_info       (keep_info),
    .out_data       (keep_data),
    .out_lanes      (keep_lanes),
    .out_quad_count (keep_quad_count),
    .out_index      (keep_index)
  );

  sgu_slice_prefix u_prefix (
    .clk               (clk),
    .rst_n             (1'b1),
    .scan_en           (1'b0),
    .in_valid          (1'b1),
    .in_info           (keep_info),
    .in_data           (keep_data),
    .in_lanes          (keep_lanes),
    .in_quad_count     (keep_quad_count),
    .in_index          (keep_index),
    .out_valid         (prefix_valid),
    .out_info          (prefix_info),
    .out_data          (prefix_data),
    .out_lanes         (prefix_lanes),
    .out_index         (prefix_index),
    .out_half_count    (prefix_half_count),
    .out_half_position (prefix_half_position)
  );

  sgu_slice_shift_low u_rtl (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b0),
    .in_valid         (1'b1),
    .in_info          (prefix_info),
    .in_data          (prefix_data),
    .in_lanes         (prefix_lanes),
    .in_index         (prefix_index),
    .in_half_count    (prefix_half_count),
    .in_half_position (prefix_half_position),
    .out_valid        (low_valid[0]),
    .out_info         (low_info[0]),
    .out_data         (low_data[0]),
    .out_lanes        (low_lanes[0]),
    .out_index        (low_index[0]),
    .out_distance     (low_distance[0])
  );

  sgu_slice_shift_low_mutant u_mutant (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b0),
    .in_valid         (1'b1),
    .in_info          (prefix_info),
    .in_data          (prefix_data),
    .in_lanes         (prefix_lanes),
    .in_index         (prefix_index),
    .in_half_count    (prefix_half_count),
    .in_half_position (prefix_half_position),
    .out_valid        (low_valid[1]),
    .out_info         (low_info[1]),
    .out_data         (low_data[1]),
    .out_lanes        (low_lanes[1]),
    .out_index        (low_index[1]),
    .out_distance     (low_distance[1])
  );

  // Count the first edges, after which the stage registers hold lines
  always_ff @(posedge clk) begin
    if (step != 3'd7) step <= step + 3'd1;
  end

  always_comb begin
    if (step >= 3'd3) begin
      assert (low_data[1] == low_data[0]);
      assert (low_lanes[1] == low_lanes[0]);
      assert (low_distance[1] == low_distance[0]);
    end
  end

endmodule

// Clock gate that always passes the clock. With a line every cycle no register holds, and a gated register
// only ever holds the image of an earlier line, so every state of the gated stages is also reached here.
module sgu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
