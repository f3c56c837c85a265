// Descriptor contexts and done tokens
module sgu_context_table #(
  parameter int CONTEXTS = 8,
  localparam int INDEX_BITS = $clog2(CONTEXTS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // descriptor port
  input  logic                               desc_valid,
  input  logic [127:0]                       desc_data,
  input  logic                               desc_enable,
  output logic                               desc_ready,
  output logic                               desc_done,

  // progress of the units behind the contexts
  input  logic                               drop_window,
  input  logic [INDEX_BITS:0]                reader_pointer,
  input  logic [INDEX_BITS:0]                fetch_pointer,
  input  logic                               tile_released,
  input  logic [INDEX_BITS-1:0]              released_context,
  output logic [INDEX_BITS:0]                tail_pointer,
  output logic [INDEX_BITS:0]                contexts_in_use,
  output logic                               done_pending,

  // fields of every context
  output logic [CONTEXTS-1:0][33:0]          list_line,
  output logic [CONTEXTS-1:0][33:0]          data_line,
  output logic [CONTEXTS-1:0][11:0]          rows,
  output logic [CONTEXTS-1:0][15:0]          tiles,
  output logic [CONTEXTS-1:0][3:0]           shift,
  output logic [CONTEXTS-1:0][3:0]           lines_minus_one,
  output logic [CONTEXTS-1:0]                format,
  output logic [CONTEXTS-1:0]                mode,
  output logic [CONTEXTS-1:0][7:0]           value_row,
  output logic [CONTEXTS-1:0][7:0]           index_row
);

  localparam logic [INDEX_BITS:0] ALL_IN_USE = (INDEX_BITS + 1)'(CONTEXTS);

  logic [INDEX_BITS:0]   head_pointer;
  logic [INDEX_BITS:0]   count_next;
  logic                  accept;
  logic                  retire;
  logic [CONTEXTS-1:0]   tiles_done;
  logic [11:0]           done_line;

  // Accept into the tail context while one is free
  assign accept = desc_valid & desc_ready;
  assign contexts_in_use = tail_pointer - head_pointer;

  // Retire the oldest context once the fetcher and the reader have passed it and its last tile is released
  assign retire = (contexts_in_use != '0) & (reader_pointer != head_pointer) & (fetch_pointer != head_pointer) & tiles_done[head_pointer[INDEX_BITS-1:0]] & ~drop_window;
  assign count_next = contexts_in_use + (INDEX_BITS + 1)'(accept) - (INDEX_BITS + 1)'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pointer <= '0;
      head_pointer <= '0;
      desc_ready <= 1'b0;
    end else begin
      if (accept) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (retire) begin
        head_pointer <= head_pointer + 1'b1;
      end
      desc_ready <= desc_enable & (count_next != ALL_IN_USE);
    end
  end

  // Store the descriptor fields
  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_context
    logic         entry_clk;
    logic         entry_accept;
    logic [121:0] fields;
    logic [15:0]  left;

    assign entry_accept = accept & (tail_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry));

    sgu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_accept),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= desc_data[121:0];
    end

    assign list_line[entry] = fields[33:0];
    assign data_line[entry] = fields[67:34];
    assign rows[entry] = fields[79:68];
    assign tiles[entry] = fields[95:80];
    assign shift[entry] = fields[99:96];
    assign lines_minus_one[entry] = fields[103:100];
    assign format[entry] = fields[104];
    assign mode[entry] = fields[105];
    assign value_row[entry] = fields[113:106];
    assign index_row[entry] = fields[121:114];

    // Count the tiles still to be released
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        left <= 16'd0;
      end else if (entry_accept) begin
        left <= (desc_data[79:68] == 12'd0) ? 16'd0 : desc_data[95:80];
      end else if (tile_released && released_context == INDEX_BITS'(entry)) begin
        left <= left - 16'd1;
      end
    end

    assign tiles_done[entry] = left == 16'd0;
  end

  // Delay each retirement by twelve cycles onto desc_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_line <= 12'd0;
    end else begin
      done_line <= {done_line[10:0], retire};
    end
  end

  assign desc_done = done_line[11];
  assign done_pending = done_line != 12'd0;

  a_release_in_use: assert property (@(posedge clk) disable iff (!rst_n)
    !tile_released || !tiles_done[released_context]);

  a_contexts_bound: assert property (@(posedge clk) disable iff (!rst_n)
    contexts_in_use <= ALL_IN_USE);

endmodule
