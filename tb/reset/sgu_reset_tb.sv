// Four-state reset testbench
`timescale 1ns/1ps
module sgu_reset_tb;

  localparam int IDLE_CYCLES = 400;
  localparam int BURST_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 4;
  localparam int RETURN_LATENCY = 20;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [127:0] desc_data = '0;
  wire          desc_done;

  wire          mreq_valid;
  logic         mreq_ready = 1'b0;
  wire  [33:0]  mreq_addr;
  wire  [6:0]   mreq_tag;

  logic         mret_valid = 1'b0;
  wire          mret_ready;
  logic [6:0]   mret_tag = '0;
  logic [511:0] mret_data = '0;

  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  logic [3:0]   rd_valid = '0;
  logic [8:0]   rd_addr [4];
  wire  [3:0]   rd_ready;
  wire  [3:0]   rd_rvalid;
  wire  [511:0] rd0_rdata;
  wire  [511:0] rd1_rdata;
  wire  [511:0] rd2_rdata;
  wire  [511:0] rd3_rdata;

  sgu_top dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .desc_done  (desc_done),
    .mreq_valid (mreq_valid),
    .mreq_ready (mreq_ready),
    .mreq_addr  (mreq_addr),
    .mreq_tag   (mreq_tag),
    .mret_valid (mret_valid),
    .mret_ready (mret_ready),
    .mret_tag   (mret_tag),
    .mret_data  (mret_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .rd0_valid  (rd_valid[0]),
    .rd0_ready  (rd_ready[0]),
    .rd0_addr   (rd_addr[0]),
    .rd0_rvalid (rd_rvalid[0]),
    .rd0_rdata  (rd0_rdata),
    .rd1_valid  (rd_valid[1]),
    .rd1_ready  (rd_ready[1]),
    .rd1_addr   (rd_addr[1]),
    .rd1_rvalid (rd_rvalid[1]),
    .rd1_rdata  (rd1_rdata),
    .rd2_valid  (rd_valid[2]),
    .rd2_ready  (rd_ready[2]),
    .rd2_addr   (rd_addr[2]),
    .rd2_rvalid (rd_rvalid[2]),
    .rd2_rdata  (rd2_rdata),
    .rd3_valid  (rd_valid[3]),
    .rd3_ready  (rd_ready[3]),
    .rd3_addr   (rd_addr[3]),
    .rd3_rvalid (rd_rvalid[3]),
    .rd3_rdata  (rd3_rdata),
    .scan_en    (1'b0),
    .scan_in    (21'd0),
    .scan_out   ()
  );

  // Clocks at their functional periods
  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  always #2.5 pclk = ~pclk;

  initial begin
    for (int s = 0; s < 4; s++) rd_addr[s] = '0;
  end

  // Control outputs, each checked for 0 or 1
  localparam int CONTROLS = 14;
  wire [CONTROLS-1:0] control = {apb_slverr, apb_ready, rd_rvalid, rd_ready, mret_ready, mreq_valid,
                                 desc_done, desc_ready};
  string control_name [CONTROLS] = '{"desc_ready", "desc_done", "mreq_valid", "mret_ready",
                                     "rd0_ready", "rd1_ready", "rd2_ready", "rd3_ready",
                                     "rd0_rvalid", "rd1_rvalid", "rd2_rvalid", "rd3_rvalid",
                                     "apb_ready", "apb_slverr"};
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];

  // Outputs gated by a raw reset, which must be 0 while it is asserted
  wire [CONTROLS-1:0] gated_by_main = 14'b00_1111_1111_1111;
  wire [CONTROLS-1:0] gated_by_apb  = 14'b01_0000_0000_0000;
  int reset_errors = 0;

  longint cycle = 0;
  longint released_cycle = -1;
  bit checking = 1'b0;
  bit failed = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Judge the control outputs between clock edges
  always @(negedge clk or negedge pclk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if (checking && control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown_count[i] == 0) first_unknown[i] = int'(cycle);
        unknown_count[i]++;
        if (unknown_count[i] <= REPORT_LIMIT)
          $display("reset-sim: ERROR %s is %b at cycle %0d (%0t)", control_name[i], control[i], cycle, $time);
      end
      if (!rst_n && cycle > 2 && gated_by_main[i] && control[i] !== 1'b0) begin
        reset_errors++;
        if (reset_errors <= REPORT_LIMIT)
          $display("reset-sim: ERROR %s is %b while rst_n is asserted", control_name[i], control[i]);
      end
      if (!presetn && cycle > 2 && gated_by_apb[i] && control[i] !== 1'b0) begin
        reset_errors++;
        if (reset_errors <= REPORT_LIMIT)
          $display("reset-sim: ERROR %s is %b while presetn is asserted", control_name[i], control[i]);
      end
    end
  end

  // Payload outputs may be unknown until first use; note when each becomes known
  localparam int PAYLOADS = 7;
  wire [PAYLOADS-1:0] payload_known = {~^rd3_rdata !== 1'bx, ~^rd2_rdata !== 1'bx, ~^rd1_rdata !== 1'bx,
                                       ~^rd0_rdata !== 1'bx, ~^apb_rdata !== 1'bx, ~^mreq_tag !== 1'bx,
                                       ~^mreq_addr !== 1'bx};
  string payload_name [PAYLOADS] = '{"mreq_addr", "mreq_tag", "apb_rdata", "rd0_rdata", "rd1_rdata",
                                     "rd2_rdata", "rd3_rdata"};
  longint payload_known_at [PAYLOADS];

  initial begin
    for (int i = 0; i < PAYLOADS; i++) payload_known_at[i] = -1;
  end

  always @(negedge clk) begin
    for (int i = 0; i < PAYLOADS; i++) begin
      if (checking && payload_known_at[i] < 0 && payload_known[i]) payload_known_at[i] = cycle;
    end
  end

  // Memory: take every request and return it RETURN_LATENCY cycles later, one a cycle
  localparam int QUEUE = 256;
  logic [6:0] pending_tag [QUEUE];
  longint pending_due [QUEUE];
  int pending_head = 0;
  int pending_tail = 0;
  int requests = 0;
  int returns = 0;
  int done_pulses = 0;
  int read_returns = 0;

  always @(posedge clk) begin
    if (mreq_valid === 1'b1 && mreq_ready === 1'b1) begin
      pending_tag[pending_tail % QUEUE] <= mreq_tag;
      pending_due[pending_tail % QUEUE] <= cycle + RETURN_LATENCY;
      pending_tail <= pending_tail + 1;
      requests <= requests + 1;
    end
    if (mret_valid && mret_ready === 1'b1) begin
      pending_head <= pending_head + 1;
      returns <= returns + 1;
    end
    if (desc_done === 1'b1) done_pulses <= done_pulses + 1;
    read_returns <= read_returns + (rd_rvalid[0] === 1'b1) + (rd_rvalid[1] === 1'b1) + (rd_rvalid[2] === 1'b1)
                    + (rd_rvalid[3] === 1'b1);
  end

  // Return data: 32-bit entry k of every line holds k, so row pointers and column indices count up
  always @(negedge clk) begin
    if (pending_head != pending_tail && pending_due[pending_head % QUEUE] <= cycle) begin
      mret_valid <= 1'b1;
      mret_tag <= pending_tag[pending_head % QUEUE];
      for (int k = 0; k < 16; k++) mret_data[32 * k +: 32] <= 32'(k);
    end else begin
      mret_valid <= 1'b0;
      mret_tag <= '0;
      mret_data <= '0;
    end
  end

  // Do one APB access and give its read data
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic slverr);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  // Registers, and the values they take at reset
  localparam int REGISTERS = 7;
  logic [11:0] register_address [REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018};
  logic [31:0] register_reset [REGISTERS] = '{32'h5347_5501, 32'd1, 32'd64, 32'd0, 32'd0, 32'd0, 32'd0};
  bit register_checked [REGISTERS] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
  string register_name [REGISTERS] = '{"ID", "CTRL", "SLOT_LIMIT", "STATUS", "ERROR", "DONE_COUNT", "LINE_COUNT"};

  // Reset, idle, then a short burst of traffic
  // Hold the resets for the specification's minimum of 4 pclk cycles unless +reset_pclk_cycles says otherwise
  int reset_pclk_cycles;
  logic [31:0] read_data;
  logic read_error;
  int burst_start;

  initial begin
    for (int i = 0; i < CONTROLS; i++) unknown_count[i] = 0;
    if (!$value$plusargs("reset_pclk_cycles=%d", reset_pclk_cycles)) reset_pclk_cycles = 4;
    $display("reset-sim: rst_n and presetn asserted for %0d pclk cycles", reset_pclk_cycles);
    repeat (reset_pclk_cycles) @(posedge pclk);
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge clk);
    released_cycle = cycle;
    checking = 1'b1;
    $display("reset-sim: resets released, checking from cycle %0d", cycle);

    // Idle inputs past the drop window
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset-sim: %0d idle cycles done", IDLE_CYCLES);

    // Every register reads known, and those with a reset value read it
    for (int r = 0; r < REGISTERS; r++) begin
      apb_access(1'b0, register_address[r], 32'd0, read_data, read_error);
      $display("reset-sim: register %-10s reads 0x%08h, slverr %b", register_name[r], read_data, read_error);
      if ((^read_data) === 1'bx || read_error !== 1'b0) begin
        $display("reset-sim: ERROR register %s reads unknown bits or an error", register_name[r]);
        failed = 1'b1;
      end else if (register_checked[r] && read_data !== register_reset[r]) begin
        $display("reset-sim: ERROR register %s should read 0x%08h", register_name[r], register_reset[r]);
        failed = 1'b1;
      end
    end

    // One descriptor of two block rows, two tiles of two lines
    mreq_ready = 1'b1;
    burst_start = int'(cycle);
    @(negedge clk);
    desc_data = '0;
    desc_data[33:0] = 34'h100;
    desc_data[67:34] = 34'h1000;
    desc_data[79:68] = 12'd2;
    desc_data[95:80] = 16'd2;
    desc_data[103:100] = 4'd1;
    desc_valid = 1'b1;
    do @(posedge clk); while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = '0;
    $display("reset-sim: descriptor accepted at cycle %0d", cycle);
    while (done_pulses == 0 && cycle < burst_start + BURST_TIMEOUT) @(posedge clk);
    $display("reset-sim: %0d requests, %0d returns, %0d done pulses by cycle %0d", requests, returns, done_pulses,
             cycle);

    // Read value row 0 and index row 0 of every slice
    @(negedge clk);
    for (int s = 0; s < 4; s++) rd_valid[s] = 1'b1;
    for (int s = 0; s < 4; s++) rd_addr[s] = 9'h000;
    do @(posedge clk); while (rd_ready !== 4'hF);
    @(negedge clk);
    for (int s = 0; s < 4; s++) rd_addr[s] = 9'h100;
    do @(posedge clk); while (rd_ready !== 4'hF);
    @(negedge clk);
    rd_valid = '0;
    for (int s = 0; s < 4; s++) rd_addr[s] = '0;
    repeat (50) @(posedge clk);
    $display("reset-sim: %0d read returns", read_returns);

    // Judge the burst and every control output
    if (requests != 6 || returns != 6 || done_pulses != 1 || read_returns != 8) begin
      $display("reset-sim: ERROR the burst should give 6 requests, 6 returns, 1 done pulse and 8 read returns");
      failed = 1'b1;
    end
    if (reset_errors != 0) failed = 1'b1;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        failed = 1'b1;
        $display("reset-sim: %-10s FAIL, unknown in %0d samples from cycle %0d", control_name[i], unknown_count[i],
                 first_unknown[i]);
      end else begin
        $display("reset-sim: %-10s known in every sample", control_name[i]);
      end
    end
    for (int i = 0; i < PAYLOADS; i++) begin
      if (payload_known_at[i] < 0)
        $display("reset-sim: %-10s payload, still unknown at the end", payload_name[i]);
      else
        $display("reset-sim: %-10s payload, known from cycle %0d", payload_name[i], payload_known_at[i]);
    end
    $display("reset-sim: %0d cycles checked after release", cycle - released_cycle);
    if (failed) $display("RESET-SIM FAIL");
    else $display("RESET-SIM PASS");
    $finish;
  end

endmodule
