// Index reader against its mutant
module index_reader_equivalence (
  input logic                 clk,
  input logic                 rst_n_next,
  input logic                 scan_en_next,
  input logic [3:0]           tail_pointer_next,
  input logic [7:0][33:0]     context_data_line_next,
  input logic [7:0][11:0]     context_rows_next,
  input logic [7:0][15:0]     context_tiles_next,
  input logic [7:0][3:0]      context_shift_next,
  input logic [7:0][3:0]      context_lines_minus_one_next,
  input logic                 fill_next,
  input logic                 fill_ring_next,
  input logic [2:0]           fill_line_next,
  input logic [63:0]          buffer_read_data_next,
  input logic [3:0]           queue_full_next
);

  logic first = 1'b1;

  logic             rst_n = 1'b0;
  logic             scan_en;
  logic [3:0]       tail_pointer;
  logic [7:0][33:0] context_data_line;
  logic [7:0][11:0] context_rows;
  logic [7:0][15:0] context_tiles;
  logic [7:0][3:0]  context_shift;
  logic [7:0][3:0]  context_lines_minus_one;
  logic             fill;
  logic             fill_ring;
  logic [2:0]       fill_line;
  logic [63:0]      buffer_read_data;
  logic [3:0]       queue_full;

  logic [1:0][3:0]  reader_pointer;
  logic [1:0]       row_line_freed;
  logic [1:0]       column_line_freed;
  logic [1:0]       buffer_read_enable;
  logic [1:0][6:0]  buffer_read_addr;
  logic [1:0][3:0]  tile_push;
  logic [1:0][33:0] tile_addr;
  logic [1:0][11:0] tile_row;
  logic [1:0][3:0]  tile_lines_minus_one;
  logic [1:0][2:0]  tile_context;
  logic [1:0]       tile_first_desc;

  logic             quiet = 1'b0;
  logic             started = 1'b0;
  logic             early_row = 1'b0;
  logic             early_column = 1'b0;
  logic             state_equal;

  // Leave the clock free, since every waveform includes the regular one, and mark the time before its first edge
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Change every input at a rising edge only, as the registers that drive them do, and begin in a reset
  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    scan_en <= scan_en_next;
    tail_pointer <= tail_pointer_next;
    context_data_line <= context_data_line_next;
    context_rows <= context_rows_next;
    context_tiles <= context_tiles_next;
    context_shift <= context_shift_next;
    context_lines_minus_one <= context_lines_minus_one_next;
    fill <= fill_next;
    fill_ring <= fill_ring_next;
    fill_line <= fill_line_next;
    buffer_read_data <= buffer_read_data_next;
    queue_full <= queue_full_next;
  end

  sgu_index_reader u_rtl (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .tail_pointer            (tail_pointer),
    .reader_pointer          (reader_pointer[0]),
    .context_data_line       (context_data_line),
    .context_rows            (context_rows),
    .context_tiles           (context_tiles),
    .context_shift           (context_shift),
    .context_lines_minus_one (context_lines_minus_one),
    .fill                    (fill),
    .fill_ring               (fill_ring),
    .fill_line               (fill_line),
    .row_line_freed          (row_line_freed[0]),
    .column_line_freed       (column_line_freed[0]),
    .buffer_read_enable      (buffer_read_enable[0]),
    .buffer_read_addr        (buffer_read_addr[0]),
    .buffer_read_data        (buffer_read_data),
    .queue_full              (queue_full),
    .tile_push               (tile_push[0]),
    .tile_addr               (tile_addr[0]),
    .tile_row                (tile_row[0]),
    .tile_lines_minus_one    (tile_lines_minus_one[0]),
    .tile_context            (tile_context[0]),
    .tile_first_desc         (tile_first_desc[0])
  );

  sgu_index_reader_mutant u_mutant (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .tail_pointer            (tail_pointer),
    .reader_pointer          (reader_pointer[1]),
    .context_data_line       (context_data_line),
    .context_rows            (context_rows),
    .context_tiles           (context_tiles),
    .context_shift           (context_shift),
    .context_lines_minus_one (context_lines_minus_one),
    .fill                    (fill),
    .fill_ring               (fill_ring),
    .fill_line               (fill_line),
    .row_line_freed          (row_line_freed[1]),
    .column_line_freed       (column_line_freed[1]),
    .buffer_read_enable      (buffer_read_enable[1]),
    .buffer_read_addr        (buffer_read_addr[1]),
    .buffer_read_data        (buffer_read_data),
    .queue_full              (queue_full),
    .tile_push               (tile_push[1]),
    .tile_addr               (tile_addr[1]),
    .tile_row                (tile_row[1]),
    .tile_lines_minus_one    (tile_lines_minus_one[1]),
    .tile_context            (tile_context[1]),
    .tile_first_desc         (tile_first_desc[1])
  );

  // Track the time from a reset to the first index buffer read, and the fills before the first start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b1;
      started <= 1'b0;
      early_row <= 1'b0;
      early_column <= 1'b0;
    end else begin
      if (buffer_read_enable[0]) quiet <= 1'b0;
      if (u_rtl.start) started <= 1'b1;
      if (fill && !started && !fill_ring) early_row <= 1'b1;
      if (fill && !started && fill_ring) early_column <= 1'b1;
    end
  end

  // Assume that lines of one ring at most are filled before the reader first starts after a reset. In the
  // unit the first index line reaches its ring 16 edges after the fetcher counts its descriptor at the
  // earliest and the next line 8 edges later, while the reader starts that descriptor within 16 edges,
  // because it is never more than seven empty descriptors short of it at two cycles each.
  always_comb begin
    if (rst_n && fill && !started) assume (fill_ring ? !early_row : !early_column);
  end

  // Compare every register of the two copies except prefer_column
  `define STREAM_EQUAL(stream) \
    (u_rtl.stream.filled == u_mutant.stream.filled) && \
    (u_rtl.stream.line_pointer == u_mutant.stream.line_pointer) && \
    (u_rtl.stream.word_pointer == u_mutant.stream.word_pointer) && \
    (u_rtl.stream.words_left == u_mutant.stream.words_left) && \
    (u_rtl.stream.lines_left == u_mutant.stream.lines_left) && \
    (u_rtl.stream.skipping == u_mutant.stream.skipping) && \
    (u_rtl.stream.in_flight == u_mutant.stream.in_flight) && \
    (u_rtl.stream.first_pending == u_mutant.stream.first_pending) && \
    (u_rtl.stream.upper_half == u_mutant.stream.upper_half) && \
    (u_rtl.stream.buffer_write == u_mutant.stream.buffer_write) && \
    (u_rtl.stream.buffer_read == u_mutant.stream.buffer_read) && \
    (u_rtl.stream.buffer_count == u_mutant.stream.buffer_count) && \
    (u_rtl.stream.entries_left == u_mutant.stream.entries_left) && \
    (u_rtl.stream.g_buffer[0].word == u_mutant.stream.g_buffer[0].word) && \
    (u_rtl.stream.g_buffer[1].word == u_mutant.stream.g_buffer[1].word) && \
    (u_rtl.stream.g_buffer[2].word == u_mutant.stream.g_buffer[2].word) && \
    (u_rtl.stream.g_buffer[3].word == u_mutant.stream.g_buffer[3].word) && \
    (u_rtl.stream.g_buffer[0].u_slot_gate.open == u_mutant.stream.g_buffer[0].u_slot_gate.open) && \
    (u_rtl.stream.g_buffer[1].u_slot_gate.open == u_mutant.stream.g_buffer[1].u_slot_gate.open) && \
    (u_rtl.stream.g_buffer[2].u_slot_gate.open == u_mutant.stream.g_buffer[2].u_slot_gate.open) && \
    (u_rtl.stream.g_buffer[3].u_slot_gate.open == u_mutant.stream.g_buffer[3].u_slot_gate.open)

  assign state_equal =
    (u_rtl.state == u_mutant.state) &&
    (u_rtl.reader_pointer == u_mutant.reader_pointer) &&
    (u_rtl.rows == u_mutant.rows) &&
    (u_rtl.tiles == u_mutant.tiles) &&
    (u_rtl.shift == u_mutant.shift) &&
    (u_rtl.lines_minus_one == u_mutant.lines_minus_one) &&
    (u_rtl.data_base == u_mutant.data_base) &&
    (u_rtl.context_index == u_mutant.context_index) &&
    (u_rtl.row_base == u_mutant.row_base) &&
    (u_rtl.row_next == u_mutant.row_next) &&
    (u_rtl.column_next == u_mutant.column_next) &&
    (u_rtl.end0 == u_mutant.end0) &&
    (u_rtl.end1 == u_mutant.end1) &&
    (u_rtl.end0_valid == u_mutant.end0_valid) &&
    (u_rtl.end1_valid == u_mutant.end1_valid) &&
    (u_rtl.row_next_valid == u_mutant.row_next_valid) &&
    (u_rtl.column_next_valid == u_mutant.column_next_valid) &&
    (u_rtl.tile == u_mutant.tile) &&
    (u_rtl.tiles_left == u_mutant.tiles_left) &&
    (u_rtl.row == u_mutant.row) &&
    (u_rtl.rows_left == u_mutant.rows_left) &&
    `STREAM_EQUAL(u_row_stream) &&
    `STREAM_EQUAL(u_column_stream);

  // Start both copies in the same state, then check the outputs and the invariants that carry the proof.
  // The RTL's own assertions are removed in the script, since a_fill_free_line is a rule for the staging,
  // whose fills are free here.
  always_comb begin
    if (first) begin
      assume (state_equal);
      assume (u_rtl.prefer_column == u_mutant.prefer_column);
      assert (!rst_n);
    end else begin
      assert (reader_pointer[1] == reader_pointer[0]);
      assert (row_line_freed[1] == row_line_freed[0]);
      assert (column_line_freed[1] == column_line_freed[0]);
      assert (buffer_read_enable[1] == buffer_read_enable[0]);
      assert (buffer_read_addr[1] == buffer_read_addr[0]);
      assert (tile_push[1] == tile_push[0]);
      assert (tile_addr[1] == tile_addr[0]);
      assert (tile_row[1] == tile_row[0]);
      assert (tile_lines_minus_one[1] == tile_lines_minus_one[0]);
      assert (tile_context[1] == tile_context[0]);
      assert (tile_first_desc[1] == tile_first_desc[0]);

      // Check that prefer_column agrees once a read has been made
      assert (state_equal);
      if (!quiet) assert (u_mutant.prefer_column == u_rtl.prefer_column);

      // Hold both streams at their first line until the first read, with one ring at most filled there
      if (quiet) begin
        assert (u_rtl.u_row_stream.line_pointer == 3'd0 && u_rtl.u_column_stream.line_pointer == 3'd0);
        assert (!u_rtl.u_row_stream.in_flight && !u_rtl.u_column_stream.in_flight);
        assert (u_rtl.u_row_stream.buffer_count == 3'd0 && u_rtl.u_column_stream.buffer_count == 3'd0);
        assert (!u_rtl.u_row_stream.skipping && !u_rtl.u_column_stream.skipping);
        assert (u_rtl.state != 2'd3);
        assert (started == (u_rtl.state == 2'd2));
        if (!started) begin
          assert (u_rtl.u_row_stream.words_left == 16'd0 && u_rtl.u_column_stream.words_left == 16'd0);
          assert (u_rtl.u_row_stream.filled == 8'd0 || early_row);
          assert (u_rtl.u_column_stream.filled == 8'd0 || early_column);
          assert (!(early_row && early_column));
        end else begin
          assert (u_rtl.u_row_stream.words_left != 16'd0 && u_rtl.u_column_stream.words_left != 16'd0);
          assert (u_rtl.tiles_left != 16'd0 && !u_rtl.column_next_valid);
          assert (!(u_rtl.u_row_stream.filled[0] && u_rtl.u_column_stream.filled[0]));
        end
      end
    end
  end

  `undef STREAM_EQUAL

endmodule

// Integrated clock gate, by its function: the enable is latched while the clock is low
module sgu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) open = enable | test_enable;
  end

  assign gated_clk = clk & open;

endmodule
