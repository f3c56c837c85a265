// APB interface
module sgu_apb_interface (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        main_rst_n,

  // APB slave
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // four-phase handshake toward the main domain
  output logic        access_request,
  output logic [11:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK,
    APB_WAIT_LOW
  } apb_state_t;

  apb_state_t state;

  logic main_captured;
  logic main_alive;
  logic ack_seen;

  // Capture the main reset in the pclk domain: its assertion clears the capture at once, and its end
  // reaches the capture's output two pclk edges after the main domain leaves it
  sgu_reset_sync u_main_reset_capture (
    .clk         (pclk),
    .async_rst_n (main_rst_n),
    .sync_rst_n  (main_captured)
  );

  // The capture's output falls asynchronously to pclk, so register it once more: every register of
  // the state machine decides on this one value, which is settled at each edge. It has no reset, so
  // that it follows the main domain through an APB reset too
  always_ff @(posedge pclk) begin
    main_alive <= main_captured;
  end

  sgu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (access_ack),
    .sync_out (ack_seen)
  );

  // Forward each access, or finish it with an error while the main domain is in reset, even over a pending acknowledge
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= APB_IDLE;
      access_request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
      case (state)
        APB_IDLE: begin
          // No request stays high in idle
          access_request <= 1'b0;
          if (apb_sel && !apb_ready) begin
            if (!main_alive) begin
              apb_ready <= 1'b1;
              apb_slverr <= 1'b1;
            end else begin
              access_request <= 1'b1;
              state <= APB_WAIT_ACK;
            end
          end
        end
        APB_WAIT_ACK: begin
          if (!main_alive) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            access_request <= 1'b0;
            state <= APB_WAIT_LOW;
          end else if (ack_seen) begin
            apb_ready <= 1'b1;
            apb_slverr <= access_error;
            apb_rdata <= access_rdata;
            access_request <= 1'b0;
            state <= APB_WAIT_LOW;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access stable while the request is high
  always_ff @(posedge pclk) begin
    if (state == APB_IDLE && apb_sel && !apb_ready) begin
      access_addr <= apb_addr;
      access_write <= apb_write;
      access_wdata <= apb_wdata;
    end
  end

endmodule
