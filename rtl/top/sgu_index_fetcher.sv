// Index fetcher
module sgu_index_fetcher #(
  parameter int CONTEXTS = 8,
  localparam int INDEX_BITS = $clog2(CONTEXTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // descriptor contexts
  input  logic [INDEX_BITS:0]       tail_pointer,
  output logic [INDEX_BITS:0]       fetch_pointer,
  input  logic [CONTEXTS-1:0][33:0] context_list_line,
  input  logic [CONTEXTS-1:0][11:0] context_rows,
  input  logic [CONTEXTS-1:0][15:0] context_tiles,

  // ring lines handed back by the index reader
  input  logic             row_line_freed,
  input  logic             column_line_freed,

  // index line request toward the arbiter
  output logic             fetch_valid,
  output logic [33:0]      fetch_addr,
  output logic             fetch_ring,
  output logic [2:0]       fetch_ring_line,
  input  logic             fetch_grant
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_COUNT,
    FETCH_PLACE,
    FETCH_RUN
  } fetch_state_t;

  fetch_state_t state;

  logic [8:0]  row_lines;
  logic [12:0] column_lines;
  logic [33:0] row_addr;
  logic [33:0] column_addr;
  logic [3:0]  row_credit;
  logic [3:0]  column_credit;
  logic [2:0]  row_write_line;
  logic [2:0]  column_write_line;
  logic [2:0]  spacing;
  logic        last_was_row;

  logic [11:0] rows;
  logic [15:0] tiles;
  logic        empty;
  logic        row_ready;
  logic        column_ready;
  logic        choose_column;
  logic        row_grant;
  logic        column_grant;

  // Count the list lines of the context being fetched
  assign rows = context_rows[fetch_pointer[INDEX_BITS-1:0]];
  assign tiles = context_tiles[fetch_pointer[INDEX_BITS-1:0]];
  assign empty = (rows == 12'd0) | (tiles == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FETCH_IDLE;
      fetch_pointer <= '0;
    end else begin
      case (state)
        FETCH_IDLE: begin
          if (fetch_pointer != tail_pointer) begin
            state <= FETCH_COUNT;
          end
        end
        FETCH_COUNT: begin
          state <= FETCH_PLACE;
        end
        FETCH_PLACE: begin
          state <= FETCH_RUN;
        end
        default: begin
          if (row_lines == 9'd0 && column_lines == 13'd0 && !fetch_valid) begin
            state <= FETCH_IDLE;
            fetch_pointer <= fetch_pointer + 1'b1;
          end
        end
      endcase
    end
  end

  // Prepare one request at a time, so that grants come at least eight cycles apart
  assign row_ready = (row_lines != 9'd0) & (row_credit != 4'd0);
  assign column_ready = (column_lines != 13'd0) & (column_credit != 4'd0);
  assign choose_column = column_ready & (~row_ready | last_was_row);
  assign row_grant = fetch_grant & ~fetch_ring;
  assign column_grant = fetch_grant & fetch_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      spacing <= 3'd0;
      last_was_row <= 1'b0;
    end else begin
      if (fetch_grant) begin
        fetch_valid <= 1'b0;
        spacing <= 3'd6;
        last_was_row <= ~fetch_ring;
      end else begin
        if (spacing != 3'd0) begin
          spacing <= spacing - 3'd1;
        end
        if (state == FETCH_RUN && !fetch_valid && spacing == 3'd0 && (row_ready || column_ready)) begin
          fetch_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_valid) begin
      fetch_ring <= choose_column;
      fetch_addr <= choose_column ? column_addr : row_addr;
      fetch_ring_line <= choose_column ? column_write_line : row_write_line;
    end
  end

  // Walk both rings, row pointers from the list line and column indices after them
  always_ff @(posedge clk) begin
    if (state == FETCH_COUNT) begin
      row_lines <= empty ? 9'd0 : 9'(({1'b0, rows} + 13'd16) >> 4);
      column_lines <= empty ? 13'd0 : 13'(({1'b0, tiles} + 17'd15) >> 4);
      row_addr <= context_list_line[fetch_pointer[INDEX_BITS-1:0]];
    end else if (state == FETCH_PLACE) begin
      column_addr <= row_addr + {25'd0, row_lines};
    end else begin
      if (row_grant) begin
        row_lines <= row_lines - 9'd1;
        row_addr <= row_addr + 34'd1;
      end
      if (column_grant) begin
        column_lines <= column_lines - 13'd1;
        column_addr <= column_addr + 34'd1;
      end
    end
  end

  // Count free ring lines, taken at the grant and returned by the reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_credit <= 4'd8;
      column_credit <= 4'd8;
      row_write_line <= 3'd0;
      column_write_line <= 3'd0;
    end else begin
      row_credit <= row_credit + 4'(row_line_freed) - 4'(row_grant);
      column_credit <= column_credit + 4'(column_line_freed) - 4'(column_grant);
      if (row_grant) begin
        row_write_line <= row_write_line + 3'd1;
      end
      if (column_grant) begin
        column_write_line <= column_write_line + 3'd1;
      end
    end
  end

  a_row_credit: assert property (@(posedge clk) disable iff (!rst_n)
    row_credit <= 4'd8);

  a_column_credit: assert property (@(posedge clk) disable iff (!rst_n)
    column_credit <= 4'd8);

endmodule
