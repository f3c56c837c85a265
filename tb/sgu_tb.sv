// Gather unit top-level testbench
`timescale 1ns / 1ps

module sgu_tb;
  import sgu_ref_model_pkg::*;
  import sgu_mem_responder_pkg::*;
  import sgu_read_agent_pkg::*;
  import sgu_apb_driver_pkg::*;
  import sgu_stimulus_pkg::*;

  // Register map
  localparam int ID_ADDRESS = 'h000;
  localparam int CTRL_ADDRESS = 'h004;
  localparam int SLOT_LIMIT_ADDRESS = 'h008;
  localparam int STATUS_ADDRESS = 'h00c;
  localparam int ERROR_ADDRESS = 'h010;
  localparam int DONE_COUNT_ADDRESS = 'h014;
  localparam int LINE_COUNT_ADDRESS = 'h018;
  localparam logic [31:0] ID_VALUE = 32'h5347_5501;

  localparam longint unsigned DROP_WINDOW = 256;
  localparam longint unsigned INDEX_SETTLE = 24;
  localparam int CONTEXTS = 8;
  localparam real PCLK_PERIOD_NS = 5.0;

  // Clocks and resets
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Descriptor port
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic desc_done;

  // Memory request and return
  logic mreq_valid;
  logic mreq_ready = 1'b0;
  logic [33:0] mreq_addr;
  logic [6:0] mreq_tag;
  logic mret_valid = 1'b0;
  logic mret_ready;
  logic [6:0] mret_tag = '0;
  logic [511:0] mret_data = '0;

  // APB
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // Read ports
  logic rd_valid [4] = '{default: 1'b0};
  logic rd_ready [4];
  logic [8:0] rd_addr [4] = '{default: '0};
  logic rd_rvalid [4];
  logic [511:0] rd_rdata [4];

  // Scan, held off
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  sgu_top dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .desc_done    (desc_done),
    .mreq_valid   (mreq_valid),
    .mreq_ready   (mreq_ready),
    .mreq_addr    (mreq_addr),
    .mreq_tag     (mreq_tag),
    .mret_valid   (mret_valid),
    .mret_ready   (mret_ready),
    .mret_tag     (mret_tag),
    .mret_data    (mret_data),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .rd0_valid    (rd_valid[0]),
    .rd0_ready    (rd_ready[0]),
    .rd0_addr     (rd_addr[0]),
    .rd0_rvalid   (rd_rvalid[0]),
    .rd0_rdata    (rd_rdata[0]),
    .rd1_valid    (rd_valid[1]),
    .rd1_ready    (rd_ready[1]),
    .rd1_addr     (rd_addr[1]),
    .rd1_rvalid   (rd_rvalid[1]),
    .rd1_rdata    (rd_rdata[1]),
    .rd2_valid    (rd_valid[2]),
    .rd2_ready    (rd_ready[2]),
    .rd2_addr     (rd_addr[2]),
    .rd2_rvalid   (rd_rvalid[2]),
    .rd2_rdata    (rd_rdata[2]),
    .rd3_valid    (rd_valid[3]),
    .rd3_ready    (rd_ready[3]),
    .rd3_addr     (rd_addr[3]),
    .rd3_rvalid   (rd_rvalid[3]),
    .rd3_rdata    (rd_rdata[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // A data line as its address generator will request it
  typedef struct {
    longint unsigned address;
    gather_job job;
    int line_number;
  } generator_line_t;

  // Bench objects
  line_memory memory;
  sgu_model model;
  mem_responder responder;
  read_agent agents [4];
  return_path path;
  apb_driver apb;
  job_factory factory;

  // Descriptor traffic
  gather_job offer_queue[$];
  gather_job current_offer;
  bit offering = 0;
  bit offer_hold = 0;
  gather_job inflight[$];
  gather_job accepted_jobs[$];
  gather_job job_table [int];
  int expected_count [longint unsigned];
  int expected_owner [longint unsigned];
  longint unsigned return_cycle_of [longint unsigned];
  generator_line_t generator_stream [4][$];
  longint unsigned last_index_request_cycle = 0;
  bit index_spacing_check = 1;
  bit expected_index [longint unsigned];
  longint unsigned index_request_cycles [int][$];
  longint unsigned last_data_request_cycle [int];

  // Scoreboard state
  string test_name = "";
  int depth = 64;
  int next_tag = 0;
  int last_request_tag = 0;
  int slot_limit = 64;
  bit limit_check = 1;
  int peak_outstanding = 0;
  bit ctrl_enable = 1;
  bit ctrl_settled = 1;
  int done_count = 0;
  longint unsigned data_lines_done = 0;
  longint unsigned requests_total = 0;
  longint unsigned returns_total = 0;
  longint unsigned stale_returns = 0;
  longint unsigned injected_returns = 0;
  longint unsigned first_return_cycle = 0;
  longint unsigned last_request_cycle = 0;
  longint unsigned returns_at_last_request = 0;
  longint unsigned slice_lines_returned [4] = '{default: 0};
  logic [31:0] expected_error = '0;
  longint unsigned last_progress_cycle = 0;
  longint unsigned cycle_limit = 60000;
  int warm_up_dones = 0;
  longint unsigned previous_retire = 0;
  int exact_dones = 0;

  // Reset tracking
  int reset_edges = 0;
  int high_edges = 0;
  longint unsigned release_cycle = 0;
  longint unsigned first_accept_after_reset = 0;
  bit previous_mreq_pending = 0;
  logic [33:0] previous_mreq_addr = '0;
  logic [6:0] previous_mreq_tag = '0;
  longint unsigned window_start = 0;
  longint unsigned first_grant_cycle = 0;
  bit expect_prompt_grant = 0;
  longint unsigned injected_at [$];
  longint unsigned desc_ready_fall = 0;
  longint unsigned ready_rise [5];
  bit duplicate_probe = 0;
  int duplicate_tag = -1;
  longint unsigned duplicate_return = 0;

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

  // Bench objects exist before the first edge
  initial begin : build_bench
    memory = new();
    model = new(memory);
    path = new(memory);
    responder = new(memory);
    for (int s = 0; s < 4; s++) agents[s] = new(s, model, path);
    apb = new();
    factory = new(memory);
  end

  // ---------------------------------------------------------------------------
  // Main-domain monitor and drivers, one pass per clk edge
  // ---------------------------------------------------------------------------

  function automatic void abort_traffic();
    path.enter_reset(cycle);
    previous_retire = 0;
    foreach (inflight[i]) model.abort(inflight[i]);
    inflight.delete();
    accepted_jobs.delete();
    expected_count.delete();
    expected_owner.delete();
    expected_index.delete();
    for (int s = 0; s < 4; s++) generator_stream[s].delete();
    last_index_request_cycle = 0;
    responder.mark_stale();
    responder.injections.delete();
    for (int s = 0; s < 4; s++) agents[s].reset();
    next_tag = 0;
    done_count = 0;
    data_lines_done = 0;
    previous_mreq_pending = 0;
  endfunction

  function automatic void check_reset_outputs();
    if (desc_ready) fail("desc_ready high while rst_n is asserted");
    if (mret_ready) fail("mret_ready high while rst_n is asserted");
    if (mreq_valid) fail("mreq_valid high while rst_n is asserted");
    for (int s = 0; s < 4; s++) begin
      if (rd_ready[s]) fail($sformatf("rd%0d_ready high while rst_n is asserted", s));
      if (rd_rvalid[s]) fail($sformatf("rd%0d_rvalid high while rst_n is asserted", s));
    end
  endfunction

  function automatic void accept_descriptor();
    gather_job job;
    job = current_offer;
    offering = 0;
    job.accepted = 1;
    job.accept_cycle = cycle;
    job.sequence_number = accepted_jobs.size();
    if (first_accept_after_reset == 0) first_accept_after_reset = cycle;
    if (ctrl_settled && !ctrl_enable) fail($sformatf("%s accepted while DESC_ENABLE is 0", job.describe()));
    accepted_jobs.push_back(job);
    inflight.push_back(job);
    job_table[job.id] = job;
    foreach (job.index_addresses[i]) register_line(job, job.index_addresses[i], 1);
    foreach (job.data_addresses[i]) register_line(job, job.data_addresses[i], 0);
    foreach (job.slice_lines[i]) begin
      generator_line_t line;
      line.address = job.slice_lines[i].address;
      line.job = job;
      line.line_number = i;
      generator_stream[job.slice_lines[i].slice].push_back(line);
    end
    model.apply(job);
  endfunction

  function automatic void register_line(gather_job job, longint unsigned address, bit index_line);
    if (expected_count.exists(address) && expected_count[address] > 0 && expected_owner[address] != job.id) begin
      fail($sformatf("stimulus: line 0x%09h expected by descriptors %0d and %0d", address,
                     expected_owner[address], job.id));
    end
    if (!expected_count.exists(address)) expected_count[address] = 0;
    expected_count[address]++;
    expected_owner[address] = job.id;
    expected_index[address] = index_line;
  endfunction

  function automatic void handle_request(int tag, longint unsigned address);
    int owner;
    bit index_line;
    requests_total++;
    last_request_cycle = cycle;
    returns_at_last_request = returns_total;
    last_progress_cycle = cycle;
    last_request_tag = tag;

    // The first grant comes at E+256 with E at least one edge after the first high edge
    if (cycle < release_cycle + DROP_WINDOW + 2) begin
      fail($sformatf("request for line 0x%09h %0d edges after rst_n rose, inside the drop window", address,
                     cycle - release_cycle + 1));
    end
    if (tag >= depth) fail($sformatf("request tag %0d is not below the scoreboard depth %0d", tag, depth));
    if (tag != next_tag) fail($sformatf("request tag %0d, expected the next slot %0d", tag, next_tag));
    next_tag = (tag + 1) % depth;
    if (responder.tag_outstanding(tag)) fail($sformatf("request tag %0d reused while still outstanding", tag));
    if (limit_check && responder.outstanding() + 1 > slot_limit) begin
      fail($sformatf("%0d lines outstanding, SLOT_LIMIT is %0d", responder.outstanding() + 1, slot_limit));
    end

    owner = -1;
    index_line = 0;
    if (expected_count.exists(address) && expected_count[address] > 0) begin
      expected_count[address]--;
      owner = expected_owner[address];
      index_line = expected_index[address];
      job_table[owner].requests_seen++;
      if (!index_line && job_table[owner].first_data_request_cycle == 0) job_table[owner].first_data_request_cycle = cycle;
      if (index_line) index_request_cycles[owner].push_back(cycle);
      else last_data_request_cycle[owner] = cycle;
    end else begin
      fail($sformatf("request for line 0x%09h (tag %0d), which no accepted descriptor still needs", address, tag));
    end
    if (owner >= 0) begin
      if (index_line) begin
        check_index_order(job_table[owner], address);
        path.grant(tag, 1, -1, job_table[owner], -1);
      end else begin
        check_data_order(tag, address);
      end
    end
    responder.accept(tag, address, owner, index_line);
    if (responder.outstanding() > peak_outstanding) peak_outstanding = responder.outstanding();
  endfunction

  // Index lines come per descriptor in acceptance order, each ring in order, at most one in 8 grants
  function automatic void check_index_order(gather_job job, longint unsigned address);
    int position;
    position = -1;
    foreach (job.index_addresses[i]) begin
      if (job.index_addresses[i] == address && position < 0) position = i;
    end
    foreach (inflight[i]) begin
      if (inflight[i].sequence_number < job.sequence_number &&
          inflight[i].index_requests_seen < inflight[i].index_addresses.size()) begin
        fail($sformatf("index line of %s requested before those of %s", job.describe(), inflight[i].describe()));
      end
    end
    if (position < job.row_lines()) begin
      if (position != job.next_row_line) begin
        fail($sformatf("row-pointer line %0d of %s requested, expected line %0d", position, job.describe(),
                       job.next_row_line));
      end
      job.next_row_line = position + 1;
    end else begin
      if (position - job.row_lines() != job.next_column_line) begin
        fail($sformatf("column line %0d of %s requested, expected line %0d", position - job.row_lines(),
                       job.describe(), job.next_column_line));
      end
      job.next_column_line = position - job.row_lines() + 1;
    end
    job.index_requests_seen++;
    if (index_spacing_check && last_index_request_cycle > 0 && cycle < last_index_request_cycle + 8) begin
      fail($sformatf("index lines requested %0d edges apart", cycle - last_index_request_cycle));
    end
    last_index_request_cycle = cycle;
  endfunction

  // Each generator requests its tiles in order, line by line
  function automatic void check_data_order(int tag, longint unsigned address);
    for (int s = 0; s < 4; s++) begin
      if (generator_stream[s].size() > 0 && generator_stream[s][0].address == address) begin
        generator_line_t line;
        line = generator_stream[s].pop_front();
        path.grant(tag, 0, s, line.job, line.line_number);
        return;
      end
    end
    fail($sformatf("data line 0x%09h is not the next line of any address generator", address));
  endfunction

  function automatic void handle_return(return_t entry);
    if (entry.injected) begin
      injected_returns++;
      injected_at.push_back(cycle);
      return;
    end
    if (entry.stale) begin
      stale_returns++;
      return;
    end
    returns_total++;
    if (first_return_cycle == 0) first_return_cycle = cycle;
    path.returned(entry.tag, cycle);

    // Return the line twice more, at the edge before its release read and at that read
    if (duplicate_probe && !entry.index_line) begin
      duplicate_probe = 0;
      duplicate_tag = entry.tag;
      duplicate_return = cycle;
      responder.inject_at(entry.tag, '0, cycle);
      responder.inject_at(entry.tag, '0, cycle + 1);
    end
    return_cycle_of[entry.address] = cycle;
    last_progress_cycle = cycle;
    if (entry.owner >= 0 && job_table.exists(entry.owner)) begin
      gather_job job;
      job = job_table[entry.owner];
      job.returns_seen++;
      job.last_return_cycle = cycle;

      // Read the rows while the done pulse comes, so that reads land on its edge and right after it
      if (job.read_after_done && job.returns_seen == job.requests_expected()) queue_rows_of(job);
      if (!entry.index_line) begin
        foreach (job.slice_lines[i]) begin
          if (job.slice_lines[i].address == entry.address) begin
            slice_lines_returned[job.slice_lines[i].slice]++;
            break;
          end
        end
      end
    end
  endfunction

  function automatic void queue_rows_of(gather_job job);
    bit seen [int];
    foreach (job.touched_value[i]) begin
      int s;
      int row;
      s = job.touched_value[i] / GRANULES;
      row = (job.touched_value[i] % GRANULES) / 4;
      if (!seen.exists(s * 1024 + row)) begin
        seen[s * 1024 + row] = 1;
        agents[s].explicit_reads.push_back(row);
      end
    end
    foreach (job.touched_record[i]) begin
      int s;
      int row;
      s = job.touched_record[i] / RECORDS;
      row = job.touched_record[i] % RECORDS;
      if (!seen.exists(s * 1024 + 512 + row)) begin
        seen[s * 1024 + 512 + row] = 1;
        agents[s].explicit_reads.push_back(256 + row);
      end
    end
  endfunction

  function automatic void handle_done();
    gather_job job;
    if (inflight.size() == 0) begin
      fail("desc_done pulsed with no descriptor outstanding");
      return;
    end
    job = inflight.pop_front();
    job.done = 1;
    job.done_cycle = cycle;
    done_count++;
    data_lines_done += longint'(job.data_addresses.size());
    last_progress_cycle = cycle;

    if (job.requests_seen != job.requests_expected()) begin
      fail($sformatf("desc_done for %s after %0d of its %0d lines were requested", job.describe(),
                     job.requests_seen, job.requests_expected()));
    end
    if (job.returns_seen != job.requests_expected()) begin
      fail($sformatf("desc_done for %s after %0d of its %0d lines returned", job.describe(), job.returns_seen,
                     job.requests_expected()));
    end
    if (job.requests_expected() > 0 && cycle < job.last_return_cycle + 15) begin
      fail($sformatf("desc_done for %s only %0d cycles after its last return", job.describe(),
                     cycle - job.last_return_cycle));
    end

    // The context retires two edges after its last data release or one after its predecessor, and desc_done
    // is asserted 11 edges after that. Index lines are finished late only when none of its data follows them.
    if (job.data_addresses.size() > 0) begin
      longint unsigned retire;
      retire = job.last_data_release + 2;
      if (previous_retire > 0 && previous_retire + 1 > retire) retire = previous_retire + 1;
      if (job.last_index_release + INDEX_SETTLE <= job.last_data_release) begin
        exact_dones++;
        if (cycle != retire + 12) begin
          fail($sformatf("desc_done for %s at edge %0d, expected at %0d from its last release read at %0d", job.describe(),
                         cycle - 1, retire + 11, job.last_data_release));
        end
      end else if (cycle < retire + 12) begin
        fail($sformatf("desc_done for %s at edge %0d, before edge %0d that its last release read at %0d allows",
                       job.describe(), cycle - 1, retire + 11, job.last_data_release));
      end
    end
    previous_retire = cycle - 12;

    // A descriptor needs the context of the one accepted CONTEXTS earlier, freed 12 edges before its done
    if (job.sequence_number + CONTEXTS < accepted_jobs.size()) begin
      gather_job later;
      later = accepted_jobs[job.sequence_number + CONTEXTS];
      if (later.accept_cycle + 13 < cycle) begin
        fail($sformatf("%s accepted %0d cycles before the done of %s, with all %0d contexts in use",
                       later.describe(), cycle - later.accept_cycle, job.describe(), CONTEXTS));
      end
    end

    model.retire(job);
    if (job.read_after_done) queue_rows_of(job);

    // Start a rate window once the stream is running
    if (warm_up_dones > 0 && done_count == warm_up_dones) begin
      reset_counters();
      warm_up_dones = 0;
    end
  endfunction

  function automatic void check_behaviour();
    // Returns are always taken from the fourth edge after rst_n rises
    if (high_edges >= 4 && !mret_ready) fail("mret_ready low out of reset");

    // Descriptor port follows the contexts and CTRL
    if (high_edges >= 4 && ctrl_settled) begin
      if (!ctrl_enable && desc_ready) fail("desc_ready high while DESC_ENABLE is 0");
      if (ctrl_enable && offering && !desc_ready && inflight.size() < CONTEXTS) begin
        fail($sformatf("desc_ready low with only %0d descriptors outstanding", inflight.size()));
      end
    end

    // A request holds until it is taken
    if (previous_mreq_pending) begin
      if (!mreq_valid) fail("mreq_valid dropped before mreq_ready took the request");
      else if (mreq_addr != previous_mreq_addr || mreq_tag != previous_mreq_tag) begin
        fail($sformatf("request changed from 0x%09h tag %0d to 0x%09h tag %0d while mreq_ready was low",
                       previous_mreq_addr, previous_mreq_tag, mreq_addr, mreq_tag));
      end
    end
    previous_mreq_pending = mreq_valid && !mreq_ready;
    previous_mreq_addr = mreq_addr;
    previous_mreq_tag = mreq_tag;
  endfunction

  task automatic drive_main();
    responder.drive();
    mreq_ready <= responder.mreq_ready;
    mret_valid <= responder.mret_valid;
    mret_tag <= responder.mret_tag;
    mret_data <= responder.mret_data;

    if (!offering && !offer_hold && offer_queue.size() > 0) begin
      current_offer = offer_queue.pop_front();
      offering = 1;
    end
    desc_valid <= offering;
    if (offering) desc_data <= encode_descriptor(current_offer.desc);
    else desc_data <= {$urandom, $urandom, $urandom, $urandom};

    for (int s = 0; s < 4; s++) begin
      agents[s].drive();
      rd_valid[s] <= agents[s].valid;
      rd_addr[s] <= agents[s].address;
    end
  endtask

  always @(posedge clk) begin : main_domain
    cycle++;

    if (!rst_n) begin
      reset_edges++;
      high_edges = 0;
      check_reset_outputs();
      if (reset_edges >= 2 && desc_done) fail("desc_done high after the first edge of the main reset");
      if (reset_edges == 1) abort_traffic();
    end else begin
      high_edges++;
      if (high_edges == 1) begin
        release_cycle = cycle;
        reset_edges = 0;
        first_accept_after_reset = 0;
        window_start = 0;
        first_grant_cycle = 0;
        foreach (ready_rise[p]) ready_rise[p] = 0;
      end
    end

    // mret_ready and each rd<s>_ready rise at the level's edge E, r+2 or r+3, and never while the level's
    // synchronized reset still holds it, though the raw rst_n that gates the port is already high
    if (rst_n && high_edges > 0) begin
      for (int p = 0; p < 5; p++) begin
        if (ready_rise[p] == 0 && (p == 4 ? mret_ready : rd_ready[p])) begin
          ready_rise[p] = cycle - 1;
          if (ready_rise[p] != release_cycle + 2 && ready_rise[p] != release_cycle + 3) begin
            longint offset = longint'(ready_rise[p]) - longint'(release_cycle);
            fail($sformatf("%s asserted at edge r%s%0d after rst_n rose, expected r+2 or r+3",
                           p == 4 ? "mret_ready" : $sformatf("rd%0d_ready", p), offset < 0 ? "-" : "+",
                           offset < 0 ? -offset : offset));
          end
        end
      end
    end

    // Edge E is the one that asserted desc_ready first, and the first grant is the edge that asserted mreq_valid
    if (rst_n && high_edges > 0 && window_start == 0 && desc_ready) begin
      window_start = cycle - 1;
      if (window_start != release_cycle + 2 && window_start != release_cycle + 3) begin
        fail($sformatf("desc_ready asserted %0d edges after rst_n rose, expected 2 or 3", window_start - release_cycle + 1));
      end
    end
    if (rst_n && window_start > 0 && first_grant_cycle == 0 && mreq_valid) begin
      first_grant_cycle = cycle - 1;
      if (first_grant_cycle < window_start + DROP_WINDOW + 1) begin
        fail($sformatf("first grant at E+%0d, inside the drop window", first_grant_cycle - window_start));
      end else if (expect_prompt_grant && first_grant_cycle != window_start + DROP_WINDOW + 1) begin
        fail($sformatf("first grant at E+%0d with a descriptor waiting since E+1, expected E+%0d",
                       first_grant_cycle - window_start, DROP_WINDOW + 1));
      end
    end
    if (rst_n && desc_ready_fall == 0 && window_start > 0 && !desc_ready) desc_ready_fall = cycle - 1;

    // Handshakes of the cycle that ends at this edge
    if (desc_valid && desc_ready && rst_n) accept_descriptor();
    if (responder.take_return(mret_ready && rst_n)) handle_return(responder.last_returned);
    if (rst_n) begin
      check_behaviour();
      if (mreq_valid && mreq_ready) handle_request(int'(mreq_tag), longint'(mreq_addr));
    end
    if (rst_n && high_edges > 2 && desc_done) handle_done();

    // Release, bank writes and gap requests of this edge, then the read ports
    if (rst_n) begin
      path.step_release(cycle);
      for (int s = 0; s < 4; s++) agents[s].request_gap();
    end
    for (int s = 0; s < 4; s++) begin
      agents[s].sample(rd_ready[s] && rst_n, rd_rvalid[s] && rst_n, rd_rdata[s], rst_n && high_edges >= 4);
    end
    if (rst_n) path.step_gap_lane();

    // Watchdogs
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL cycle %0d: watchdog, the run took more than %0d cycles", cycle, cycle_limit);
      $finish;
    end
    if ((inflight.size() > 0 || responder.outstanding() > 0) && cycle > last_progress_cycle + 5000) begin
      $display("BENCH FAIL cycle %0d: watchdog, no request, return or desc_done for 5000 cycles", cycle);
      $finish;
    end

    drive_main();
  end

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------

  always @(posedge pclk) begin : apb_domain
    if (!presetn && apb_ready) fail("apb_ready high while presetn is asserted");
    // Report each APB pin rule once, so that the rest of the run still shows
    if (presetn) begin
      if (apb_ready && !(apb_sel && apb_enable)) apb_rule(0, "apb_ready high outside an access phase");
      if (!apb_ready && (apb_slverr || apb_rdata != '0)) begin
        apb_rule(1, $sformatf("apb_slverr %0d and apb_rdata 0x%08h outside the completing cycle", apb_slverr,
                              apb_rdata));
      end
      if (apb_ready && apb_write && apb_rdata != '0) apb_rule(2, $sformatf("apb_rdata 0x%08h on a write", apb_rdata));
    end
    apb.step(presetn, apb_ready, apb_rdata, apb_slverr);
    apb_sel <= apb.sel;
    apb_enable <= apb.enable;
    apb_write <= apb.write;
    apb_addr <= apb.address;
    apb_wdata <= apb.wdata;
  end

  bit apb_rule_broken [3] = '{default: 0};

  function automatic void apb_rule(int rule, string message);
    if (apb_rule_broken[rule]) return;
    apb_rule_broken[rule] = 1;
    fail($sformatf("%s (reported once)", message));
  endfunction

  task automatic apb_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int access_cycles);
    int id;
    id = apb.submit(write, address, wdata);
    while (!apb.results.exists(id)) @(posedge pclk);
    rdata = apb.results[id].rdata;
    slverr = apb.results[id].slverr;
    access_cycles = apb.results[id].access_cycles;
    if (apb.results[id].aborted) fail($sformatf("APB access to 0x%03h was aborted", address));

    // At most 8 wait states, and 4 more after an abandoned access
    if (access_cycles > 13) fail($sformatf("APB access to 0x%03h took %0d access cycles", address, access_cycles));
  endtask

  function automatic logic [31:0] defined_bits(int address);
    case (address)
      CTRL_ADDRESS: return 32'h0000_0001;
      SLOT_LIMIT_ADDRESS: return 32'h0000_007f;
      STATUS_ADDRESS: return 32'h0003_7f0f;
      ERROR_ADDRESS: return 32'h0000_7f03;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  task automatic read_register(input int address, output logic [31:0] value);
    bit slverr;
    int access_cycles;
    apb_access(0, address, '0, value, slverr, access_cycles);
    if (slverr) fail($sformatf("APB read of 0x%03h answered slverr", address));
    if ((value & ~defined_bits(address)) != '0) begin
      fail($sformatf("register 0x%03h reads 0x%08h, with reserved bits set", address, value));
    end
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    int access_cycles;
    apb_access(1, address, value, unused, slverr, access_cycles);
    if (slverr) fail($sformatf("APB write of 0x%03h answered slverr", address));
  endtask

  task automatic expect_register(input int address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] read_value;
    read_register(address, read_value);
    if ((read_value & mask) != (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                     read_value, value, mask));
    end
  endtask

  task automatic expect_slverr(input bit write, input int address, input logic [31:0] wdata, input string what);
    logic [31:0] unused;
    bit slverr;
    int access_cycles;
    apb_access(write, address, wdata, unused, slverr, access_cycles);
    if (!slverr) fail($sformatf("%s: APB %s of 0x%03h answered without slverr", what, write ? "write" : "read",
                                address));
  endtask

  task automatic set_enable(input bit value);
    ctrl_settled = 0;
    write_register(CTRL_ADDRESS, {31'b0, value});
    ctrl_enable = value;
    repeat (3) @(posedge clk);
    ctrl_settled = 1;
  endtask

  task automatic set_slot_limit(input int value);
    limit_check = 0;
    write_register(SLOT_LIMIT_ADDRESS, value);
    slot_limit = (value > depth) ? depth : value;
    wait_until_outstanding_at_most(slot_limit);
    peak_outstanding = responder.outstanding();
    limit_check = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_outstanding_at_most(input int count);
    while (responder.outstanding() > count) @(posedge clk);
  endtask

  task automatic submit(gather_job job);
    offer_queue.push_back(job);
  endtask

  task automatic wait_offer_room(input int queued);
    while (offer_queue.size() > queued) @(posedge clk);
  endtask

  task automatic wait_all_done();
    longint unsigned report;
    report = cycle + 2000;
    while (offer_queue.size() > 0 || offering || inflight.size() > 0) begin
      @(posedge clk);
      if (cycle >= report) begin
        note($sformatf("%s: %0d descriptors done, %0d lines returned, %0d in flight", test_name, done_count,
                       returns_total, inflight.size()));
        report = cycle + 2000;
      end
    end
  endtask

  task automatic wait_quiet();
    wait_all_done();
    while (responder.outstanding() > 0 || responder.injections.size() > 0) @(posedge clk);
    wait_reads();
    wait_cycles(4);
  endtask

  // Every accepted read comes back
  task automatic wait_reads();
    for (int s = 0; s < 4; s++) begin
      longint unsigned limit;
      limit = cycle + 2000;
      while (agents[s].busy() > 0) begin
        @(posedge clk);
        if (cycle > limit) begin
          fail($sformatf("slice %0d: %0d reads accepted and not returned, %0d waiting", s,
                         agents[s].outstanding(), agents[s].explicit_reads.size()));
          break;
        end
      end
    end
  endtask

  task automatic set_reads(input int percent);
    for (int s = 0; s < 4; s++) agents[s].read_percent = percent;
  endtask

  // Let +read_percent=N override the read rate of a run, for diagnosis
  task automatic apply_read_override();
    int percent;
    if ($value$plusargs("read_percent=%d", percent)) begin
      note($sformatf("%s: read rate overridden to %0d percent", test_name, percent));
      set_reads(percent);
    end
  endtask

  // Read back every known row of every slice
  task automatic sweep_image();
    int reads;
    reads = 0;
    for (int s = 0; s < 4; s++) begin
      for (int address = 0; address < 512; address++) begin
        if (model.known_any(s, address)) begin
          agents[s].explicit_reads.push_back(address);
          reads++;
        end
      end
    end
    note($sformatf("%s: reading back %0d scratchpad rows", test_name, reads));
    wait_reads();
  endtask

  function automatic void reset_counters();
    requests_total = 0;
    returns_total = 0;
    first_return_cycle = 0;
    last_request_cycle = 0;
    returns_at_last_request = 0;
    for (int s = 0; s < 4; s++) slice_lines_returned[s] = 0;
  endfunction

  function automatic int rate_per_kcycle();
    longint unsigned window;
    if (first_return_cycle == 0 || last_request_cycle < first_return_cycle) return 0;
    window = last_request_cycle - first_return_cycle + 1;
    return int'((returns_at_last_request * 1000) / window);
  endfunction

  function automatic longint unsigned rate_window();
    if (first_return_cycle == 0 || last_request_cycle < first_return_cycle) return 0;
    return last_request_cycle - first_return_cycle + 1;
  endfunction

  // Assert both resets, release them, and learn the depth during the drop window
  task automatic bring_up();
    logic [31:0] value;
    // Assert both resets with an edge, so that the asynchronous resets act before the first clock
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    wait_cycles(2);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    expect_register(ID_ADDRESS, 32'hffff_ffff, ID_VALUE, "ID after reset");
    read_register(SLOT_LIMIT_ADDRESS, value);
    depth = int'(value);
    if (depth < 64 || depth > 96) fail($sformatf("SLOT_LIMIT resets to %0d, outside the depth range 64 to 96", depth));
    slot_limit = depth;
    read_register(STATUS_ADDRESS, value);
    if (cycle < release_cycle + 200 && !value[16]) fail("STATUS shows no drop window right after reset");
    note($sformatf("%s: out of reset, scoreboard depth %0d", test_name, depth));
    while (cycle < release_cycle + DROP_WINDOW + 8) @(posedge clk);
    last_progress_cycle = cycle;
    reset_counters();
  endtask

  // Check the counters and status of an idle unit
  task automatic check_idle_registers();
    expect_register(DONE_COUNT_ADDRESS, 32'hffff_ffff, done_count, "DONE_COUNT");
    expect_register(LINE_COUNT_ADDRESS, 32'hffff_ffff, 32'(data_lines_done), "LINE_COUNT");
    expect_register(STATUS_ADDRESS, 32'h0003_7f0f, 32'h0002_0000, "STATUS when idle");
    expect_register(ERROR_ADDRESS, 32'h0000_0003, expected_error, "ERROR");
  endtask

  task automatic finish_run();
    set_reads(0);
    wait_quiet();
    sweep_image();
    check_idle_registers();
    for (int s = 0; s < 4; s++) begin
      note($sformatf("%s: slice %0d read %0d rows, compared %0d (%0d within 16 edges of a write to the row), longest wait %0d cycles, %0d gap requests",
                     test_name, s, agents[s].reads_returned, agents[s].reads_compared, agents[s].reads_near_write,
                     agents[s].longest_wait, path.gap_requests[s]));
    end
    note($sformatf("%s: %0d release reads, %0d held for gaps, %0d desc_done pulses checked to the edge", test_name,
                   path.releases, path.gap_cycles, exact_dones));
    note($sformatf("%s: %0d descriptors done, %0d data lines, %0d requests, %0d stale and %0d injected returns",
                   test_name, done_count, data_lines_done, requests_total, stale_returns, injected_returns));
    note($sformatf("%s: return latency %0d to %0d cycles, at most %0d lines outstanding", test_name,
                   responder.latency_low, responder.latency_high, peak_outstanding));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor mixes
  // ---------------------------------------------------------------------------

  function automatic gather_job stream_job(int index, int regions, int region_rows, int tiles_min, int tiles_max,
                                           int lines_min, int lines_max);
    int region;
    gather_job job;
    region = index % regions;
    job = factory.make($urandom_range(6, 1), $urandom_range(tiles_max, tiles_min), $urandom_range(lines_max, lines_min),
                       1'($urandom), 1'($urandom), region * region_rows, region * region_rows);
    return job;
  endfunction

  // Keep the descriptor port busy until a number of lines has been submitted
  task automatic run_stream(input longint unsigned line_target, input int regions, input int region_rows,
                            input int tiles_min, input int tiles_max, input int lines_min, input int lines_max);
    longint unsigned submitted;
    int index;
    longint unsigned report;
    submitted = 0;
    index = 0;
    report = cycle + 2000;
    while (submitted < line_target) begin
      gather_job job;
      job = stream_job(index++, regions, region_rows, tiles_min, tiles_max, lines_min, lines_max);
      submitted += longint'(job.requests_expected());
      submit(job);
      while (offer_queue.size() > 1) begin
        @(posedge clk);
        if (cycle >= report) begin
          note($sformatf("%s: %0d descriptors done, %0d lines returned, rate so far %0d lines per 1000 cycles",
                         test_name, done_count, returns_total, rate_per_kcycle()));
          report = cycle + 2000;
        end
      end
    end
    wait_all_done();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint unsigned window;
    int rate;
    set_reads(25);
    responder.latency_min = 20;
    responder.latency_max = 56;
    run_stream(15000, 8, 32, 13, 16, 5, 8);
    rate = rate_per_kcycle();
    window = rate_window();
    note($sformatf("workload: %0d lines returned over %0d cycles from the first return to the last request",
                   returns_at_last_request, window));
    if (window < 10000) fail($sformatf("workload window of %0d cycles is shorter than 10000", window));
    $display("FIGURE lines_per_kcycle %0d", rate);
    finish_run();
  endtask

  task automatic test_latency60();
    int rate;
    set_reads(25);
    responder.latency_min = 60;
    responder.latency_max = 60;
    warm_up_dones = 4;
    run_stream(4000, 8, 32, 13, 16, 5, 8);
    rate = rate_per_kcycle();
    note($sformatf("latency60: %0d lines per 1000 cycles at a fixed return latency of 60 cycles over %0d cycles",
                   rate, rate_window()));

    // No slot is spare at this latency, so one more cycle in a slot's turnaround costs about 15 lines in 1000
    if (rate < 990) begin
      fail($sformatf("latency60 stream ran at %0d lines per 1000 cycles, expected at least 990", rate));
    end
    finish_run();
  endtask

  task automatic test_one_slice();
    int rate;
    responder.latency_min = 16;
    responder.latency_max = 16;
    agents[0].read_percent = 100;
    agents[0].value_only = 1;
    for (int s = 1; s < 4; s++) agents[s].read_percent = 10;
    apply_read_override();
    warm_up_dones = 10;
    for (int k = 0; k < 100; k++) begin
      gather_job job;
      job = factory.make(1, 1, 16, 1'($urandom), 1'(k % 3 == 2), (k % 16) * 16, (k % 16) * 16);
      submit(job);
      wait_offer_room(1);
    end
    wait_all_done();
    rate = rate_per_kcycle();
    note($sformatf("one_slice: %0d lines per 1000 cycles over %0d cycles, %0d data lines into slice 0, %0d reads",
                   rate, rate_window(), slice_lines_returned[0], agents[0].reads_returned));
    note($sformatf("one_slice: longest read wait %0d cycles (bound %0d from an empty queue, %0d behind another)",
                   agents[0].longest_wait, agents[0].empty_bound, agents[0].queued_bound));
    if (rate < 909) fail($sformatf("one-slice stream ran at %0d lines per 1000 cycles, expected at least 909", rate));
    agents[0].value_only = 0;
    solo_tiles();
    finish_run();
  endtask

  // Write slices 1 to 3 on consecutive edges. The last tile of a descriptor sits in the last of 300 block rows,
  // so the reader deals it only after walking every row line, when the other generators have run dry. A second
  // descriptor keeps the release busy after the run, and the port of the slice reads every cycle.
  task automatic solo_tiles();
    int tile_rows[$];
    for (int s = 1; s < 4; s++) begin
      for (int k = 0; k < 5; k++) begin
        // Late returns and requests taken late leave single empty edges in the run, which move reads through
        // the queue at different ages
        responder.latency_min = 16;
        responder.latency_max = (k == 1) ? 19 : ((k == 4) ? 22 : 16);
        responder.ready_percent = (k == 2 || k == 4) ? 80 : ((k == 3) ? 65 : 100);
        index_spacing_check = responder.ready_percent == 100;
        tile_rows.delete();
        for (int t = 0; t < s; t++) tile_rows.push_back(0);
        tile_rows.push_back(299);
        set_reads(10);
        agents[s].read_percent = 100;
        agents[s].value_only = (k == 0);
        submit(make_with_rows(300, tile_rows, 16, 1'(k % 2), 1'b0, 32 * s + 6 * k, 32 * s + 6 * k));
        submit(factory.make(2, 16, 6, 1'($urandom), 1'b0, 128 + 8 * k, 128 + 8 * k));
        wait_all_done();
        agents[s].read_percent = 0;
        wait_reads();
      end
      note($sformatf("one_slice: slice %0d written alone, %0d gap requests, longest read wait %0d cycles (bound %0d from an empty queue, %0d behind another)",
                     s, path.gap_requests[s], agents[s].longest_wait, agents[s].empty_bound, agents[s].queued_bound));
      if (path.gap_requests[s] == 0) fail($sformatf("no read of slice %0d waited for a gap", s));
    end
    responder.latency_max = 16;
    responder.ready_percent = 100;
    index_spacing_check = 1;
    set_reads(0);
  endtask

  task automatic test_modes();
    gather_job job;
    int tile_rows[$];
    int late;
    set_reads(10);
    for (int format = 0; format < 2; format++) begin
      for (int mode = 0; mode < 2; mode++) begin
        for (int k = 0; k < 2; k++) begin
          job = factory.make($urandom_range(8, 1), $urandom_range(12, 5), (k == 0) ? 16 : $urandom_range(15, 1),
                             1'(format), 1'(mode), $urandom_range(255, 0), $urandom_range(255, 0));
          job.read_after_done = 1;
          submit(job);
        end
      end
    end

    // Tiles past the last row pointer stay in the last row
    factory.row_excess = 3;
    job = factory.make(3, 9, 3, 1'b0, 1'b0, 20, 40);
    job.read_after_done = 1;
    submit(job);

    // Fewer tiles than the row pointers count
    factory.row_excess = -5;
    job = factory.make(4, 10, 2, 1'b1, 1'b1, 60, 80);
    job.read_after_done = 1;
    submit(job);

    // Every row empty
    factory.row_excess = 6;
    job = factory.make(4, 6, 2, 1'b1, 1'b0, 100, 120);
    job.read_after_done = 1;
    submit(job);
    factory.row_excess = 0;

    // Column bits shifted past the line address, every shift
    factory.wide_columns = 1;
    for (int shift = 0; shift < 16; shift += 5) begin
      factory.shift = shift + 3 > 15 ? 15 : shift + 3;
      job = factory.make(2, 8, 2, 1'($urandom), 1'($urandom), 140, 160);
      job.read_after_done = 1;
      submit(job);
    end
    factory.shift = -1;
    factory.wide_columns = 0;

    // Line addresses that wrap past the top of the address space
    factory.wrap_address = 1;
    job = factory.make(2, 8, 4, 1'b0, 1'b1, 180, 200);
    job.read_after_done = 1;
    submit(job);
    factory.wrap_address = 0;

    // Block rows up to 2099, most of them empty
    tile_rows = '{0, 0, 1, 255, 256, 511, 512, 1023, 1024, 1500, 2046, 2047, 2048, 2048, 2049, 2098, 2099, 2099};
    job = make_with_rows(2100, tile_rows, 2, 1'b0, 1'b0, 220, 230);
    job.read_after_done = 1;
    submit(job);
    wait_all_done();

    // Tiles in the first 3 of 300 rows, in an idle unit. The reader deals every tile while most row lines are
    // still to be fetched, so it must skip them as they arrive. The next descriptor starts mid-ring.
    tile_rows = '{0, 0, 1, 1, 1, 2};
    job = make_with_rows(300, tile_rows, 2, 1'b0, 1'b1, 240, 245);
    job.read_after_done = 1;
    submit(job);
    submit_read_back(factory.make(5, 20, 2, 1'b1, 1'b0, 250, 250));
    wait_all_done();
    late = 0;
    foreach (index_request_cycles[job.id][i]) begin
      if (index_request_cycles[job.id][i] > last_data_request_cycle[job.id]) late++;
    end
    note($sformatf("modes: %0d of the %0d row lines of %s requested after its last data line", late,
                   job.row_lines(), job.describe()));

    // Until the last tile is dealt the ring holds at most 8 row lines, and the fetcher can be granted twice
    // more while the generators request the last tiles' lines
    if (late < job.row_lines() - 10) begin
      fail($sformatf("%0d of the %0d row lines of %s requested after its last data line, expected at least %0d",
                     late, job.row_lines(), job.describe(), job.row_lines() - 10));
    end
    finish_run();
  endtask

  // A descriptor whose tiles sit in the given block rows
  function automatic gather_job make_with_rows(int rows, int tile_rows[$], int lines, bit format, bit mode,
                                               int value_row, int index_row);
    descriptor_t desc;
    longint unsigned row_pointer[$];
    longint unsigned column[$];
    int count [];
    gather_job job;
    count = new[rows];
    foreach (count[r]) count[r] = 0;
    foreach (tile_rows[i]) count[tile_rows[i]]++;
    row_pointer.push_back(longint'($urandom_range(5000, 0)));
    for (int r = 0; r < rows; r++) row_pointer.push_back(row_pointer[r] + longint'(count[r]));
    for (int t = 0; t < tile_rows.size(); t++) column.push_back(longint'($urandom_range(4095, 0)));
    desc.list_line = factory.region_base() + longint'($urandom_range(1023, 0));
    desc.data_line = desc.list_line + (longint'(1) << 21);
    desc.rows = rows;
    desc.tiles = tile_rows.size();
    desc.shift = $urandom_range(4, 0);
    desc.lines = lines;
    desc.format = format;
    desc.mode = mode;
    desc.value_row = value_row;
    desc.index_row = index_row;
    desc.reserved = $urandom_range(63, 0);
    job = factory.make_custom(desc, row_pointer, column);
    return job;
  endfunction

  function automatic gather_job empty_job(int rows, int tiles);
    descriptor_t desc;
    longint unsigned row_pointer[$];
    longint unsigned column[$];
    desc.list_line = factory.region_base();
    desc.data_line = desc.list_line + (longint'(1) << 21);
    desc.rows = rows;
    desc.tiles = tiles;
    desc.shift = 0;
    desc.lines = 1;
    desc.format = 0;
    desc.mode = 0;
    desc.value_row = $urandom_range(255, 0);
    desc.index_row = $urandom_range(255, 0);
    desc.reserved = $urandom_range(63, 0);
    return factory.make_custom(desc, row_pointer, column);
  endfunction

  task automatic submit_read_back(gather_job job);
    job.read_after_done = 1;
    submit(job);
  endtask

  task automatic test_back_to_back();
    gather_job long_job;
    gather_job short_job;
    gather_job first_job;
    int rate;
    int short_lines;
    set_reads(10);

    // Time from the index returns to the first data request in an idle unit, for the record
    first_job = factory.make(1, 6, 2, 1'b0, 1'b0, 0, 0);
    submit_read_back(first_job);
    wait_all_done();
    note($sformatf("back_to_back: row line returned at edge %0d, column line at %0d, first data request at %0d",
                   return_cycle_of[first_job.index_addresses[0]], return_cycle_of[first_job.index_addresses[1]],
                   first_job.first_data_request_cycle));

    // Short descriptors back to back hold the full rate
    warm_up_dones = done_count + 10;
    if (!$value$plusargs("short_lines=%d", short_lines)) short_lines = 4;
    for (int k = 0; k < 110; k++) begin
      submit(factory.make(1, 6, short_lines, 1'($urandom), 1'($urandom), (k % 8) * 32, (k % 8) * 32));
      wait_offer_room(1);
    end
    wait_all_done();
    rate = rate_per_kcycle();
    note($sformatf("back_to_back: %0d lines per 1000 cycles over %0d cycles of steady traffic with descriptors of %0d lines", rate,
                   rate_window(), 6 * short_lines + 2));
    if (rate < 990) begin
      fail($sformatf("descriptors of %0d lines ran at %0d lines per 1000 cycles, expected at least 990",
                     6 * short_lines + 2, rate));
    end

    // Descriptors without lines between normal ones, and a one-line descriptor after a long one
    submit_read_back(empty_job(0, 3));
    submit_read_back(factory.make(3, 8, 3, 1'b0, 1'b0, 10, 20));
    submit_read_back(empty_job(0, 5));
    submit_read_back(factory.make(2, 8, 2, 1'b1, 1'b0, 100, 150));
    submit_read_back(empty_job(3, 0));
    submit_read_back(factory.make(1, 2, 4, 1'b0, 1'b1, 200, 60));
    submit_read_back(factory.make(4, 7, 2, 1'b1, 1'b1, 30, 90));
    submit_read_back(empty_job(0, 0));
    submit_read_back(factory.make(5, 12, 1, 1'b0, 1'b0, 160, 200));
    long_job = factory.make(8, 32, 16, 1'b1, 1'b0, 40, 100);
    short_job = factory.make(1, 1, 1, 1'b0, 1'b0, 250, 250);
    submit_read_back(long_job);
    submit_read_back(short_job);
    submit_read_back(empty_job(2, 0));
    submit_read_back(factory.make(2, 4, 2, 1'b0, 1'b1, 5, 5));
    submit_read_back(factory.make(2, 5, 3, 1'b1, 1'b0, 5, 5));
    wait_all_done();
    if (!(short_job.done && long_job.done && short_job.done_cycle > long_job.done_cycle)) begin
      fail("the one-line descriptor did not complete after the long one");
    end

    // Then long bursts of descriptors without lines
    empty_burst_phase();
    finish_run();
  endtask

  // A descriptor without lines in one of three forms, some with counts that would need many list lines
  function automatic gather_job any_empty_job(int form);
    case (form % 3)
      0: return empty_job(0, $urandom_range(65535, 1));
      1: return empty_job($urandom_range(4095, 1), 0);
      default: return empty_job(0, 0);
    endcase
  endfunction

  // Long bursts of descriptors without lines, each followed at once by a few with lines. The unit passes an
  // empty descriptor in a few cycles, so during a burst every context turns over several times while the list
  // of the next descriptor with lines is still to be fetched.
  task automatic empty_burst_phase();
    int bursts;
    int burst_length;
    int tail_jobs;
    int lead_jobs;
    int groups;
    int empties;
    int gap;
    int with_lines;
    gather_job job;
    set_reads(10);
    responder.latency_min = 20;
    responder.latency_max = 56;

    // Let plusargs shape the stimulus, for diagnosis
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 4;
    if (!$value$plusargs("tail_jobs=%d", tail_jobs)) tail_jobs = 3;
    if (!$value$plusargs("lead_jobs=%d", lead_jobs)) lead_jobs = 1;
    if (!$value$plusargs("groups=%d", groups)) groups = 16;
    empties = 0;
    with_lines = 0;

    // Open with a descriptor with lines, so that the first burst starts behind a list in flight
    for (int k = 0; k < lead_jobs; k++) begin
      submit_read_back(factory.make(2, 8, 2, 1'b0, 1'b0, 8 * k, 8 * k));
      with_lines++;
    end

    // Bursts of 20 to 28, each followed at once by descriptors with lines
    for (int b = 0; b < bursts; b++) begin
      if (!$value$plusargs("burst=%d", burst_length)) burst_length = $urandom_range(28, 20);
      for (int k = 0; k < burst_length; k++) submit_read_back(any_empty_job(k));
      empties += burst_length;
      note($sformatf("empty_burst: burst %0d of %0d descriptors without lines submitted", b, burst_length));
      for (int k = 0; k < tail_jobs; k++) begin
        job = factory.make($urandom_range(4, 1), $urandom_range(12, 4), $urandom_range(4, 1), 1'($urandom),
                           1'($urandom), (32 * (b * tail_jobs + k + 1)) % 256, (24 * (b * tail_jobs + k + 1)) % 256);
        submit_read_back(job);
        with_lines++;
      end
    end

    // Full-rate descriptors of 18 lines, two of them list lines, with 1 to 16 empty ones between them
    for (int g = 0; g < groups; g++) begin
      submit_read_back(factory.make(1, 4, 4, 1'($urandom), 1'($urandom), (16 * g) % 256, (16 * g + 8) % 256));
      with_lines++;
      gap = $urandom_range(16, 1);
      for (int k = 0; k < gap; k++) submit_read_back(any_empty_job(k));
      empties += gap;
    end
    if (groups > 0) note($sformatf("empty_burst: %0d descriptors of 18 lines between empty ones submitted", groups));

    wait_all_done();
    note($sformatf("empty_burst: %0d descriptors without lines, %0d with lines", empties, with_lines));
  endtask

  task automatic test_empty_burst();
    empty_burst_phase();
    finish_run();
  endtask

  task automatic test_block_diagonal();
    int tile_rows[$];
    set_reads(25);
    for (int r = 0; r < 400; r++) tile_rows.push_back(r);
    warm_up_dones = 1;
    for (int k = 0; k < 5; k++) begin
      submit(make_with_rows(400, tile_rows, 1, 1'(k % 2), 1'(k == 3), (k * 64) % 256, (k * 100) % 256));
    end
    wait_all_done();
    note($sformatf("block_diagonal: %0d lines per 1000 cycles with one-line tiles over %0d cycles after the first descriptor",
                   rate_per_kcycle(), rate_window()));

    // Every tile opens a new block row, so full rate needs the reader to deal a tile a cycle across row ends
    if (rate_per_kcycle() < 950) fail($sformatf("one-line tiles in their own rows ran at %0d lines per 1000 cycles, expected at least 950",
                                               rate_per_kcycle()));
    finish_run();
  endtask

  task automatic test_mreq_stall();
    index_spacing_check = 0;
    set_reads(25);
    responder.ready_percent = 80;
    responder.stall_per_mille = 15;
    responder.stall_min = 30;
    responder.stall_max = 150;
    responder.swap_index_pairs = 1;
    responder.hold_oldest_per_mille = 4;
    for (int k = 0; k < 24; k++) begin
      gather_job job;
      job = factory.make($urandom_range(15, 1), $urandom_range(16, 4), $urandom_range(8, 2), 1'($urandom),
                         1'($urandom), (k % 8) * 32, (k % 8) * 32);
      submit(job);
      wait_offer_room(1);

      // Hold mreq_ready low for a long stretch with work waiting
      if (k == 12) begin
        responder.stall_forced = 1;
        wait_cycles(400);
        responder.stall_forced = 0;
      end
    end
    wait_all_done();
    note($sformatf("mreq_stall: %0d index pairs returned second first, %0d oldest lines held back",
                   responder.index_swaps, responder.oldest_holds));
    if (responder.index_swaps == 0) fail("no index line pair was returned in swapped order");
    if (responder.oldest_holds == 0) fail("no oldest line was held back");
    finish_run();
  endtask

  task automatic expect_error(input logic [31:0] bits, input int tag, input string what);
    logic [31:0] value;
    read_register(ERROR_ADDRESS, value);
    if (value[1:0] != bits[1:0] || int'(value[14:8]) != tag) begin
      fail($sformatf("%s: ERROR reads 0x%08h, expected flags %0b and tag %0d", what, value, bits[1:0], tag));
    end
  endtask

  task automatic test_bad_tags();
    int tag;
    int stale_tag;
    int granted_tag;
    longint unsigned returns_before;
    logic [511:0] garbage;
    index_spacing_check = 0;
    set_reads(10);
    for (int w = 0; w < 16; w++) garbage[w * 32 +: 32] = $urandom;
    for (int k = 0; k < 20; k++) submit(stream_job(k, 8, 32, 8, 16, 2, 6));

    // Returns for slots released long ago, and for one granted but not yet issued
    wait_until_busy(20);
    responder.stall_forced = 1;
    wait_until_outstanding_at_most(0);
    wait_cycles(60);
    if (!mreq_valid) fail("no granted request waits in the request queue");
    stale_tag = last_request_tag;
    granted_tag = int'(mreq_tag);
    responder.inject(stale_tag, garbage);
    responder.inject((stale_tag + depth - 5) % depth, garbage);
    wait_injected();
    expect_error(32'h1, (stale_tag + depth - 5) % depth, "stale tags");
    responder.inject(granted_tag, garbage);
    wait_injected();
    expect_error(32'h1, granted_tag, "tag of a request still in the request queue");
    write_register(ERROR_ADDRESS, 32'h3);
    responder.stall_forced = 0;

    // Tags beyond the scoreboard depth
    wait_until_busy(10);
    responder.inject(127, garbage);
    wait_injected();
    expect_error(32'h1, 127, "tag 127");
    note($sformatf("bad_tags: return of tag %0d, the depth", depth));
    responder.inject(depth, garbage);
    wait_injected();
    expect_error(32'h1, depth, "tag equal to the depth");
    write_register(ERROR_ADDRESS, 32'h0);
    expect_error(32'h1, depth, "ERROR after writing 0");
    write_register(ERROR_ADDRESS, 32'h1);
    expect_register(ERROR_ADDRESS, 32'h3, 32'h0, "ERROR after clearing UNKNOWN_TAG");

    // A second return of a line that waits behind the oldest
    wait_until_busy(10);
    responder.hold_oldest();
    responder.oldest_pinned = 1;
    returns_before = returns_total;
    while (returns_total < returns_before + 3) @(posedge clk);
    tag = responder.last_returned.tag;
    wait_cycles(4);
    note($sformatf("bad_tags: second return of tag %0d while the line of tag %0d is held back", tag,
                   responder.pending[0].tag));
    responder.inject(tag, garbage);
    wait_injected();
    expect_error(32'h2, tag, "second return of a waiting line");
    responder.oldest_pinned = 0;
    write_register(ERROR_ADDRESS, 32'h2);
    expect_register(ERROR_ADDRESS, 32'h3, 32'h0, "ERROR after clearing DUPLICATE_TAG");

    wait_all_done();

    // With one line outstanding, a data line is released at R+2: a copy at R+1 finds it RETURNED, one at R+2 FREE
    set_reads(0);
    set_slot_limit(1);
    injected_at.delete();
    duplicate_probe = 1;
    submit(factory.make(1, 4, 2, 1'b0, 1'b0, 128, 128));
    wait_all_done();
    wait_injected();
    if (duplicate_tag < 0 || injected_at.size() != 2 || injected_at[0] != duplicate_return + 1 ||
        injected_at[1] != duplicate_return + 2) begin
      fail("the copies of a returned line did not complete at R+1 and R+2");
    end
    note($sformatf("bad_tags: tag %0d returned again at R+1 and at R+2, its release read", duplicate_tag));
    expect_error(32'h3, duplicate_tag, "copies of a line at R+1 and R+2");
    write_register(ERROR_ADDRESS, 32'h3);
    expect_register(ERROR_ADDRESS, 32'h3, 32'h0, "ERROR after clearing both flags");
    set_slot_limit(depth);
    if (injected_returns != 8) fail($sformatf("%0d bad returns were taken, expected 8", injected_returns));
    finish_run();
  endtask

  // Let every bad return reach the tag check
  task automatic wait_injected();
    while (responder.injecting()) @(posedge clk);
    wait_cycles(8);
  endtask

  task automatic wait_until_busy(input int outstanding);
    while (responder.outstanding() < outstanding) @(posedge clk);
  endtask

  task automatic test_wrap();
    set_reads(10);
    submit_read_back(factory.make(4, 32, 10, 1'b0, 1'b0, 250, 250));
    submit_read_back(factory.make(3, 28, 12, 1'b1, 1'b0, 255, 255));
    submit_read_back(factory.make(8, 64, 16, 1'b0, 1'b0, 200, 100));
    submit_read_back(factory.make(5, 20, 16, 1'b1, 1'b1, 240, 240));
    submit_read_back(factory.make(8, 64, 16, 1'b1, 1'b0, 0, 0));
    wait_all_done();
    finish_run();
  endtask

  // Name a pclk edge after P, the first edge after the main reset falls
  function automatic string edge_from(longint unsigned edge_number, longint unsigned reset_edge);
    if (edge_number >= reset_edge) return $sformatf("P+%0d", edge_number - reset_edge);
    return $sformatf("P-%0d", reset_edge - edge_number);
  endfunction

  // rst_n alone, asserted at a phase of the clock in mid-traffic
  task automatic main_reset_at(input real phase, input bit zero_first, input bit ack_in_flight, input int probe_tag,
                               input int probe_edge);
    logic [31:0] value;
    bit slverr;
    int access_cycles;
    longint unsigned stale_before;
    longint unsigned fall_pclk;
    longint unsigned reset_edge;
    longint unsigned answer_edge;
    gather_job zero_job;
    int id;
    int follow_id;
    bit pending;
    string what;
    string outcome;

    for (int k = 0; k < CONTEXTS - 3; k++) submit(stream_job(k, 8, 32, 16, 16, 8, 8));
    while (requests_total < 150 || responder.outstanding() < 20) begin
      @(posedge clk);
      if (inflight.size() == 0 && offer_queue.size() == 0) begin
        fail("reset_main: traffic ended before the reset point");
        break;
      end
    end
    stale_before = stale_returns;

    // An APB read pending, and a descriptor offered to a free context, when rst_n falls
    while (offering || offer_queue.size() > 0) @(posedge clk);
    id = apb.submit(0, ID_ADDRESS, '0);
    while (apb.state != APB_ACCESS) @(posedge pclk);

    // Fall between the second and third pclk edges of the request, while its acknowledge crosses to pclk
    if (ack_in_flight) #(PCLK_PERIOD_NS * 1.4 - 2.5 * period_ns);
    @(posedge clk);
    #(period_ns * 0.5);
    submit(stream_job(CONTEXTS, 8, 32, 16, 16, 8, 8));
    @(posedge clk);
    #(period_ns * phase);
    if (!(desc_valid && desc_ready)) fail("reset_main: no descriptor offered to a free context at the reset point");
    rst_n = 1'b0;
    fall_pclk = apb.pclk_cycle;
    pending = !apb.results.exists(id);
    outcome = "after the APB read completed";
    if (pending) outcome = "with an APB read pending";
    note($sformatf("reset_main: rst_n asserted at %0.2f of the clock period, %s", phase, outcome));

    // Queue a read behind the pending one, so that it begins while the interface sees the reset
    if (pending) follow_id = apb.submit(0, ID_ADDRESS, '0);

    // Offer a descriptor without lines first after this reset
    if (zero_first) begin
      offer_queue.push_front(current_offer);
      zero_job = empty_job(0, 4);
      current_offer = zero_job;
    end

    while (!apb.results.exists(id)) @(posedge pclk);

    // The interface takes the reset at P, the first pclk edge after the fall, and answers as in reset from P+1. It
    // sets apb_ready one edge before the master sees it, so the edge of its answer tells which outcome is due.
    reset_edge = fall_pclk + 1;
    answer_edge = apb.results[id].start_cycle + longint'(apb.results[id].access_cycles);
    what = ack_in_flight ? "APB read with its acknowledge in flight at the main reset" : "APB read pending at the main reset";
    if (ack_in_flight && !pending) fail($sformatf("%s completed before rst_n fell", what));
    if (apb.results[id].aborted) fail("APB read pending at the main reset was aborted");
    else if (!apb.results[id].slverr && answer_edge > reset_edge) begin
      fail($sformatf("%s answered without slverr at pclk edge %s, after the interface took the reset at P", what,
                     edge_from(answer_edge, reset_edge)));
    end else if (apb.results[id].slverr && answer_edge <= reset_edge) begin
      fail($sformatf("%s answered slverr at pclk edge %s, before the interface answers as in reset at P+1", what,
                     edge_from(answer_edge, reset_edge)));
    end else if (apb.results[id].slverr ? apb.results[id].rdata != '0 : apb.results[id].rdata != ID_VALUE) begin
      fail($sformatf("APB read pending at the main reset answered slverr %0d with 0x%08h", apb.results[id].slverr,
                     apb.results[id].rdata));
    end
    if (apb.pclk_cycle > fall_pclk + 5) fail("APB read pending at the main reset completed more than 4 pclk cycles later");
    outcome = "with the data read before the reset";
    if (apb.results[id].slverr) outcome = "with slverr";
    note($sformatf("reset_main: the APB read was answered at pclk edge %s %s", edge_from(answer_edge, reset_edge),
                   outcome));

    // The read queued behind it gets slverr within 4 pclk cycles, while the acknowledge before it drops
    if (pending) begin
      while (!apb.results.exists(follow_id)) @(posedge pclk);
      if (apb.results[follow_id].start_cycle + 1 <= reset_edge) begin
        fail("the APB read queued at the main reset began before the interface took the reset");
      end
      if (apb.results[follow_id].aborted || !apb.results[follow_id].slverr || apb.results[follow_id].rdata != '0) begin
        fail($sformatf("APB read begun in the main reset behind a pending one answered slverr %0d with 0x%08h",
                       apb.results[follow_id].slverr, apb.results[follow_id].rdata));
      end
      if (apb.results[follow_id].access_cycles > 4) begin
        fail($sformatf("APB read begun in the main reset behind a pending one took %0d access cycles, more than 4",
                       apb.results[follow_id].access_cycles));
      end
      note($sformatf("reset_main: the APB read begun in the reset behind it took %0d access cycles",
                     apb.results[follow_id].access_cycles));
    end

    // APB answers at once with slverr while the main domain is in reset
    repeat (4) @(posedge pclk);
    apb_access(0, ID_ADDRESS, '0, value, slverr, access_cycles);
    if (!slverr || value != '0) fail($sformatf("APB read during the main reset answered slverr %0d with 0x%08h", slverr, value));
    if (access_cycles != 1) fail($sformatf("APB read during the main reset took %0d access cycles", access_cycles));
    apb_access(1, CTRL_ADDRESS, 32'h0, value, slverr, access_cycles);
    if (!slverr || access_cycles != 1) fail("APB write during the main reset did not answer slverr at once");
    apb_access(1, SLOT_LIMIT_ADDRESS, 32'h3, value, slverr, access_cycles);
    if (!slverr || access_cycles != 1) fail("APB write during the main reset did not answer slverr at once");
    wait_cycles(10);

    @(posedge clk);
    #(period_ns * (1.0 - phase));
    rst_n = 1'b1;
    reset_counters();

    // The waiting descriptor goes in the first cycle desc_ready is high again
    expect_prompt_grant = 1;
    while (high_edges < 2) @(posedge clk);
    while (first_accept_after_reset == 0) begin
      @(posedge clk);
      if (cycle > release_cycle + 4) begin
        fail("no descriptor accepted by the fourth edge after the main reset");
        break;
      end
    end
    if (window_start == 0 || first_accept_after_reset != window_start + 1) begin
      fail($sformatf("the waiting descriptor was not accepted at E+1 (r %0d, E %0d, accepted %0d)", release_cycle,
                     window_start, first_accept_after_reset));
    end

    // A bad return at an edge of the window's end, E+256 (the last one dropped) or E+257 (the grant of tag 0)
    injected_at.delete();
    responder.inject_at(probe_tag, '0, window_start + longint'(probe_edge) - 1);
    repeat (4) @(posedge pclk);
    read_register(STATUS_ADDRESS, value);
    if (cycle < release_cycle + 200 && !value[16]) fail("STATUS shows no drop window after the main reset");
    while (cycle < window_start + DROP_WINDOW + 8) @(posedge clk);
    expect_prompt_grant = 0;
    if (stale_returns == stale_before) fail("no line requested before the reset came back in the drop window");
    if (first_grant_cycle == 0) fail("no grant after the drop window");
    if (injected_at.size() != 1 || injected_at[0] != window_start + longint'(probe_edge)) begin
      fail($sformatf("bad return of tag %0d did not complete at E+%0d (%0d returns, first at E+%0d)", probe_tag, probe_edge,
                     injected_at.size(), injected_at.size() > 0 ? injected_at[0] - window_start : 0));
    end
    expect_register(CTRL_ADDRESS, 32'hffff_ffff, 32'h1, "CTRL after a write during the main reset");
    expect_register(SLOT_LIMIT_ADDRESS, 32'hffff_ffff, depth, "SLOT_LIMIT after a write during the main reset");
    if (probe_edge <= int'(DROP_WINDOW)) begin
      expect_register(ERROR_ADDRESS, 32'hffff_ffff, 32'h0, $sformatf("ERROR after a bad return at E+%0d", probe_edge));
    end else begin
      expect_error(32'h1, probe_tag, $sformatf("ERROR after a bad return at E+%0d", probe_edge));
      write_register(ERROR_ADDRESS, 32'h1);
      expect_register(ERROR_ADDRESS, 32'h3, 32'h0, "ERROR after clearing UNKNOWN_TAG");
    end
    wait_all_done();
    if (zero_first && zero_job.done_cycle <= release_cycle + DROP_WINDOW + 1) begin
      fail($sformatf("descriptor without lines accepted in the drop window completed %0d edges after rst_n rose",
                     zero_job.done_cycle - release_cycle + 1));
    end
    check_idle_registers();
  endtask

  task automatic test_reset_main();
    set_reads(25);
    main_reset_at(0.15, 0, 0, 101, DROP_WINDOW);
    main_reset_at(0.5, 1, 1, 0, DROP_WINDOW + 1);
    main_reset_at(0.85, 0, 1, 0, DROP_WINDOW);

    // Run on after the last reset
    for (int k = 0; k < 6; k++) submit(stream_job(k, 8, 32, 12, 16, 4, 8));
    wait_all_done();
    finish_run();
  endtask

  // presetn alone, asserted at a phase of pclk during an access
  task automatic apb_reset_at(input real assert_phase, input real release_phase, input int limit,
                              input bit interrupt_write);
    int id;
    longint unsigned returns_before;
    longint unsigned expected_start;
    logic [31:0] value;

    // The interrupted write takes effect once or not at all
    apb.hold_in_reset = 1;
    if (interrupt_write) id = apb.submit(1, SLOT_LIMIT_ADDRESS, limit - 1);
    else id = apb.submit(0, STATUS_ADDRESS, '0);
    while (apb.state != APB_ACCESS) @(posedge pclk);
    #(PCLK_PERIOD_NS * assert_phase);
    presetn = 1'b0;
    returns_before = returns_total;
    note($sformatf("reset_apb: presetn asserted at %0.2f of the pclk period during a %s", assert_phase,
                   interrupt_write ? "write" : "read"));
    repeat (8) @(posedge pclk);
    apb.abandon = 1;
    repeat (2) @(posedge pclk);
    apb.hold_in_reset = 0;
    if (returns_total == returns_before) fail("no line returned while presetn was asserted");

    // An access in the first pclk cycle after presetn
    id = apb.submit(0, SLOT_LIMIT_ADDRESS, '0);
    #(PCLK_PERIOD_NS * release_phase);
    presetn = 1'b1;
    expected_start = apb.pclk_cycle + 1;
    while (!apb.results.exists(id)) @(posedge pclk);
    value = apb.results[id].rdata;
    if (apb.results[id].start_cycle != expected_start) fail("the first APB access did not start in the first pclk cycle");
    if (apb.results[id].slverr || apb.results[id].aborted) begin
      fail($sformatf("the first APB access after presetn answered slverr %0d, aborted %0d, after %0d access cycles",
                     apb.results[id].slverr, apb.results[id].aborted, apb.results[id].access_cycles));
    end else if (!(value == limit || (interrupt_write && value == limit - 1))) begin
      fail($sformatf("SLOT_LIMIT reads %0d after presetn, expected %0d%s", value, limit,
                     interrupt_write ? " or the interrupted write's value" : ""));
    end
    if (apb.results[id].access_cycles > 13) begin
      fail($sformatf("the first APB access after presetn took %0d access cycles", apb.results[id].access_cycles));
    end
    if (interrupt_write) write_register(SLOT_LIMIT_ADDRESS, limit);
    expect_register(SLOT_LIMIT_ADDRESS, 32'hffff_ffff, limit, "SLOT_LIMIT after presetn");
    expect_register(CTRL_ADDRESS, 32'hffff_ffff, 32'h1, "CTRL after presetn");
  endtask

  task automatic test_reset_apb();
    int limit;
    set_reads(25);
    limit = depth - 3;
    set_slot_limit(limit);
    for (int k = 0; k < 30; k++) submit(stream_job(k, 8, 32, 12, 16, 4, 8));
    wait_until_busy(20);
    apb_reset_at(0.2, 0.6, limit, 0);
    wait_cycles(100);
    apb_reset_at(0.55, 0.1, limit, 1);
    wait_cycles(100);
    apb_reset_at(0.9, 0.45, limit, 0);
    write_register(SLOT_LIMIT_ADDRESS, depth);
    expect_register(SLOT_LIMIT_ADDRESS, 32'hffff_ffff, depth, "SLOT_LIMIT written after presetn");
    wait_all_done();
    finish_run();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] status;
    gather_job job;
    int unmapped[$];
    int unaligned[$];
    longint unsigned requests_before;

    // Reset values
    expect_register(CTRL_ADDRESS, 32'hffff_ffff, 32'h1, "CTRL reset value");
    expect_register(SLOT_LIMIT_ADDRESS, 32'hffff_ffff, depth, "SLOT_LIMIT reset value");
    expect_register(ERROR_ADDRESS, 32'hffff_ffff, 32'h0, "ERROR reset value");
    expect_register(DONE_COUNT_ADDRESS, 32'hffff_ffff, 32'h0, "DONE_COUNT reset value");
    expect_register(LINE_COUNT_ADDRESS, 32'hffff_ffff, 32'h0, "LINE_COUNT reset value");
    expect_register(STATUS_ADDRESS, 32'h0003_7f0f, 32'h0002_0000, "STATUS after the drop window");

    // CTRL stops and restarts the descriptor port
    set_enable(0);
    expect_register(CTRL_ADDRESS, 32'h1, 32'h0, "CTRL after writing 0");
    job = factory.make(3, 12, 4, 1'b0, 1'b0, 0, 0);
    submit(job);
    wait_cycles(200);
    if (job.accepted) fail("descriptor accepted while DESC_ENABLE is 0");
    ctrl_settled = 0;
    write_register(CTRL_ADDRESS, 32'hffff_ffff);
    ctrl_enable = 1;
    wait_cycles(3);
    ctrl_settled = 1;
    expect_register(CTRL_ADDRESS, 32'h1, 32'h1, "CTRL after writing all ones");
    wait_all_done();

    // SLOT_LIMIT bounds the outstanding lines
    set_slot_limit(4);
    expect_register(SLOT_LIMIT_ADDRESS, 32'h7f, 4, "SLOT_LIMIT after writing 4");
    submit(factory.make(2, 16, 8, 1'b1, 1'b1, 32, 32));
    wait_until_busy(3);
    read_register(STATUS_ADDRESS, status);
    if (status[14:8] > 4 || status[14:8] == 0) fail($sformatf("STATUS shows %0d outstanding lines with SLOT_LIMIT 4", status[14:8]));
    if (status[3:0] == 0 || status[3:0] > 4) fail($sformatf("STATUS shows %0d contexts in use", status[3:0]));
    if (status[17]) fail("STATUS shows idle during traffic");
    wait_all_done();
    if (peak_outstanding != 4) fail($sformatf("peak of %0d lines outstanding with SLOT_LIMIT 4", peak_outstanding));

    // SLOT_LIMIT 0 stops new requests
    set_slot_limit(0);
    expect_register(SLOT_LIMIT_ADDRESS, 32'h7f, 0, "SLOT_LIMIT after writing 0");
    requests_before = requests_total;
    job = factory.make(2, 8, 4, 1'b0, 1'b1, 64, 64);
    submit(job);
    for (int k = 1; k < CONTEXTS; k++) submit(factory.make(1, 4, 2, 1'(k % 2), 1'b0, 64 + 8 * k, 64 + 8 * k));
    wait_cycles(300);
    if (requests_total != requests_before) fail("request issued while SLOT_LIMIT is 0");
    if (!job.accepted) fail("descriptor not accepted while SLOT_LIMIT is 0");

    // Every context held
    if (inflight.size() != CONTEXTS) fail($sformatf("%0d descriptors accepted while SLOT_LIMIT is 0, expected %0d",
                                                    inflight.size(), CONTEXTS));
    if (desc_ready) fail("desc_ready high with every context in use");
    expect_register(STATUS_ADDRESS, 32'h0003_7f0f, 32'h0000_0008, "STATUS with every context in use");

    // Values above the depth act as the depth
    limit_check = 0;
    write_register(SLOT_LIMIT_ADDRESS, 127);
    slot_limit = depth;
    limit_check = 1;
    expect_register(SLOT_LIMIT_ADDRESS, 32'h7f, 127, "SLOT_LIMIT after writing 127");
    for (int k = 0; k < 6; k++) submit(stream_job(k, 8, 32, 16, 16, 8, 8));
    wait_all_done();
    write_register(SLOT_LIMIT_ADDRESS, depth);

    // Read-only registers ignore writes
    write_register(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, 32'hffff_ffff, ID_VALUE, "ID after a write");
    write_register(STATUS_ADDRESS, 32'hffff_ffff);
    expect_register(STATUS_ADDRESS, 32'h0003_7f0f, 32'h0002_0000, "STATUS after a write");
    write_register(DONE_COUNT_ADDRESS, 32'h0);
    expect_register(DONE_COUNT_ADDRESS, 32'hffff_ffff, done_count, "DONE_COUNT after a write");
    write_register(LINE_COUNT_ADDRESS, 32'h0);
    expect_register(LINE_COUNT_ADDRESS, 32'hffff_ffff, 32'(data_lines_done), "LINE_COUNT after a write");

    // ERROR flags stay until a one is written to them
    responder.inject(127, '0);
    wait_injected();
    expect_error(32'h1, 127, "unknown tag 127 while idle");
    responder.inject(5, '0);
    wait_injected();
    expect_error(32'h1, 5, "free slot 5 while idle");
    write_register(ERROR_ADDRESS, 32'h0000_7f00);
    expect_error(32'h1, 5, "ERROR after writing its tag field");
    write_register(ERROR_ADDRESS, 32'h2);
    expect_error(32'h1, 5, "ERROR after writing DUPLICATE_TAG only");
    write_register(ERROR_ADDRESS, 32'h1);
    expect_register(ERROR_ADDRESS, 32'h3, 32'h0, "ERROR after clearing");

    // Unmapped and unaligned addresses answer slverr and change nothing
    unmapped = '{'h01c, 'h020, 'h040, 'h104, 'h204, 'h408, 'h804, 'hffc};
    unaligned = '{'h001, 'h002, 'h003, 'h005, 'h006, 'h009, 'h00b, 'h011, 'h016};
    foreach (unmapped[i]) begin
      expect_slverr(0, unmapped[i], '0, "unmapped read");
      expect_slverr(1, unmapped[i], 32'h0, "unmapped write");
    end
    foreach (unaligned[i]) begin
      expect_slverr(0, unaligned[i], '0, "unaligned read");
      expect_slverr(1, unaligned[i], 32'h0, "unaligned write");
    end
    responder.inject(126, '0);
    wait_injected();
    expect_slverr(1, 'h011, 32'hffff_ffff, "unaligned write to ERROR");
    expect_error(32'h1, 126, "ERROR after an unaligned write");
    write_register(ERROR_ADDRESS, 32'h1);
    expect_register(CTRL_ADDRESS, 32'hffff_ffff, 32'h1, "CTRL after unmapped and unaligned writes");
    expect_register(SLOT_LIMIT_ADDRESS, 32'hffff_ffff, depth, "SLOT_LIMIT after unmapped and unaligned writes");
    error_against_clear();
    if (injected_returns != 9) fail($sformatf("%0d bad returns were taken, expected 9", injected_returns));
    finish_run();
  endtask

  // Time of pclk edge n and the first clk edge after a time
  function automatic real pclk_edge_time(longint unsigned n);
    return PCLK_PERIOD_NS / 2.0 + PCLK_PERIOD_NS * real'(n - 1);
  endfunction

  function automatic longint unsigned clk_edge_after(real t);
    real high_ns;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    return longint'($ceil((t - high_ns) / period_ns));
  endfunction

  function automatic real clk_margin(real t);
    real high_ns;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    return high_ns + real'(clk_edge_after(t)) * period_ns - t;
  endfunction

  // Three bad returns on consecutive edges, the error of the last one registered at an edge
  task automatic error_burst(input int first_tag, input longint unsigned last_edge);
    for (int k = 0; k < 3; k++) responder.inject_at(first_tag + k, '0, last_edge - 4 + longint'(k));
  endtask

  // The register path is the same for every register, so a write whose request rises at the same clk phase takes
  // effect the same number of edges later. CTRL shows its edge on desc_ready, which is registered from DESC_ENABLE
  // and falls at the next edge.
  task automatic error_against_clear();
    longint unsigned start;
    longint unsigned shift [3];
    longint unsigned ctrl_edge;
    longint unsigned clear_edge;
    longint unsigned offset;
    int id;
    logic [31:0] value;

    // Find a setup edge whose request edge is well clear of every clk edge, now and 43 and 86 pclk cycles later
    start = apb.pclk_cycle + 20;
    while (1) begin
      bit clear;
      clear = 1;
      for (int m = 0; m < 3; m++) begin
        real margin;
        margin = clk_margin(pclk_edge_time(start + 1 + 43 * m));
        if (margin < 0.15 || margin > period_ns - 0.15) clear = 0;
      end
      if (clear) break;
      start++;
    end
    for (int m = 0; m < 3; m++) begin
      shift[m] = clk_edge_after(pclk_edge_time(start + 1 + 43 * m)) - clk_edge_after(pclk_edge_time(start + 1));
    end

    // Calibrate on CTRL
    ctrl_settled = 0;
    apb.hold_until = start;
    id = apb.submit(1, CTRL_ADDRESS, 32'h0);
    desc_ready_fall = 0;
    while (!apb.results.exists(id)) @(posedge pclk);
    if (apb.results[id].start_cycle != start) fail("CTRL write did not start at its pclk edge");
    wait_cycles(4);
    if (desc_ready_fall == 0) begin
      fail("desc_ready did not fall after DESC_ENABLE was cleared");
      return;
    end
    ctrl_edge = desc_ready_fall - 1;
    ctrl_enable = 0;
    write_register(CTRL_ADDRESS, 32'h1);
    ctrl_enable = 1;
    wait_cycles(3);
    ctrl_settled = 1;

    // The last error one edge before the clear is cleared, one at the clear's edge stays
    for (int m = 1; m < 3; m++) begin
      clear_edge = ctrl_edge + shift[m];
      offset = (m == 1) ? 1 : 0;
      injected_at.delete();
      error_burst(117 + 3 * m, clear_edge - offset);
      apb.hold_until = start + 43 * m;
      id = apb.submit(1, ERROR_ADDRESS, 32'h3);
      while (!apb.results.exists(id)) @(posedge pclk);
      if (apb.results[id].start_cycle != start + 43 * m) fail("ERROR write did not start at its pclk edge");
      wait_injected();
      if (injected_at.size() != 3 || injected_at[2] != clear_edge - offset - 1) begin
        fail($sformatf("bad returns did not complete on time before the clear at edge %0d", clear_edge));
      end
      read_register(ERROR_ADDRESS, value);
      note($sformatf("apb: last error %0d edges before the clear of ERROR, which then reads 0x%08h", offset, value));
      if (value[1:0] != ((m == 1) ? 2'b00 : 2'b01) || int'(value[14:8]) != 119 + 3 * m) begin
        fail($sformatf("ERROR reads 0x%08h after an error %0s the edge of its clear, expected flags %0d and tag %0d",
                       value, (m == 1) ? "one edge before" : "at", (m == 1) ? 0 : 1, 119 + 3 * m));
      end
    end
    apb.hold_until = 0;
    write_register(ERROR_ADDRESS, 32'h1);
    expect_register(ERROR_ADDRESS, 32'h3, 32'h0, "ERROR after clearing");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    #0;
    $display("sgu_tb: run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": cycle_limit = 40000;
      "mreq_stall": cycle_limit = 40000;
      default: cycle_limit = 25000;
    endcase
    bring_up();
    case (test_name)
      "workload": test_workload();
      "latency60": test_latency60();
      "one_slice": test_one_slice();
      "modes": test_modes();
      "back_to_back": test_back_to_back();
      "block_diagonal": test_block_diagonal();
      "mreq_stall": test_mreq_stall();
      "bad_tags": test_bad_tags();
      "wrap": test_wrap();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "empty_burst": test_empty_burst();
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
