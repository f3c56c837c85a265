// Address generator
module sgu_address_generator #(
  parameter int CONTEXTS = 8,
  localparam int INDEX_BITS = $clog2(CONTEXTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // tiles dealt by the index reader, with the data base already added
  input  logic                  tile_push,
  input  logic [33:0]           tile_addr,
  input  logic [11:0]           tile_row,
  input  logic [3:0]            tile_lines_minus_one,
  input  logic [INDEX_BITS-1:0] tile_context,
  input  logic                  tile_first_desc,
  output logic                  queue_full,

  // line request toward the arbiter
  output logic                  line_valid,
  output logic [33:0]           line_addr,
  output logic [INDEX_BITS-1:0] line_context,
  output logic [11:0]           line_row,
  output logic [3:0]            line_index,
  output logic                  line_first_desc,
  output logic                  line_last_in_tile,
  input  logic                  line_grant
);

  localparam int ENTRY_BITS = 51 + INDEX_BITS;

  logic [1:0]                       queue_count;
  logic                             write_pointer;
  logic                             read_pointer;
  logic [1:0][33:0]                 queue_addr;
  logic [1:0][11:0]                 queue_row;
  logic [1:0][3:0]                  queue_lines_minus_one;
  logic [1:0][INDEX_BITS-1:0]       queue_context;
  logic [1:0]                       queue_first_desc;

  logic             queue_empty;
  logic             tile_load;
  logic             line_advance;
  logic             current_clk;
  logic [3:0]       lines_minus_one;

  // Hold two tiles in the queue
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    sgu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tile_push & (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {tile_first_desc, tile_context, tile_lines_minus_one, tile_row, tile_addr};
    end

    assign queue_addr[entry] = stored[33:0];
    assign queue_row[entry] = stored[45:34];
    assign queue_lines_minus_one[entry] = stored[49:46];
    assign queue_context[entry] = stored[50 +: INDEX_BITS];
    assign queue_first_desc[entry] = stored[ENTRY_BITS-1];
  end

  assign queue_full = queue_count == 2'd2;
  assign queue_empty = queue_count == 2'd0;

  // Load the next tile when the current one ends
  assign line_last_in_tile = line_index == lines_minus_one;
  assign tile_load = ~queue_empty & (~line_valid | (line_grant & line_last_in_tile));
  assign line_advance = line_grant & ~line_last_in_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(tile_push) - 2'(tile_load);
      if (tile_push) begin
        write_pointer <= ~write_pointer;
      end
      if (tile_load) begin
        read_pointer <= ~read_pointer;
      end
      if (tile_load) begin
        line_valid <= 1'b1;
      end else if (line_grant) begin
        line_valid <= ~line_last_in_tile;
      end
    end
  end

  // Step the line address within the tile
  sgu_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (tile_load | line_grant),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (tile_load) begin
      line_addr <= queue_addr[read_pointer];
      line_index <= 4'd0;
      lines_minus_one <= queue_lines_minus_one[read_pointer];
      line_row <= queue_row[read_pointer];
      line_context <= queue_context[read_pointer];
      line_first_desc <= queue_first_desc[read_pointer];
    end else if (line_advance) begin
      line_addr <= line_addr + 34'd1;
      line_index <= line_index + 4'd1;
      line_first_desc <= 1'b0;
    end
  end

  a_queue_push: assert property (@(posedge clk) disable iff (!rst_n)
    !tile_push || !queue_full);

endmodule
