// Index ring stream
module sgu_index_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // descriptor control
  input  logic        start,
  input  logic [16:0] start_entries,
  input  logic        skip,
  output logic        done,

  // ring lines written by staging
  input  logic        fill,
  input  logic [2:0]  fill_line,
  output logic        line_freed,

  // index buffer read port
  output logic        read_request,
  output logic [5:0]  read_word,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  // 32-bit entries in list order
  output logic        entry_valid,
  output logic        entry_first,
  output logic [31:0] entry,
  input  logic        entry_pop
);

  logic [7:0]       filled;
  logic [2:0]       line_pointer;
  logic [2:0]       word_pointer;
  logic [15:0]      words_left;
  logic [12:0]      lines_left;
  logic [16:0]      entries_left;
  logic             skipping;
  logic             in_flight;
  logic             first_pending;
  logic             upper_half;

  logic [3:0][63:0] buffer;
  logic [1:0]       buffer_write;
  logic [1:0]       buffer_read;
  logic [2:0]       buffer_count;
  logic [63:0]      head_word;
  logic             push;
  logic             word_pop;
  logic             line_end;
  logic             skip_line;

  // Read the next word of a filled ring line while the buffer has room
  assign read_request = ~skipping & (words_left != 16'd0) & filled[line_pointer] & ((buffer_count + 3'(in_flight)) < 3'd4);
  assign read_word = {line_pointer, word_pointer};
  assign line_end = read_grant & ((word_pointer == 3'd7) | (words_left == 16'd1));

  // Free a skipped line once it has been written
  assign skip_line = skipping & (lines_left != 13'd0) & filled[line_pointer];
  assign line_freed = line_end | skip_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 8'd0;
      line_pointer <= 3'd0;
      word_pointer <= 3'd0;
      words_left <= 16'd0;
      lines_left <= 13'd0;
      skipping <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_grant;
      if (start) begin
        words_left <= 16'((start_entries + 17'd1) >> 1);
        lines_left <= 13'((start_entries + 17'd15) >> 4);
        word_pointer <= 3'd0;
        skipping <= 1'b0;
      end else if (skip) begin
        skipping <= 1'b1;
        words_left <= 16'd0;
      end else if (read_grant) begin
        words_left <= words_left - 16'd1;
        word_pointer <= line_end ? 3'd0 : word_pointer + 3'd1;
      end
      if (line_freed) begin
        line_pointer <= line_pointer + 3'd1;
        lines_left <= lines_left - 13'd1;
        word_pointer <= 3'd0;
      end
      for (int line = 0; line < 8; line++) begin
        if (fill && fill_line == 3'(line)) begin
          filled[line] <= 1'b1;
        end
        if (line_freed && line_pointer == 3'(line)) begin
          filled[line] <= 1'b0;
        end
      end
    end
  end

  // Buffer up to four words, counting the one in flight
  assign push = in_flight & ~skipping;
  assign head_word = buffer[buffer_read];

  for (genvar slot = 0; slot < 4; slot++) begin : g_buffer
    logic        slot_clk;
    logic [63:0] word;

    sgu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & (buffer_write == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= read_data;
    end

    assign buffer[slot] = word;
  end

  // Hand out the entries, low half first
  assign entry_valid = (buffer_count != 3'd0) & (entries_left != 17'd0);
  assign entry_first = first_pending;
  assign entry = upper_half ? head_word[63:32] : head_word[31:0];
  assign word_pop = entry_pop & (upper_half | (entries_left == 17'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
      entries_left <= 17'd0;
      upper_half <= 1'b0;
      first_pending <= 1'b0;
    end else if (start) begin
      entries_left <= start_entries;
      upper_half <= 1'b0;
      first_pending <= 1'b1;
    end else if (skip) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
      entries_left <= 17'd0;
      upper_half <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (word_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(word_pop);
      if (entry_pop) begin
        entries_left <= entries_left - 17'd1;
        upper_half <= ~word_pop;
        first_pending <= 1'b0;
      end
    end
  end

  assign done = (entries_left == 17'd0) & (lines_left == 13'd0) & ~in_flight;

  a_fill_free_line: assert property (@(posedge clk) disable iff (!rst_n)
    !fill || !filled[fill_line]);

  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !entry_pop || entry_valid);

endmodule
