// Request arbiter and request queue
module sgu_request_arbiter #(
  parameter int CONTEXTS = 8,
  localparam int INDEX_BITS = $clog2(CONTEXTS),
  localparam int INFO_BITS = 21 + INDEX_BITS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // address generators
  input  logic [3:0]                     line_valid,
  input  logic [3:0][33:0]               line_addr,
  input  logic [3:0][INDEX_BITS-1:0]     line_context,
  input  logic [3:0][11:0]               line_row,
  input  logic [3:0][3:0]                line_index,
  input  logic [3:0]                     line_first_desc,
  input  logic [3:0]                     line_last_in_tile,
  output logic [3:0]                     line_grant,

  // index fetcher
  input  logic                           fetch_valid,
  input  logic [33:0]                    fetch_addr,
  input  logic                           fetch_ring,
  input  logic [2:0]                     fetch_ring_line,
  output logic                           fetch_grant,

  // scoreboard
  input  logic                           slot_available,
  input  logic                           drop_window,
  input  logic [6:0]                     allocate_tag,
  output logic                           allocate,
  output logic [INFO_BITS-1:0]           allocate_info,
  output logic                           issue,
  output logic [6:0]                     issue_tag,

  // memory request port
  output logic                           request_valid,
  input  logic                           request_ready,
  output logic [33:0]                    request_addr,
  output logic [6:0]                     request_tag
);

  logic [4:0]  requests;
  logic [4:0]  after_last;
  logic [4:0]  upper;
  logic [4:0]  upper_first;
  logic [4:0]  lower_first;
  logic [4:0]  grant;
  logic [4:0]  last_grant;
  logic        grant_enable;
  logic [33:0] grant_addr;
  logic [INFO_BITS-1:0] grant_info;

  logic        head_clk;
  logic        spare_clk;
  logic        spare_valid;
  logic [33:0] spare_addr;
  logic [6:0]  spare_tag;
  logic        pop;
  logic        head_load;
  logic        spare_load;

  // Grant one requester a cycle, round robin after the last grant
  assign requests = {fetch_valid, line_valid};
  assign grant_enable = slot_available & ~drop_window & ~spare_valid;

  always_comb begin
    after_last = 5'd0;
    for (int index = 1; index < 5; index++) begin
      after_last[index] = after_last[index-1] | last_grant[index-1];
    end
  end

  assign upper = requests & after_last;
  assign upper_first = upper & ~(upper - 5'd1);
  assign lower_first = requests & ~(requests - 5'd1);
  assign grant = grant_enable ? ((upper != 5'd0) ? upper_first : lower_first) : 5'd0;

  assign line_grant = grant[3:0];
  assign fetch_grant = grant[4];
  assign allocate = grant != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 5'b10000;
    end else if (allocate) begin
      last_grant <= grant;
    end
  end

  // Select the granted address and build the slot sideband
  always_comb begin
    grant_addr = fetch_addr & {34{grant[4]}};
    grant_info = {1'b1, INDEX_BITS'(0), 2'd0, 1'b0, 1'b0, 8'd0, fetch_ring, fetch_ring_line, 4'd0} & {INFO_BITS{grant[4]}};
    for (int slice = 0; slice < 4; slice++) begin
      grant_addr = grant_addr | (line_addr[slice] & {34{grant[slice]}});
      grant_info = grant_info | ({1'b0, line_context[slice], 2'(slice), line_first_desc[slice], line_last_in_tile[slice], line_row[slice], line_index[slice]} & {INFO_BITS{grant[slice]}});
    end
  end

  assign allocate_info = grant_info;

  // Keep mreq_* on the head register, with one spare entry behind it, and report the tag that leaves
  assign pop = request_valid & request_ready;
  assign issue = pop;
  assign issue_tag = request_tag;
  assign head_load = allocate & (~request_valid | pop) & ~spare_valid | (pop & spare_valid);
  assign spare_load = allocate & request_valid & ~pop;

  sgu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  sgu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    request_addr <= spare_valid ? spare_addr : grant_addr;
    request_tag <= spare_valid ? spare_tag : allocate_tag;
  end

  always_ff @(posedge spare_clk) begin
    spare_addr <= grant_addr;
    spare_tag <= allocate_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      request_valid <= allocate | spare_valid | (request_valid & ~pop);
      spare_valid <= spare_load | (spare_valid & ~pop);
    end
  end

  // A grant never finds the queue full
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    !allocate || !spare_valid);

endmodule
