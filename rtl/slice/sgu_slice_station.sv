// Bus station
module sgu_slice_station
  import sgu_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bin_valid,
  input  logic [1:0]   bin_hop,
  input  line_info_t   bin_info,
  input  logic [511:0] bin_data,
  output logic         bout_valid,
  output logic [1:0]   bout_hop,
  output line_info_t   bout_info,
  output logic [511:0] bout_data,
  output logic         line_valid
);

  logic gated_clk;

  sgu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Split valid into pass and local take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bout_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      bout_valid <= bin_valid & (bin_hop != 2'd0);
      line_valid <= bin_valid & (bin_hop == 2'd0);
    end
  end

  // Capture the line for both paths
  always_ff @(posedge gated_clk) begin
    bout_hop <= bin_hop - 2'd1;
    bout_info <= bin_info;
    bout_data <= bin_data;
  end

endmodule
