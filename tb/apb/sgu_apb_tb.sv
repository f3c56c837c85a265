// APB interface and registers testbench
`timescale 1ns / 1ps

module sgu_apb_tb;
  import sgu_ref_model_pkg::*;
  import sgu_apb_driver_pkg::*;

  localparam int ID_ADDRESS = 'h000;
  localparam int SLOT_LIMIT_ADDRESS = 'h008;
  localparam logic [31:0] ID_VALUE = 32'h5347_5501;
  localparam real PCLK_PERIOD_NS = 5.0;

  // The same bound as the top-level testbench: 8 wait states, and 4 more while an old acknowledge drops
  localparam int ACCESS_CYCLE_LIMIT = 13;

  // Clocks and resets
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic main_rst_n;
  logic apb_rst_n;

  // APB
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready_register;
  logic apb_ready;
  logic apb_slverr;

  // Handshake between the two domains
  logic access_request;
  logic [11:0] access_addr;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_ack;
  logic [31:0] access_rdata;
  logic access_error;

  // Register outputs, unused here
  logic desc_enable;
  logic [6:0] slot_limit;

  // Synchronize the resets and gate apb_ready as the top does
  sgu_reset_sync u_main_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (main_rst_n)
  );

  sgu_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  assign apb_ready = apb_ready_register & presetn;

  sgu_apb_interface u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .main_rst_n     (main_rst_n),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready_register),
    .apb_slverr     (apb_slverr),
    .access_request (access_request),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  sgu_registers #(
    .DEPTH (64)
  ) u_registers (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .access_request  (access_request),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .desc_enable     (desc_enable),
    .slot_limit      (slot_limit),
    .contexts_in_use (4'd0),
    .outstanding     (7'd0),
    .drop_window     (1'b0),
    .idle            (1'b1),
    .error_unknown   (1'b0),
    .error_duplicate (1'b0),
    .error_tag       (7'd0),
    .desc_done       (1'b0),
    .line_released   (1'b0)
  );

  apb_driver apb;
  string test_name = "";

  // First pclk edge at which access_request must be low, while rst_n is low
  longint unsigned request_low_from = 0;

  // Access cycles of the first read after the last main reset
  int last_access_cycles = 0;

  // Clocks
  initial begin : main_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial apb = new();

  always @(posedge clk) cycle++;

  // APB master and pin rules
  bit apb_rule_broken [3] = '{default: 0};

  function automatic void apb_rule(int rule, string message);
    if (apb_rule_broken[rule]) return;
    apb_rule_broken[rule] = 1;
    fail($sformatf("%s (reported once)", message));
  endfunction

  always @(posedge pclk) begin : apb_domain
    if (presetn) begin
      if (apb_ready && !(apb_sel && apb_enable)) apb_rule(0, "apb_ready high outside an access phase");
      if (!apb_ready && (apb_slverr || apb_rdata != '0)) begin
        apb_rule(1, $sformatf("apb_slverr %0d and apb_rdata 0x%08h outside the completing cycle", apb_slverr,
                              apb_rdata));
      end
    end
    if (!rst_n && request_low_from != 0 && apb.pclk_cycle + 1 >= request_low_from && access_request) begin
      fail($sformatf("access_request high at pclk edge %0d with the main reset seen since edge %0d",
                     apb.pclk_cycle + 1, request_low_from - 2));
    end
    apb.step(presetn, apb_ready, apb_rdata, apb_slverr);
    apb_sel <= apb.sel;
    apb_enable <= apb.enable;
    apb_write <= apb.write;
    apb_addr <= apb.address;
    apb_wdata <= apb.wdata;
  end

  // Time of pclk edge n, counted as the driver counts them
  function automatic real pclk_edge_time(longint unsigned n);
    return PCLK_PERIOD_NS / 2.0 + PCLK_PERIOD_NS * real'(n - 1);
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_result(input int id);
    while (!apb.results.exists(id)) @(posedge pclk);
  endtask

  // Name a pclk edge after P, the first edge after the main reset falls
  function automatic string edge_from(longint unsigned edge_number, longint unsigned reset_edge);
    if (edge_number >= reset_edge) return $sformatf("P+%0d", edge_number - reset_edge);
    return $sformatf("P-%0d", reset_edge - edge_number);
  endfunction

  // A read that must complete normally with a value, within the access cycle bound
  task automatic expect_read(input int address, input logic [31:0] value, input string what);
    int id;
    id = apb.submit(0, address, '0);
    wait_result(id);
    if (apb.results[id].aborted || apb.results[id].slverr || apb.results[id].rdata != value) begin
      fail($sformatf("%s: read of 0x%03h answered slverr %0d, aborted %0d, with 0x%08h after %0d access cycles, expected 0x%08h",
                     what, address, apb.results[id].slverr, apb.results[id].aborted, apb.results[id].rdata,
                     apb.results[id].access_cycles, value));
    end else if (apb.results[id].access_cycles > ACCESS_CYCLE_LIMIT) begin
      fail($sformatf("%s: read of 0x%03h took %0d access cycles, more than %0d", what, address,
                     apb.results[id].access_cycles, ACCESS_CYCLE_LIMIT));
    end
  endtask

  // Assert both resets, release them, and read ID
  task automatic bring_up();
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    expect_read(ID_ADDRESS, ID_VALUE, "after both resets");
    note($sformatf("%s: out of reset, ID reads 0x%08h", test_name, ID_VALUE));
  endtask

  // Release the main reset and start a read of ID in the first cycle after the interface sees the end of the reset.
  // It sees the end at the third pclk edge after main_rst_n rises, Q+2 with Q the first, so the read's setup phase is
  // sampled at Q+3, and the read must complete normally.
  task automatic leave_main_reset(input string what);
    longint unsigned first_edge;
    int id;
    request_low_from = 0;
    rst_n = 1'b1;
    wait (main_rst_n === 1'b1);
    first_edge = apb.pclk_cycle + 1;
    while (pclk_edge_time(first_edge) <= $realtime) first_edge++;
    apb.hold_until = first_edge + 2;
    id = apb.submit(0, ID_ADDRESS, '0);
    wait_result(id);
    if (apb.results[id].start_cycle != first_edge + 2) begin
      fail($sformatf("bench: %s: the read did not begin at edge Q+3", what));
    end
    if (apb.results[id].aborted || apb.results[id].slverr || apb.results[id].rdata != ID_VALUE) begin
      fail($sformatf("%s: read of ID begun at Q+3 answered slverr %0d, aborted %0d, with 0x%08h after %0d access cycles",
                     what, apb.results[id].slverr, apb.results[id].aborted, apb.results[id].rdata,
                     apb.results[id].access_cycles));
    end else if (apb.results[id].access_cycles > ACCESS_CYCLE_LIMIT) begin
      fail($sformatf("%s: read of ID begun at Q+3 took %0d access cycles, more than %0d", what,
                     apb.results[id].access_cycles, ACCESS_CYCLE_LIMIT));
    end
    last_access_cycles = apb.results[id].access_cycles;
  endtask

  // The split state that a fall of the main-alive flag inside the setup window of edge P could leave before the
  // flag was registered once more: the state machine took the reset branch for its state, apb_ready and
  // apb_slverr, and the alive branch for access_request. It is deposited after P on every RTL.
  task automatic test_apb_split();
    int id;
    longint unsigned setup_edge;

    // A read of ID completes normally
    expect_read(ID_ADDRESS, ID_VALUE, "read before the split");
    note("apb_split: read of ID before the main reset completed normally");

    // The next read's setup phase is sampled at edge P, with rst_n falling 200 ps before it
    setup_edge = apb.pclk_cycle + 6;
    apb.hold_until = setup_edge - 1;
    id = apb.submit(0, ID_ADDRESS, '0);
    wait_until(pclk_edge_time(setup_edge) - 0.2);
    rst_n = 1'b0;
    @(posedge pclk);
    #(0.5);
    if (apb.pclk_cycle != setup_edge || apb.state != APB_ACCESS || apb.results.exists(id)) begin
      fail($sformatf("bench: the read's setup phase was not sampled at pclk edge %0d", setup_edge));
    end
    u_apb.state = u_apb.state.first();
    u_apb.access_request = 1'b1;
    u_apb.apb_ready = 1'b1;
    u_apb.apb_slverr = 1'b1;
    note($sformatf("apb_split: split state deposited after pclk edge P = %0d: idle, access_request 1, apb_ready 1, apb_slverr 1",
                   setup_edge));

    // The master sees slverr in the first access cycle
    wait_result(id);
    if (apb.results[id].aborted || !apb.results[id].slverr || apb.results[id].rdata != '0 || apb.results[id].access_cycles != 1) begin
      fail($sformatf("read at the split answered slverr %0d with 0x%08h after %0d access cycles, expected slverr at once",
                     apb.results[id].slverr, apb.results[id].rdata, apb.results[id].access_cycles));
    end

    // No request is left pending toward the main domain by the time the reset ends
    repeat (10) @(posedge pclk);
    if (access_request) fail("access_request still high 10 pclk cycles into the main reset, left over from the split state");

    // The first access after the main reset completes normally
    note("apb_split: main reset released, reading ID in the first cycle after the interface sees its end");
    leave_main_reset("first read after the split");
    note($sformatf("apb_split: first read of ID after the main reset took %0d access cycles", last_access_cycles));
    expect_read(SLOT_LIMIT_ADDRESS, 32'd64, "read after the split");
  endtask

  // Submit an access whose setup phase is sampled five pclk edges on, and let rst_n fall a time after that edge while
  // it is pending. Returns 0 if the access completed before the fall.
  task automatic pend_at_reset(input bit write, input int address, input logic [31:0] wdata, input real offset,
                               output int id, output longint unsigned reset_edge, output real fall_time, output bit ok);
    longint unsigned setup_edge;
    setup_edge = apb.pclk_cycle + 6;
    apb.hold_until = setup_edge - 1;
    id = apb.submit(write, address, wdata);
    fall_time = pclk_edge_time(setup_edge) + offset;
    wait_until(fall_time);
    ok = !apb.results.exists(id);
    if (!ok) begin
      fail($sformatf("bench: access completed before rst_n fell %0.2f ns after its setup edge", offset));
      return;
    end
    rst_n = 1'b0;
    reset_edge = apb.pclk_cycle + 1;
    request_low_from = reset_edge + 2;
  endtask

  // One main reset that falls a time after the edge at which a read's setup phase is sampled
  task automatic reset_during_read(input real offset, inout int normal_count, inout int slverr_count);
    int id;
    int follow_id;
    int late_id;
    bit ok;
    longint unsigned reset_edge;
    longint unsigned answer_edge;
    longint unsigned done_edge;
    real fall_time;
    string outcome;

    pend_at_reset(1'b0, ID_ADDRESS, '0, offset, id, reset_edge, fall_time, ok);
    if (!ok) return;

    // Queue a read behind the pending one, so that it begins while the interface sees the reset
    follow_id = apb.submit(0, ID_ADDRESS, '0);

    // The pending read completes normally if the interface took its acknowledge at an edge up to P, else with slverr,
    // and within 4 pclk cycles of the fall either way
    wait_result(id);
    answer_edge = apb.results[id].start_cycle + longint'(apb.results[id].access_cycles);
    done_edge = answer_edge + 1;
    if (apb.results[id].aborted) begin
      fail($sformatf("read pending at a main reset %0.2f ns after its setup edge was aborted", offset));
    end else if (apb.results[id].slverr) begin
      slverr_count++;
      if (answer_edge <= reset_edge || apb.results[id].rdata != '0) begin
        fail($sformatf("read pending at a main reset %0.2f ns after its setup edge answered slverr with 0x%08h at %s, expected rdata 0 from P+1",
                       offset, apb.results[id].rdata, edge_from(answer_edge, reset_edge)));
      end
    end else begin
      normal_count++;
      if (answer_edge > reset_edge || apb.results[id].rdata != ID_VALUE) begin
        fail($sformatf("read pending at a main reset %0.2f ns after its setup edge answered 0x%08h without slverr at %s, expected the ID at an edge up to P",
                       offset, apb.results[id].rdata, edge_from(answer_edge, reset_edge)));
      end
    end
    if (pclk_edge_time(done_edge) - fall_time > 4.0 * PCLK_PERIOD_NS) begin
      fail($sformatf("read pending at a main reset %0.2f ns after its setup edge completed %0.2f ns after the fall",
                     offset, pclk_edge_time(done_edge) - fall_time));
    end

    // The read queued behind it began in the reset, so it gets slverr within 4 pclk cycles
    wait_result(follow_id);
    if (apb.results[follow_id].start_cycle + 1 <= reset_edge) begin
      fail($sformatf("bench: the read queued at a reset %0.2f ns after the setup edge began before P+1", offset));
    end
    if (apb.results[follow_id].aborted || !apb.results[follow_id].slverr || apb.results[follow_id].rdata != '0
        || apb.results[follow_id].access_cycles > 4) begin
      fail($sformatf("read begun in the main reset behind a pending one (fall %0.2f ns after the setup edge) answered slverr %0d with 0x%08h after %0d access cycles",
                     offset, apb.results[follow_id].slverr, apb.results[follow_id].rdata,
                     apb.results[follow_id].access_cycles));
    end

    // A read begun later in the reset gets slverr in its first access cycle
    repeat (4) @(posedge pclk);
    late_id = apb.submit(0, ID_ADDRESS, '0);
    wait_result(late_id);
    if (apb.results[late_id].aborted || !apb.results[late_id].slverr || apb.results[late_id].rdata != '0
        || apb.results[late_id].access_cycles != 1) begin
      fail($sformatf("read during the main reset answered slverr %0d with 0x%08h after %0d access cycles, expected slverr at once",
                     apb.results[late_id].slverr, apb.results[late_id].rdata, apb.results[late_id].access_cycles));
    end
    leave_main_reset($sformatf("reset at %0.2f ns", offset));
    outcome = "with the ID";
    if (apb.results[id].slverr) outcome = "with slverr";
    note($sformatf("apb_reset_sweep: fall %5.2f ns after the setup edge: pending read answered at %s %s, the read behind it took %0d access cycles, the first read after the reset %0d",
                   offset, edge_from(answer_edge, reset_edge), outcome,
                   apb.results[follow_id].access_cycles, last_access_cycles));
  endtask

  // The main reset falls at 50 points spread over the four pclk cycles after a read's setup edge, while the read is
  // pending. The step of 0.4 ns never lands on a pclk edge and moves across the phases of clk too.
  task automatic test_apb_reset_sweep();
    int normal_count;
    int slverr_count;
    normal_count = 0;
    slverr_count = 0;
    for (int k = 0; k < 50; k++) begin
      reset_during_read(0.15 + 0.4 * real'(k), normal_count, slverr_count);
    end
    expect_read(ID_ADDRESS, ID_VALUE, "read after the last reset");
    note($sformatf("apb_reset_sweep: %0d pending reads completed normally and %0d with slverr", normal_count,
                   slverr_count));
    if (normal_count == 0 || slverr_count == 0) fail("the sweep did not reach both outcomes of a pending read");
  endtask

  // One main reset that falls a time after the setup edge of an access that the registers answer with an error:
  // whether the interface takes the acknowledge up to P or the reset from P+1, the access completes with slverr
  task automatic error_during_reset(input real offset, input bit write, input int address, inout int normal_count,
                                    inout int reset_count);
    int id;
    bit ok;
    longint unsigned reset_edge;
    longint unsigned answer_edge;
    real fall_time;

    pend_at_reset(write, address, 32'h0000_0001, offset, id, reset_edge, fall_time, ok);
    if (!ok) return;
    wait_result(id);
    answer_edge = apb.results[id].start_cycle + longint'(apb.results[id].access_cycles);
    if (answer_edge <= reset_edge) normal_count++;
    else reset_count++;
    if (apb.results[id].aborted || !apb.results[id].slverr || apb.results[id].rdata != '0) begin
      fail($sformatf("%s of 0x%03h pending at a main reset %0.2f ns after its setup edge answered slverr %0d with 0x%08h at %s, expected slverr with 0",
                     write ? "write" : "read", address, offset, apb.results[id].slverr, apb.results[id].rdata,
                     edge_from(answer_edge, reset_edge)));
    end
    repeat (4) @(posedge pclk);
    leave_main_reset($sformatf("error access, reset at %0.2f ns", offset));
  endtask

  // Unmapped and unaligned accesses pending while the main reset falls at 50 points over the four pclk cycles after
  // their setup edge, as in apb_reset_sweep: every one completes with slverr, also where the interface takes the
  // acknowledge at P with clk edges between the fall and P
  task automatic test_apb_error_reset();
    int normal_count;
    int reset_count;
    int address [4] = '{'h01C, 'h002, 'h020, 'h101};
    bit write [4] = '{1'b0, 1'b0, 1'b1, 1'b0};
    normal_count = 0;
    reset_count = 0;
    for (int k = 0; k < 50; k++) begin
      error_during_reset(0.15 + 0.4 * real'(k), write[k % 4], address[k % 4], normal_count, reset_count);
    end
    expect_read(ID_ADDRESS, ID_VALUE, "read after the last reset");
    note($sformatf("apb_error_reset: %0d error accesses answered on the acknowledge up to P and %0d on the reset, all with slverr",
                   normal_count, reset_count));
    if (normal_count == 0 || reset_count == 0) fail("the sweep did not reach both outcomes of a pending access");
  endtask

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) test_name = "apb_split";
    #0;
    $display("sgu_apb_tb: run %s, clk period %0.3f ns", test_name, period_ns);
    bring_up();
    case (test_name)
      "apb_split": test_apb_split();
      "apb_reset_sweep": test_apb_reset_sweep();
      "apb_error_reset": test_apb_error_reset();
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $finish;
      end
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin : watchdog
    #(200000.0);
    fail("run did not finish in 200 us");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
