// Read port, queue and gap request
module sgu_slice_read_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              rd_valid,
  output logic              rd_ready,
  input  logic [8:0]        rd_addr,
  output logic              rd_rvalid,
  output logic [511:0]      rd_rdata,
  input  logic              value_busy,
  input  logic              index_busy,
  input  logic [4:0][127:0] bank_data,
  output logic              read_issue,
  output logic              read_index,
  output logic [7:0]        read_row,
  input  logic              gap_in,
  output logic              gap_out
);

  logic [1:0]      stored;
  logic [1:0][8:0] entry_addr;
  logic [1:0][2:0] entry_age;
  logic            head_requested;
  logic            ready_reg;
  logic            accept;
  logic            head_valid;
  logic [8:0]      head_addr;
  logic            blocked;
  logic            bypass;
  logic            push;
  logic            pop;
  logic [1:0]      stored_next;
  logic [2:0]      promoted_age;
  logic            own_request;
  logic            bank_read;
  logic            bank_read_index;
  logic            result_read;
  logic            result_index;
  logic            rvalid_reg;
  logic            gated_clk;

  // Gate both handshake outputs by the raw reset input, so that no read is
  // accepted or returned on the first edge of a reset, before the synchronous reset acts.
  // The raw reset reaches the outputs only: the queue takes the registered ready, and on the
  // edge that ends a reset's first cycle the synchronized reset clears the queue and the
  // read tracking anyway, so no register samples the asynchronous assertion.
  assign rd_ready = ready_reg & port_rst_n;
  assign rd_rvalid = rvalid_reg & port_rst_n;

  // Serve the head, or the new read when the queue is empty
  assign accept = rd_valid & ready_reg;
  assign head_valid = (stored != 2'd0) | accept;
  assign head_addr = (stored != 2'd0) ? entry_addr[0] : rd_addr;
  assign blocked = head_addr[8] ? index_busy : value_busy;
  assign read_issue = head_valid & ~blocked;
  assign read_index = head_addr[8];
  assign read_row = head_addr[7:0];

  // Update the queue
  assign bypass = (stored == 2'd0) & accept & ~blocked;
  assign push = accept & ~bypass;
  assign pop = (stored != 2'd0) & ~blocked;
  assign stored_next = stored + 2'(push) - 2'(pop);
  assign promoted_age = (entry_age[1] == 3'd7) ? 3'd7 : entry_age[1] + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 2'd0;
      ready_reg <= 1'b0;
    end else begin
      stored <= stored_next;
      ready_reg <= stored_next != 2'd2;
    end
  end

  // Shift the entries, ages count from acceptance
  always_ff @(posedge clk) begin
    if (pop) begin
      entry_addr[0] <= (stored == 2'd2) ? entry_addr[1] : rd_addr;
      entry_age[0] <= (stored == 2'd2) ? promoted_age : 3'd0;
    end else if ((stored == 2'd0) & push) begin
      entry_addr[0] <= rd_addr;
      entry_age[0] <= 3'd0;
    end else if (entry_age[0] != 3'd7) begin
      entry_age[0] <= entry_age[0] + 3'd1;
    end
    if (push & (stored == 2'd1) & ~pop) begin
      entry_addr[1] <= rd_addr;
      entry_age[1] <= 3'd0;
    end else if (entry_age[1] != 3'd7) begin
      entry_age[1] <= entry_age[1] + 3'd1;
    end
  end

  // Request one gap once the blocked head has waited 8 cycles
  assign own_request = (stored != 2'd0) & blocked & (entry_age[0] == 3'd7) & ~head_requested;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_requested <= 1'b0;
      gap_out <= 1'b0;
    end else begin
      head_requested <= ~pop & (head_requested | own_request);
      gap_out <= gap_in | own_request;
    end
  end

  // Track the read through the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      result_read <= 1'b0;
      rvalid_reg <= 1'b0;
    end else begin
      bank_read <= read_issue;
      result_read <= bank_read;
      rvalid_reg <= result_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_index <= read_index;
    result_index <= bank_read_index;
  end

  sgu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (result_read),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Output register
  always_ff @(posedge gated_clk) begin
    rd_rdata <= result_index ? {384'd0, bank_data[4]} : {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};
  end

  // Check the queue bounds
  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !(push & (stored == 2'd2)));

endmodule
