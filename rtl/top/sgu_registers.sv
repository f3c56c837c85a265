// Control and status registers
module sgu_registers #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // access from the APB interface, held while the request is high
  input  logic        access_request,
  input  logic [11:0] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // controls
  output logic        desc_enable,
  output logic [6:0]  slot_limit,

  // status and events
  input  logic [3:0]  contexts_in_use,
  input  logic [6:0]  outstanding,
  input  logic        drop_window,
  input  logic        idle,
  input  logic        error_unknown,
  input  logic        error_duplicate,
  input  logic [6:0]  error_tag,
  input  logic        desc_done,
  input  logic        line_released
);

  localparam logic [6:0]  SLOTS = 7'(DEPTH);
  localparam logic [31:0] ID_VALUE = 32'h5347_5501;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_SLOT_LIMIT = 3'd2;
  localparam logic [2:0] INDEX_STATUS = 3'd3;
  localparam logic [2:0] INDEX_ERROR = 3'd4;
  localparam logic [2:0] INDEX_DONE_COUNT = 3'd5;
  localparam logic [2:0] INDEX_LINE_COUNT = 3'd6;

  logic        request_seen;
  logic [1:0]  settle;
  logic        armed;
  logic        perform;
  logic        mapped;
  logic [2:0]  index;
  logic        write_ctrl;
  logic        write_slot_limit;
  logic        write_error;

  logic [6:0]  slot_limit_field;
  logic        unknown_tag;
  logic        duplicate_tag;
  logic [6:0]  latest_tag;
  logic [31:0] done_count;
  logic [31:0] line_count;
  logic [31:0] status;
  logic [31:0] error_value;
  logic [31:0] read_value;

  // Take the request into the main domain
  sgu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_request),
    .sync_out (request_seen)
  );

  // Arm only after the request has been seen low, so that a request left over from before a reset is never served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      armed <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (settle == 2'd3 && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  // Decode the address
  assign perform = request_seen & armed & ~access_ack;
  assign index = access_addr[4:2];
  assign mapped = (access_addr[1:0] == 2'd0) & (access_addr[11:5] == 7'd0) & (index != 3'd7);
  assign write_ctrl = perform & mapped & access_write & (index == INDEX_CTRL);
  assign write_slot_limit = perform & mapped & access_write & (index == INDEX_SLOT_LIMIT);
  assign write_error = perform & mapped & access_write & (index == INDEX_ERROR);

  // Acknowledge each access, and hold the acknowledge while the request is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (perform) begin
      access_ack <= 1'b1;
    end else if (!request_seen) begin
      access_ack <= 1'b0;
    end
  end

  // Keep the answer, error flag and read data alike, through a main reset: the APB side can still complete on an
  // acknowledge that it took before the reset, up to one pclk edge after rst_n falls
  always_ff @(posedge clk) begin
    if (perform) begin
      access_error <= ~mapped;
      access_rdata <= (mapped && !access_write) ? read_value : 32'd0;
    end
  end

  // Build the read value
  always_comb begin
    status = 32'd0;
    status[3:0] = contexts_in_use;
    status[14:8] = outstanding;
    status[16] = drop_window;
    status[17] = idle;
  end

  always_comb begin
    error_value = 32'd0;
    error_value[0] = unknown_tag;
    error_value[1] = duplicate_tag;
    error_value[14:8] = latest_tag;
  end

  always_comb begin
    case (index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CTRL: read_value = {31'd0, desc_enable};
      INDEX_SLOT_LIMIT: read_value = {25'd0, slot_limit_field};
      INDEX_STATUS: read_value = status;
      INDEX_ERROR: read_value = error_value;
      INDEX_DONE_COUNT: read_value = done_count;
      INDEX_LINE_COUNT: read_value = line_count;
      default: read_value = 32'd0;
    endcase
  end

  // Update the writable fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_enable <= 1'b1;
      slot_limit_field <= SLOTS;
      slot_limit <= SLOTS;
    end else begin
      if (write_ctrl) begin
        desc_enable <= access_wdata[0];
      end
      if (write_slot_limit) begin
        slot_limit_field <= access_wdata[6:0];
      end
      slot_limit <= (slot_limit_field > SLOTS) ? SLOTS : slot_limit_field;
    end
  end

  // Record tag errors, a new error winning over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_tag <= 1'b0;
      duplicate_tag <= 1'b0;
      latest_tag <= 7'd0;
    end else begin
      unknown_tag <= (unknown_tag & ~(write_error & access_wdata[0])) | error_unknown;
      duplicate_tag <= (duplicate_tag & ~(write_error & access_wdata[1])) | error_duplicate;
      if (error_unknown || error_duplicate) begin
        latest_tag <= error_tag;
      end
    end
  end

  // Count completed descriptors and released data lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 32'd0;
      line_count <= 32'd0;
    end else begin
      if (desc_done) begin
        done_count <= done_count + 32'd1;
      end
      if (line_released) begin
        line_count <= line_count + 32'd1;
      end
    end
  end

endmodule
