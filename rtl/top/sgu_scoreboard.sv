// Reorder scoreboard
module sgu_scoreboard #(
  parameter int DEPTH = 64,
  parameter int CONTEXTS = 8,
  localparam int INFO_BITS = 21 + $clog2(CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // allocation at the grant
  input  logic [6:0]           slot_limit,
  output logic                 slot_available,
  input  logic                 allocate,
  input  logic [INFO_BITS-1:0] allocate_info,
  output logic [6:0]           allocate_tag,
  output logic [6:0]           outstanding,

  // request handshake on mreq_*
  input  logic                 issue,
  input  logic [6:0]           issue_tag,

  // memory return
  input  logic                 drop_window,
  output logic                 return_ready,
  input  logic                 return_valid,
  input  logic [6:0]           return_tag,
  input  logic [511:0]         return_data,
  output logic                 error_unknown,
  output logic                 error_duplicate,
  output logic [6:0]           error_tag,

  // in-order release
  input  logic                 gap_hold,
  output logic                 release_strobe,
  output logic                 release_index,
  output logic [INFO_BITS-1:0] release_info,
  output logic [511:0]         release_data
);

  localparam int STORE_ADDR_BITS = (DEPTH > 64) ? 7 : 6;
  localparam logic [6:0] LAST_SLOT = 7'(DEPTH - 1);

  logic                        capture;
  logic                        capture_clk;
  logic                        captured_valid;
  logic                        captured_drop;
  logic [6:0]                  captured_tag;
  logic [511:0]                captured_data;

  logic [DEPTH-1:0]            granted;
  logic [DEPTH-1:0]            issued;
  logic [DEPTH-1:0]            written;
  logic [DEPTH-1:0]            index_kind;
  logic [DEPTH-1:0][INFO_BITS-1:0] info_table;

  logic [6:0]                  allocate_pointer;
  logic [6:0]                  release_pointer;
  logic [6:0]                  released_pointer;
  logic [DEPTH-1:0]            allocate_select;
  logic [DEPTH-1:0]            tag_select;
  logic [DEPTH-1:0]            issue_select;
  logic [DEPTH-1:0]            release_select;
  logic [DEPTH-1:0]            released_select;

  logic                        check;
  logic                        tag_issued;
  logic                        tag_written;
  logic                        store_write;
  logic                        head_written;
  logic                        head_index;
  logic [2:0]                  index_hold;
  logic                        release_now;

  // Capture the return at the port
  assign capture = return_valid & return_ready;

  sgu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_data <= return_data;
  end

  always_ff @(posedge clk) begin
    captured_tag <= return_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ready <= 1'b0;
      captured_valid <= 1'b0;
      captured_drop <= 1'b0;
    end else begin
      return_ready <= 1'b1;
      captured_valid <= capture;
      captured_drop <= drop_window;
    end
  end

  // Decode the slot pointers and the returned tag
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      allocate_select[slot] = allocate_pointer == 7'(slot);
      tag_select[slot] = captured_tag == 7'(slot);
      issue_select[slot] = issue_tag == 7'(slot);
      release_select[slot] = release_pointer == 7'(slot);
      released_select[slot] = released_pointer == 7'(slot);
    end
  end

  // Take a return only for an issued slot, and drop it as unknown for a free or granted slot
  assign tag_issued = |(tag_select & issued);
  assign tag_written = |(tag_select & written);
  assign check = captured_valid & ~captured_drop;
  assign store_write = check & tag_issued;
  assign error_unknown = check & ~tag_issued & ~tag_written;
  assign error_duplicate = check & tag_written;
  assign error_tag = captured_tag;

  // Release the head slot once written, and hold an index line while staging drains
  assign head_written = |(release_select & written);
  assign head_index = |(release_select & index_kind);
  assign release_now = head_written & ~gap_hold & ~(head_index & (index_hold != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_hold <= 3'd0;
    end else if (release_now && head_index) begin
      index_hold <= 3'd7;
    end else if (index_hold != 3'd0) begin
      index_hold <= index_hold - 3'd1;
    end
  end

  // Track every slot through FREE, GRANTED, ISSUED and RETURNED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      issued <= '0;
      written <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (allocate && allocate_select[slot]) begin
          granted[slot] <= 1'b1;
        end
        if (issue && issue_select[slot]) begin
          issued[slot] <= 1'b1;
        end
        if (store_write && tag_select[slot]) begin
          granted[slot] <= 1'b0;
          issued[slot] <= 1'b0;
          written[slot] <= 1'b1;
        end
        if (release_now && release_select[slot]) begin
          written[slot] <= 1'b0;
        end
      end
    end
  end

  // Advance the circular buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= 7'd0;
      release_pointer <= 7'd0;
      outstanding <= 7'd0;
      release_strobe <= 1'b0;
    end else begin
      if (allocate) begin
        allocate_pointer <= (allocate_pointer == LAST_SLOT) ? 7'd0 : allocate_pointer + 7'd1;
      end
      if (release_now) begin
        release_pointer <= (release_pointer == LAST_SLOT) ? 7'd0 : release_pointer + 7'd1;
      end
      outstanding <= outstanding + 7'(allocate) - 7'(release_now);
      release_strobe <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      released_pointer <= release_pointer;
    end
  end

  assign allocate_tag = allocate_pointer;
  assign slot_available = outstanding < slot_limit;

  // Write each slot's sideband at its grant
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        info_clk;
    logic [INFO_BITS-1:0] info;

    sgu_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (allocate & allocate_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info <= allocate_info;
    end

    assign info_table[slot] = info;
    assign index_kind[slot] = info[INFO_BITS-1];
  end

  // Read the sideband of the slot released at the last edge
  always_comb begin
    release_info = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      release_info = release_info | (info_table[slot] & {INFO_BITS{released_select[slot]}});
    end
  end

  assign release_index = release_info[INFO_BITS-1];

  // Reorder store, row = slot
  sgu_reorder_store #(
    .DEPTH (DEPTH)
  ) u_store (
    .clk          (clk),
    .write_enable (store_write),
    .write_addr   (captured_tag[STORE_ADDR_BITS-1:0]),
    .write_data   (captured_data),
    .read_enable  (release_now),
    .read_addr    (release_pointer[STORE_ADDR_BITS-1:0]),
    .read_data    (release_data)
  );

  // Slot invariants
  a_allocate_free: assert property (@(posedge clk) disable iff (!rst_n)
    !allocate || (slot_available && !(|(allocate_select & (granted | written)))));

  a_issue_granted: assert property (@(posedge clk) disable iff (!rst_n)
    !issue || (|(issue_select & granted & ~issued)));

  a_issued_granted: assert property (@(posedge clk) disable iff (!rst_n)
    (issued & ~granted) == '0);

  a_release_written: assert property (@(posedge clk) disable iff (!rst_n)
    !release_now || (|(release_select & written & ~granted)));

  a_write_issued: assert property (@(posedge clk) disable iff (!rst_n)
    !store_write || !(|(tag_select & (written | ~issued))));

  a_outstanding_bound: assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= 7'(DEPTH));

endmodule
