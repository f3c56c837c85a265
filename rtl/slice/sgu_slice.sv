// Salamanca-SGU slice
module sgu_slice
  import sgu_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         bin_valid,
  input  logic [1:0]   bin_hop,
  input  logic         bin_format,
  input  logic         bin_mode,
  input  logic         bin_first_desc,
  input  logic         bin_first_tile,
  input  logic [11:0]  bin_row,
  input  logic [3:0]   bin_line,
  input  logic [7:0]   bin_value_row,
  input  logic [7:0]   bin_index_row,
  input  logic [511:0] bin_data,
  output logic         bout_valid,
  output logic [1:0]   bout_hop,
  output logic         bout_format,
  output logic         bout_mode,
  output logic         bout_first_desc,
  output logic         bout_first_tile,
  output logic [11:0]  bout_row,
  output logic [3:0]   bout_line,
  output logic [7:0]   bout_value_row,
  output logic [7:0]   bout_index_row,
  output logic [511:0] bout_data,
  output logic         gap_out,
  input  logic         gap_in,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [8:0]   rd_addr,
  output logic         rd_rvalid,
  output logic [511:0] rd_rdata
);

  logic              reset_n;
  line_info_t        bin_info;
  line_info_t        station_info;
  logic [511:0]      station_data;
  logic              station_valid;
  logic              keep_valid;
  line_info_t        keep_info;
  logic [511:0]      keep_data;
  logic [63:0]       keep_lanes;
  logic [15:0][2:0]  keep_quad_count;
  line_index_t       keep_index;
  logic              prefix_valid;
  line_info_t        prefix_info;
  logic [511:0]      prefix_data;
  logic [63:0]       prefix_lanes;
  line_index_t       prefix_index;
  logic [5:0]        prefix_half_count;
  logic [63:0][4:0]  prefix_half_position;
  logic              low_valid;
  line_info_t        low_info;
  logic [511:0]      low_data;
  logic [63:0]       low_lanes;
  line_index_t       low_index;
  logic [63:0][2:0]  low_distance;
  logic              high_valid;
  line_info_t        high_info;
  logic [511:0]      high_data;
  line_index_t       high_index;
  logic [4:0]        write_enable;
  logic [4:0][7:0]   write_row;
  logic [4:0][127:0] write_data;
  logic              value_busy;
  logic              index_busy;
  logic              read_issue;
  logic              read_index;
  logic [7:0]        read_row;
  logic [4:0][127:0] read_data;

  // Synchronize the reset release
  sgu_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_n)
  );

  // Scan chains are stitched in the flow
  assign scan_out = 4'd0;

  // Gather the bus sideband
  assign bin_info.format = bin_format;
  assign bin_info.mode = bin_mode;
  assign bin_info.first_desc = bin_first_desc;
  assign bin_info.first_tile = bin_first_tile;
  assign bin_info.row = bin_row;
  assign bin_info.line = bin_line;
  assign bin_info.value_row = bin_value_row;
  assign bin_info.index_row = bin_index_row;

  sgu_slice_station u_station (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .bin_valid  (bin_valid),
    .bin_hop    (bin_hop),
    .bin_info   (bin_info),
    .bin_data   (bin_data),
    .bout_valid (bout_valid),
    .bout_hop   (bout_hop),
    .bout_info  (station_info),
    .bout_data  (station_data),
    .line_valid (station_valid)
  );

  // Drive the bus on from the station register
  assign bout_format = station_info.format;
  assign bout_mode = station_info.mode;
  assign bout_first_desc = station_info.first_desc;
  assign bout_first_tile = station_info.first_tile;
  assign bout_row = station_info.row;
  assign bout_line = station_info.line;
  assign bout_value_row = station_info.value_row;
  assign bout_index_row = station_info.index_row;
  assign bout_data = station_data;

  sgu_slice_keep u_keep (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (station_valid),
    .in_info        (station_info),
    .in_data        (station_data),
    .out_valid      (keep_valid),
    .out_info       (keep_info),
    .out_data       (keep_data),
    .out_lanes      (keep_lanes),
    .out_quad_count (keep_quad_count),
    .out_index      (keep_index)
  );

  sgu_slice_prefix u_prefix (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .in_valid          (keep_valid),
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

  sgu_slice_shift_low u_shift_low (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .in_valid         (prefix_valid),
    .in_info          (prefix_info),
    .in_data          (prefix_data),
    .in_lanes         (prefix_lanes),
    .in_index         (prefix_index),
    .in_half_count    (prefix_half_count),
    .in_half_position (prefix_half_position),
    .out_valid        (low_valid),
    .out_info         (low_info),
    .out_data         (low_data),
    .out_lanes        (low_lanes),
    .out_index        (low_index),
    .out_distance     (low_distance)
  );

  sgu_slice_shift_high u_shift_high (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (low_valid),
    .in_info     (low_info),
    .in_data     (low_data),
    .in_lanes    (low_lanes),
    .in_index    (low_index),
    .in_distance (low_distance),
    .out_valid   (high_valid),
    .out_info    (high_info),
    .out_data    (high_data),
    .out_index   (high_index)
  );

  sgu_slice_writer u_writer (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (high_valid),
    .in_info    (high_info),
    .in_data    (high_data),
    .in_index   (high_index),
    .bank_write (write_enable),
    .bank_row   (write_row),
    .bank_data  (write_data),
    .value_busy (value_busy),
    .index_busy (index_busy)
  );

  sgu_slice_banks u_banks (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .write_valid  (high_valid),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_issue   (read_issue),
    .read_index   (read_index),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  // Handshakes are gated by the raw reset input
  sgu_slice_read_port u_read_port (
    .clk        (clk),
    .rst_n      (reset_n),
    .port_rst_n (rst_n),
    .scan_en    (scan_en),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_addr    (rd_addr),
    .rd_rvalid  (rd_rvalid),
    .rd_rdata   (rd_rdata),
    .value_busy (value_busy),
    .index_busy (index_busy),
    .bank_data  (read_data),
    .read_issue (read_issue),
    .read_index (read_index),
    .read_row   (read_row),
    .gap_in     (gap_in),
    .gap_out    (gap_out)
  );

endmodule
