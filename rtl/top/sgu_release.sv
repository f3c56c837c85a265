// Release register toward slice 0
module sgu_release #(
  parameter int CONTEXTS = 8,
  localparam int INDEX_BITS = $clog2(CONTEXTS),
  localparam int INFO_BITS = 21 + INDEX_BITS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // line read from the reorder store at the last edge
  input  logic                        release_strobe,
  input  logic                        release_index,
  input  logic [INFO_BITS-1:0]        release_info,
  input  logic [511:0]                release_data,

  // descriptor fields by context
  input  logic [CONTEXTS-1:0]         context_format,
  input  logic [CONTEXTS-1:0]         context_mode,
  input  logic [CONTEXTS-1:0][7:0]    context_value_row,
  input  logic [CONTEXTS-1:0][7:0]    context_index_row,

  // gap requests from slice 0
  input  logic                        gap_in,
  output logic                        gap_hold,

  // release events
  output logic                        data_released,
  output logic                        tile_released,
  output logic [INDEX_BITS-1:0]       released_context,

  // return bus
  output logic                        bus_valid,
  output logic [1:0]                  bus_hop,
  output logic                        bus_format,
  output logic                        bus_mode,
  output logic                        bus_first_desc,
  output logic                        bus_first_tile,
  output logic [11:0]                 bus_row,
  output logic [3:0]                  bus_line,
  output logic [7:0]                  bus_value_row,
  output logic [7:0]                  bus_index_row,
  output logic [511:0]                bus_data
);

  logic       data_release;
  logic       bus_clk;
  logic [INDEX_BITS-1:0] info_context;
  logic [1:0] info_slice;
  logic       info_first_desc;
  logic       info_last_in_tile;
  logic [11:0] info_row;
  logic [3:0] info_line;

  // Unpack the slot sideband
  assign info_context = release_info[20 +: INDEX_BITS];
  assign info_slice = release_info[19:18];
  assign info_first_desc = release_info[17];
  assign info_last_in_tile = release_info[16];
  assign info_row = release_info[15:4];
  assign info_line = release_info[3:0];

  assign data_release = release_strobe & ~release_index;
  assign data_released = data_release;
  assign tile_released = data_release & info_last_in_tile;
  assign released_context = info_context;

  // Load the release register only for a data line
  sgu_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (data_release),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_hop <= info_slice;
    bus_format <= context_format[info_context];
    bus_mode <= context_mode[info_context];
    bus_first_desc <= info_first_desc;
    bus_first_tile <= info_line == 4'd0;
    bus_row <= info_row;
    bus_line <= info_line;
    bus_value_row <= context_value_row[info_context];
    bus_index_row <= context_index_row[info_context];
    bus_data <= release_data;
  end

  // Register the valid bit and the gap request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      gap_hold <= 1'b0;
    end else begin
      bus_valid <= data_release;
      gap_hold <= gap_in;
    end
  end

endmodule
