// Index reader
module sgu_index_reader #(
  parameter int CONTEXTS = 8,
  localparam int INDEX_BITS = $clog2(CONTEXTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // descriptor contexts
  input  logic [INDEX_BITS:0]       tail_pointer,
  output logic [INDEX_BITS:0]       reader_pointer,
  input  logic [CONTEXTS-1:0][33:0] context_data_line,
  input  logic [CONTEXTS-1:0][11:0] context_rows,
  input  logic [CONTEXTS-1:0][15:0] context_tiles,
  input  logic [CONTEXTS-1:0][3:0]  context_shift,
  input  logic [CONTEXTS-1:0][3:0]  context_lines_minus_one,

  // ring lines written by staging
  input  logic                      fill,
  input  logic                      fill_ring,
  input  logic [2:0]                fill_line,
  output logic                      row_line_freed,
  output logic                      column_line_freed,

  // index buffer read port
  output logic                      buffer_read_enable,
  output logic [6:0]                buffer_read_addr,
  input  logic [63:0]               buffer_read_data,

  // tiles toward the address generators
  input  logic [3:0]                queue_full,
  output logic [3:0]                tile_push,
  output logic [33:0]               tile_addr,
  output logic [11:0]               tile_row,
  output logic [3:0]                tile_lines_minus_one,
  output logic [INDEX_BITS-1:0]     tile_context,
  output logic                      tile_first_desc
);

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_LOAD,
    READER_RUN,
    READER_FINISH
  } reader_state_t;

  reader_state_t state;

  logic [11:0] rows;
  logic [15:0] tiles;
  logic [3:0]  shift;
  logic [3:0]  lines_minus_one;
  logic [33:0] data_base;
  logic [INDEX_BITS-1:0] context_index;

  logic        start;
  logic        skip;
  logic        row_done;
  logic        column_done;
  logic        row_request;
  logic        column_request;
  logic        row_grant;
  logic        column_grant;
  logic        prefer_column;
  logic [5:0]  row_word;
  logic [5:0]  column_word;

  logic        row_entry_valid;
  logic        row_entry_first;
  logic [31:0] row_entry;
  logic        row_pop;
  logic        column_entry_valid;
  logic [31:0] column_entry;
  logic        column_pop;
  logic        column_first_unused;

  logic [31:0] row_base;
  logic [31:0] row_difference;
  logic [16:0] row_relative;
  logic        row_next_valid;
  logic [16:0] row_next;
  logic        column_next_valid;
  logic [33:0] column_next;

  logic [15:0] tile;
  logic [15:0] tiles_left;
  logic [11:0] row;
  logic [11:0] rows_left;
  logic [16:0] end0;
  logic [16:0] end1;
  logic        end0_valid;
  logic        end1_valid;

  logic        running;
  logic        in_row;
  logic        in_next_row;
  logic        advance;
  logic        deal;
  logic [16:0] kept_end0;
  logic        kept_end0_valid;
  logic [16:0] kept_end1;
  logic        kept_end1_valid;
  logic        row_take;

  // Step through the contexts in acceptance order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READER_IDLE;
      reader_pointer <= '0;
    end else begin
      case (state)
        READER_IDLE: begin
          if (reader_pointer != tail_pointer) begin
            state <= READER_LOAD;
          end
        end
        READER_LOAD: begin
          if (rows == 12'd0 || tiles == 16'd0) begin
            state <= READER_IDLE;
            reader_pointer <= reader_pointer + 1'b1;
          end else begin
            state <= READER_RUN;
          end
        end
        READER_RUN: begin
          if (tiles_left == 16'd0) begin
            state <= READER_FINISH;
          end
        end
        default: begin
          if (row_done && column_done) begin
            state <= READER_IDLE;
            reader_pointer <= reader_pointer + 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == READER_IDLE) begin
      rows <= context_rows[reader_pointer[INDEX_BITS-1:0]];
      tiles <= context_tiles[reader_pointer[INDEX_BITS-1:0]];
      shift <= context_shift[reader_pointer[INDEX_BITS-1:0]];
      lines_minus_one <= context_lines_minus_one[reader_pointer[INDEX_BITS-1:0]];
      data_base <= context_data_line[reader_pointer[INDEX_BITS-1:0]];
      context_index <= reader_pointer[INDEX_BITS-1:0];
    end
  end

  // Start both rings, and skip what is left of them once every tile is dealt
  assign start = (state == READER_LOAD) & (rows != 12'd0) & (tiles != 16'd0);
  assign running = state == READER_RUN;
  assign skip = running & (tiles_left == 16'd0);

  sgu_index_stream u_row_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .start_entries ({5'd0, rows} + 17'd1),
    .skip          (skip),
    .done          (row_done),
    .fill          (fill & ~fill_ring),
    .fill_line     (fill_line),
    .line_freed    (row_line_freed),
    .read_request  (row_request),
    .read_word     (row_word),
    .read_grant    (row_grant),
    .read_data     (buffer_read_data),
    .entry_valid   (row_entry_valid),
    .entry_first   (row_entry_first),
    .entry         (row_entry),
    .entry_pop     (row_pop)
  );

  sgu_index_stream u_column_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .start_entries ({1'b0, tiles}),
    .skip          (skip),
    .done          (column_done),
    .fill          (fill & fill_ring),
    .fill_line     (fill_line),
    .line_freed    (column_line_freed),
    .read_request  (column_request),
    .read_word     (column_word),
    .read_grant    (column_grant),
    .read_data     (buffer_read_data),
    .entry_valid   (column_entry_valid),
    .entry_first   (column_first_unused),
    .entry         (column_entry),
    .entry_pop     (column_pop)
  );

  // Share the read port, alternating when both rings ask
  assign row_grant = row_request & (~column_request | ~prefer_column);
  assign column_grant = column_request & ~row_grant;
  assign buffer_read_enable = row_grant | column_grant;
  assign buffer_read_addr = column_grant ? {1'b1, column_word} : {1'b0, row_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_column <= 1'b0;
    end else if (buffer_read_enable) begin
      prefer_column <= row_grant;
    end
  end

  // Turn row pointers into tile counts from the first pointer
  assign row_difference = row_entry - row_base;
  assign row_relative = (row_difference[31:16] != 16'd0) ? 17'h10000 : {1'b0, row_difference[15:0]};
  assign row_pop = running & row_entry_valid & (row_entry_first | ~row_next_valid | row_take);

  always_ff @(posedge clk) begin
    if (row_pop && row_entry_first) begin
      row_base <= row_entry;
    end
    if (row_pop && !row_entry_first) begin
      row_next <= row_relative;
    end
  end

  // Scale column indices by the row stride
  assign column_pop = running & column_entry_valid & (~column_next_valid | deal);

  always_ff @(posedge clk) begin
    if (column_pop) begin
      column_next <= {2'b00, column_entry} << shift;
    end
  end

  // Place the next tile in the current row or the one after it
  assign in_row = (rows_left == 12'd0) | (end0_valid & ({1'b0, tile} < end0));
  assign in_next_row = ~in_row & end0_valid & ((rows_left == 12'd1) | (end1_valid & ({1'b0, tile} < end1)));
  assign advance = running & (tiles_left != 16'd0) & end0_valid & (rows_left != 12'd0) & ~({1'b0, tile} < end0);
  assign deal = running & (tiles_left != 16'd0) & column_next_valid & ~queue_full[tile[1:0]] & (in_row | in_next_row);

  // Keep the next two row ends, refilled from the row pointer stage
  assign kept_end0 = advance ? end1 : end0;
  assign kept_end0_valid = advance ? end1_valid : end0_valid;
  assign kept_end1 = end1;
  assign kept_end1_valid = advance ? 1'b0 : end1_valid;
  assign row_take = row_next_valid & ~kept_end1_valid;

  always_ff @(posedge clk) begin
    end0 <= (row_take && !kept_end0_valid) ? row_next : kept_end0;
    end1 <= (row_take && kept_end0_valid) ? row_next : kept_end1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != READER_RUN) begin
      end0_valid <= 1'b0;
      end1_valid <= 1'b0;
      row_next_valid <= 1'b0;
      column_next_valid <= 1'b0;
      tile <= 16'd0;
      tiles_left <= tiles;
      row <= 12'd0;
      rows_left <= rows - 12'd1;
    end else begin
      end0_valid <= kept_end0_valid | row_take;
      end1_valid <= kept_end1_valid | (row_take & kept_end0_valid);
      row_next_valid <= (row_pop & ~row_entry_first) | (row_next_valid & ~row_take);
      column_next_valid <= column_pop | (column_next_valid & ~deal);
      if (deal) begin
        tile <= tile + 16'd1;
        tiles_left <= tiles_left - 16'd1;
      end
      if (advance) begin
        row <= row + 12'd1;
        rows_left <= rows_left - 12'd1;
      end
    end
  end

  // Deal tile k to generator k mod 4
  for (genvar slice = 0; slice < 4; slice++) begin : g_push
    assign tile_push[slice] = deal & (tile[1:0] == 2'(slice));
  end

  // Add the data base once here, so that a generator loads a tile without a context mux or an adder
  assign tile_addr = data_base + column_next;
  assign tile_row = in_row ? row : row + 12'd1;
  assign tile_lines_minus_one = lines_minus_one;
  assign tile_context = context_index;
  assign tile_first_desc = tile[15:2] == 14'd0;

  a_deal_room: assert property (@(posedge clk) disable iff (!rst_n)
    !deal || !queue_full[tile[1:0]]);

endmodule
