// Granule rotate, pointers and index record
module sgu_slice_writer
  import sgu_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  line_info_t        in_info,
  input  logic [511:0]      in_data,
  input  line_index_t       in_index,
  output logic [4:0]        bank_write,
  output logic [4:0][7:0]   bank_row,
  output logic [4:0][127:0] bank_data,
  output logic              value_busy,
  output logic              index_busy
);

  logic [9:0]      value_pointer;
  logic [7:0]      index_pointer;
  logic [9:0]      value_start;
  logic [7:0]      index_start;
  logic [7:0]      next_row;
  logic [3:0][1:0] granule;
  logic [3:0]      wrap;

  // Load the start rows on the first line of a descriptor
  assign value_start = in_info.first_desc ? {in_info.value_row, 2'b00} : value_pointer;
  assign index_start = in_info.first_desc ? in_info.index_row : index_pointer;
  assign next_row = value_start[9:2] + 8'd1;

  // Banks below the start bank take the next row
  assign wrap = 4'((5'd1 << value_start[1:0]) - 5'd1);

  // Rotate granule g to bank (start + g) mod 4
  for (genvar b = 0; b < 4; b++) begin : g_value_bank
    assign granule[b] = 2'(b) - value_start[1:0];
    assign bank_write[b] = in_valid & ({1'b0, granule[b]} < in_index.granules);
    assign bank_row[b] = wrap[b] ? next_row : value_start[9:2];
    assign bank_data[b] = in_data[128*granule[b] +: 128];
  end

  // Write one index record a line
  assign bank_write[4] = in_valid;
  assign bank_row[4] = index_start;
  assign bank_data[4] = {13'd0, in_info.first_tile, in_info.mode, in_info.format, in_info.line, in_info.row, 3'd0, in_index.granules, value_start, in_index.dense, in_index.pattern};

  // Advance both pointers as the line is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_pointer <= 10'd0;
      index_pointer <= 8'd0;
    end else if (in_valid) begin
      value_pointer <= value_start + 10'(in_index.granules);
      index_pointer <= index_start + 8'd1;
    end
  end

  // Report the banks this line takes
  assign value_busy = in_valid & (in_index.granules != 3'd0);
  assign index_busy = in_valid;

endmodule
