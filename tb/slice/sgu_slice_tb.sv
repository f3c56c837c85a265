// Slice testbench
`timescale 1ns / 1ps

module sgu_slice_tb;
  import sgu_ref_model_pkg::*;

  localparam int RING = 64;
  localparam int EMPTY_QUEUE_BOUND = 19;
  localparam int QUEUED_BOUND = 28;
  localparam int GAP_WAIT = 8;
  localparam int GAP_TO_STATION = 4;
  localparam int BLOCK_STAGE = 5;
  localparam int WRITE_STAGE = 6;
  localparam longint CYCLE_LIMIT = 40000;

  typedef struct packed {
    logic         valid;
    logic [1:0]   hop;
    logic         format;
    logic         mode;
    logic         first_desc;
    logic         first_tile;
    logic [11:0]  row;
    logic [3:0]   line;
    logic [7:0]   value_row;
    logic [7:0]   index_row;
    logic [511:0] data;
  } bus_t;

  // One read from acceptance to read data
  class read_entry;
    int address;
    longint accepted;
    longint issued;
    bit requested;
    bit from_empty;
    logic [511:0] data;
    logic [3:0] known;
  endclass

  // Clock and reset
  real period_ns = 0.943;
  real high_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Bus, gap lane and read port
  bus_t bin = '0;
  logic gap_in = 1'b0;
  logic rd_valid = 1'b0;
  logic [8:0] rd_addr = '0;
  logic [3:0] scan_out;
  logic bout_valid;
  logic [1:0] bout_hop;
  logic bout_format;
  logic bout_mode;
  logic bout_first_desc;
  logic bout_first_tile;
  logic [11:0] bout_row;
  logic [3:0] bout_line;
  logic [7:0] bout_value_row;
  logic [7:0] bout_index_row;
  logic [511:0] bout_data;
  logic gap_out;
  logic rd_ready;
  logic rd_rvalid;
  logic [511:0] rd_rdata;

  sgu_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .bin_valid       (bin.valid),
    .bin_hop         (bin.hop),
    .bin_format      (bin.format),
    .bin_mode        (bin.mode),
    .bin_first_desc  (bin.first_desc),
    .bin_first_tile  (bin.first_tile),
    .bin_row         (bin.row),
    .bin_line        (bin.line),
    .bin_value_row   (bin.value_row),
    .bin_index_row   (bin.index_row),
    .bin_data        (bin.data),
    .bout_valid      (bout_valid),
    .bout_hop        (bout_hop),
    .bout_format     (bout_format),
    .bout_mode       (bout_mode),
    .bout_first_desc (bout_first_desc),
    .bout_first_tile (bout_first_tile),
    .bout_row        (bout_row),
    .bout_line       (bout_line),
    .bout_value_row  (bout_value_row),
    .bout_index_row  (bout_index_row),
    .bout_data       (bout_data),
    .gap_out         (gap_out),
    .gap_in          (gap_in),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_addr         (rd_addr),
    .rd_rvalid       (rd_rvalid),
    .rd_rdata        (rd_rdata)
  );

  // Model of the scratchpad
  line_memory memory;
  sgu_model model;
  int line_id = 0;

  // Inputs and observations by edge
  bus_t sent_bus [RING];
  logic sent_gap [RING];
  logic sent_rd_valid [RING];
  logic [8:0] sent_rd_addr [RING];
  logic ready_seen [RING];
  logic reset_at_edge [RING];
  bit hole [RING];

  // Lines in the slice's pipeline, by station edge
  bit pipe_local [RING];
  int pipe_kept [RING];
  longint pipe_edge [RING];
  gather_job pipe_job [RING];

  // Read port model
  read_entry read_queue [$];
  read_entry in_flight [$];

  // Edge count and reset bookkeeping
  longint edge_count = 0;
  longint release_edge = -100;
  longint quiet_until = 0;
  logic ready_early = 1'b0;
  bit ready_early_valid = 0;

  // Stimulus plans and rates
  string test_name = "compaction";
  bus_t line_plan [$];
  int read_plan [$];
  int line_percent = 50;
  int local_percent = 70;
  int read_percent = 30;
  int gap_in_percent = 0;
  int value_read_percent = 50;
  bit random_lines = 1;
  bit random_reads = 1;
  bit garbage_reads = 1;
  int recent_index_row = 0;
  int recent_value_row = 0;

  // Statistics
  int lines_local = 0;
  int lines_passed = 0;
  int reads_served = 0;
  int gap_requests = 0;
  int holes_made = 0;
  int longest_wait = 0;
  int longest_empty_wait = 0;
  int checked_banks = 0;
  int unknown_banks = 0;
  bus_t loaded_line;
  bit loaded_known = 1'b0;
  logic [511:0] held_rdata;
  bit held_known = 1'b0;

  // Make the clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Count edges and record the reset seen at each
  always @(posedge clk) begin
    edge_count++;
    cycle = edge_count;
    if (rst_n && !reset_at_edge[(edge_count - 1) % RING]) release_edge = edge_count;
    reset_at_edge[edge_count % RING] = rst_n;
  end

  // Offer garbage early in the cycle, to show that rd_ready does not follow the request
  always @(posedge clk) begin
    #(period_ns * 0.1);
    if (garbage_reads && rst_n) begin
      rd_valid = 1'($urandom);
      rd_addr = 9'($urandom);
    end
    #(period_ns * 0.1);
    ready_early = rd_ready;
    ready_early_valid = rst_n;
  end

  // Stop a run that hangs
  initial begin
    #(period_ns * real'(CYCLE_LIMIT));
    fail($sformatf("watchdog, the run took more than %0d cycles", CYCLE_LIMIT));
    $display("BENCH FAIL");
    $finish;
  end

  // Element helpers. The helpers below are kept as calls, because inlined and unrolled they make a C++ file
  // that takes the compiler most of an hour.
  function automatic void put_element(inout logic [511:0] data, input bit format, input int index,
                                      input int value);
    /*verilator no_inline_task*/
    if (format) data[index * 8 +: 8] = 8'(value);
    else data[index * 16 +: 16] = 16'(value);
  endfunction

  function automatic int random_element(bit format, int largest);
    int size;
    size = 1 + int'($urandom_range(largest - 1));
    return ($urandom_range(1) << (format ? 7 : 15)) | size;
  endfunction

  function automatic int signed_zero(bit format);
    return $urandom_range(1) << (format ? 7 : 15);
  endfunction

  // Build a line with the group patterns that the compaction must handle
  function automatic logic [511:0] make_line(bit format, bit mode);
    /*verilator no_inline_task*/
    logic [511:0] data;
    int full;
    int groups;
    full = format ? 'h7f : 'h7fff;
    data = 512'(0);
    groups = format ? 16 : 8;
    if (!mode) begin
      for (int j = 0; j < groups; j++) begin
        int kind;
        int level;
        int nonzero;
        kind = $urandom_range(9);
        level = 1 + $urandom_range(2);
        for (int k = 0; k < 4; k++) put_element(data, format, 4 * j + k, signed_zero(format));
        case (kind)
          0: ;
          1, 2, 3: begin
            nonzero = 0;
            for (int k = 0; k < 4; k++) begin
              if (nonzero < kind && $urandom_range(3 - k) < kind - nonzero) begin
                put_element(data, format, 4 * j + k, random_element(format, full));
                nonzero++;
              end
            end
          end
          4: for (int k = 0; k < 4; k++) put_element(data, format, 4 * j + k, random_element(format, full));
          5: for (int k = 0; k < 4; k++) put_element(data, format, 4 * j + k, signed_zero(format) | level);
          6: for (int k = 0; k < 4; k++) begin
            put_element(data, format, 4 * j + k, signed_zero(format) | (1 + $urandom_range(1)));
          end
          8, 9: begin
            int cut;
            int base;
            cut = $urandom_range(format ? 6 : 14);
            base = 1 + $urandom_range(full - 1);
            for (int k = 0; k < 4; k++) begin
              put_element(data, format, 4 * j + k,
                          signed_zero(format) | (base & ~((2 << cut) - 1)) | $urandom_range((2 << cut) - 1));
            end
          end
          default: for (int k = 0; k < 4; k++) begin
            if ($urandom_range(1)) put_element(data, format, 4 * j + k, signed_zero(format) | full);
            else put_element(data, format, 4 * j + k, signed_zero(format) | $urandom_range(1));
          end
        endcase
      end
    end else begin
      for (int g = 0; g < groups / 4; g++) begin
        int kind;
        kind = $urandom_range(3);
        for (int k = 0; k < 16; k++) begin
          case (kind)
            0: put_element(data, format, 16 * g + k, 0);
            1: put_element(data, format, 16 * g + k, signed_zero(format));
            2: put_element(data, format, 16 * g + k, signed_zero(format));
            default: put_element(data, format, 16 * g + k, random_element(format, full));
          endcase
        end
        if (kind == 2) put_element(data, format, 16 * g + $urandom_range(15), signed_zero(format) | 1);
      end
    end
    return data;
  endfunction

  // In every group the magnitudes agree above one bit, and one element differs from the other three at it
  function automatic logic [511:0] make_split_line(bit format, int cut, int odd, bit odd_high);
    /*verilator no_inline_task*/
    logic [511:0] data;
    int full;
    data = 512'(0);
    full = format ? 'h7f : 'h7fff;
    for (int j = 0; j < (format ? 16 : 8); j++) begin
      int base;
      base = $urandom_range(full) & ~((2 << cut) - 1);
      for (int k = 0; k < 4; k++) begin
        int split;
        split = ((k == odd) == odd_high) ? 1 : 0;
        put_element(data, format, 4 * j + k, signed_zero(format) | base | (split << cut) | $urandom_range((1 << cut) - 1));
      end
    end
    return data;
  endfunction

  function automatic bus_t make_bus(bit format, bit mode, bit first_desc, int value_row, int index_row, int hop);
    /*verilator no_inline_task*/
    bus_t line;
    line.valid = 1'b1;
    line.hop = 2'(hop);
    line.format = format;
    line.mode = mode;
    line.first_desc = first_desc;
    line.first_tile = 1'($urandom);
    line.row = 12'($urandom);
    line.line = 4'($urandom);
    line.value_row = 8'(value_row);
    line.index_row = 8'(index_row);
    line.data = make_line(format, mode);
    return line;
  endfunction

  function automatic bus_t random_bus(int local_chance);
    /*verilator no_inline_task*/
    int hop;
    hop = ($urandom_range(99) < local_chance) ? 0 : 1 + $urandom_range(2);
    return make_bus(1'($urandom), 1'($urandom), $urandom_range(19) == 0, $urandom_range(255),
                    $urandom_range(255), hop);
  endfunction

  function automatic bus_t idle_bus();
    /*verilator no_inline_task*/
    bus_t line;
    line = random_bus(0);
    line.valid = 1'b0;
    line.hop = 2'($urandom);
    line.first_desc = 1'($urandom);
    return line;
  endfunction

  // Kept granules of a line, as the model counts them
  function automatic int kept_of(bus_t line);
    /*verilator no_inline_task*/
    logic [511:0] packed_data;
    logic [63:0] positions;
    logic [15:0] dense;
    int kept;
    compact_line(line.data, line.format, line.mode, packed_data, kept, positions, dense);
    return kept;
  endfunction

  // A line taken by the slice becomes a one-line job of the model
  function automatic gather_job job_of(bus_t line);
    gather_job job;
    slice_line_t entry;
    job = new(line_id);
    job.desc.format = line.format;
    job.desc.mode = line.mode;
    job.desc.value_row = int'(line.value_row);
    job.desc.index_row = int'(line.index_row);
    entry.slice = 0;
    entry.address = longint'(line_id);
    entry.row = int'(line.row);
    entry.line = int'(line.line);
    entry.first_tile = line.first_tile;
    entry.first_desc = line.first_desc;
    job.slice_lines.push_back(entry);
    memory.write(longint'(line_id), line.data, line_id);
    line_id++;
    return job;
  endfunction

  // Station register against the bus of the edge
  function automatic bit bout_fields_differ(bus_t line);
    return bout_hop !== line.hop - 2'd1
        || bout_format !== line.format
        || bout_mode !== line.mode
        || bout_first_desc !== line.first_desc
        || bout_first_tile !== line.first_tile
        || bout_row !== line.row
        || bout_line !== line.line
        || bout_value_row !== line.value_row
        || bout_index_row !== line.index_row
        || bout_data !== line.data;
  endfunction

  // Blocking of a read by the writer's load at an edge
  function automatic bit blocked_at(longint at, int address);
    longint station;
    station = at - BLOCK_STAGE;
    if (station < 1 || pipe_edge[station % RING] != station || !pipe_local[station % RING]) return 0;
    if (address >= 256) return 1;
    return pipe_kept[station % RING] != 0;
  endfunction

  // Expected content of a read address now
  function automatic void snapshot(read_entry entry);
    int generation;
    model.expected(0, entry.address, entry.data, entry.known, generation);
  endfunction

  // Compare read data with the model's image
  function automatic void compare_read(read_entry entry, longint at);
    if (entry.address >= 256) begin
      if (rd_rdata[511:128] != '0) begin
        fail($sformatf("index read %0d, bits 511:128 are %h, expected 0", entry.address % 256, rd_rdata[511:128]));
      end
      if (entry.known[0]) begin
        checked_banks++;
        if (rd_rdata[127:0] !== entry.data[127:0]) begin
          fail($sformatf("index read %0d accepted at %0d: record %h, expected %h", entry.address % 256,
                         entry.accepted, rd_rdata[127:0], entry.data[127:0]));
        end
      end else begin
        unknown_banks++;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (entry.known[b]) begin
          checked_banks++;
          if (rd_rdata[b * 128 +: 128] !== entry.data[b * 128 +: 128]) begin
            fail($sformatf("value read %0d accepted at %0d: bank %0d %h, expected %h", entry.address,
                           entry.accepted, b, rd_rdata[b * 128 +: 128], entry.data[b * 128 +: 128]));
          end
        end else begin
          unknown_banks++;
        end
      end
    end
  endfunction

  // Lose what the reset interrupts
  function automatic void enter_reset(longint first_edge);
    for (longint station = first_edge - WRITE_STAGE; station < first_edge; station++) begin
      if (station >= 1 && pipe_edge[station % RING] == station && pipe_local[station % RING]) begin
        // A write on the reset's first edge may or may not land, so its rows become unknown
        if (station == first_edge - WRITE_STAGE) begin
          model.apply(pipe_job[station % RING]);
          model.abort(pipe_job[station % RING]);
        end
        pipe_local[station % RING] = 0;
      end
    end
    read_queue.delete();
    in_flight.delete();
    model.value_pointer[0] = 0;
    model.index_pointer[0] = 0;
    note($sformatf("reset: first edge %0d, pointers and reads cleared", first_edge));
  endfunction

  // Check the outputs after edge n and advance the model
  task automatic observe();
    longint n;
    bus_t station_line;
    bit active;
    bit own_request;
    bit accepted;
    bit due;
    read_entry head;
    n = edge_count;
    station_line = sent_bus[n % RING];
    ready_seen[n % RING] = rd_ready;

    // Reset at this edge
    if (!reset_at_edge[n % RING]) begin
      if (reset_at_edge[(n - 1) % RING]) enter_reset(n);
      pipe_edge[n % RING] = -1;
      if (rd_ready !== 1'b0 || rd_rvalid !== 1'b0) begin
        fail($sformatf("in reset: rd_ready %b, rd_rvalid %b, expected 0", rd_ready, rd_rvalid));
      end
      quiet_until = n + 4;
      held_known = 1'b0;
      return;
    end

    // Station line and bank write
    pipe_edge[n % RING] = n;
    pipe_local[n % RING] = station_line.valid && station_line.hop == 0;
    if (pipe_local[n % RING]) begin
      pipe_kept[n % RING] = kept_of(station_line);
      pipe_job[n % RING] = job_of(station_line);
      lines_local++;
    end else if (station_line.valid) begin
      lines_passed++;
    end
    if (n > WRITE_STAGE && pipe_edge[(n - WRITE_STAGE) % RING] == n - WRITE_STAGE
        && pipe_local[(n - WRITE_STAGE) % RING]) begin
      model.apply(pipe_job[(n - WRITE_STAGE) % RING]);
      model.retire(pipe_job[(n - WRITE_STAGE) % RING]);
    end

    // Synchronized reset still holding the logic
    active = n > release_edge + 1;
    if (!active) begin
      if (rd_ready !== 1'b0 || rd_rvalid !== 1'b0) begin
        fail($sformatf("edge %0d after the release at %0d: rd_ready %b, rd_rvalid %b before the synchronized reset releases",
                       n - release_edge, release_edge, rd_ready, rd_rvalid));
      end
      return;
    end

    // Own gap request of the head read
    own_request = 0;
    if (read_queue.size() != 0) begin
      head = read_queue[0];
      if (head.accepted <= n - GAP_WAIT && !head.requested && blocked_at(n, head.address)) begin
        head.requested = 1;
        own_request = 1;
      end
    end

    // Read accepted at this edge
    accepted = sent_rd_valid[n % RING] && ready_seen[(n - 1) % RING] && reset_at_edge[n % RING];
    if (accepted) begin
      read_entry entry;
      entry = new();
      entry.address = int'(sent_rd_addr[n % RING]);
      entry.accepted = n;
      entry.requested = 0;
      entry.from_empty = read_queue.size() == 0;
      read_queue.push_back(entry);
      if (n == release_edge + 3 || n == release_edge + 4) begin
        note($sformatf("first read after the reset accepted at edge %0d, %0d edges after the release", n,
                       n - release_edge));
      end
    end

    // Read issued at this edge
    if (read_queue.size() != 0) begin
      if (!blocked_at(n, read_queue[0].address)) begin
        head = read_queue.pop_front();
        head.issued = n;
        snapshot(head);
        in_flight.push_back(head);
      end
    end

    // Read data
    due = 0;
    if (in_flight.size() != 0) due = in_flight[0].issued + 2 == n;
    if (due && rst_n) begin
      head = in_flight.pop_front();
      if (rd_rvalid !== 1'b1) begin
        fail($sformatf("read of %0d accepted at %0d and issued at %0d: no rd_rvalid at %0d", head.address,
                       head.accepted, head.issued, n));
      end else begin
        int wait_cycles;
        compare_read(head, n);
        reads_served++;
        wait_cycles = int'(n - head.accepted);
        if (wait_cycles > longest_wait) longest_wait = wait_cycles;
        if (head.from_empty && wait_cycles > longest_empty_wait) longest_empty_wait = wait_cycles;
        if (head.from_empty && wait_cycles > EMPTY_QUEUE_BOUND) begin
          fail($sformatf("read of %0d from an empty queue waited %0d cycles, bound %0d", head.address,
                         wait_cycles, EMPTY_QUEUE_BOUND));
        end
        if (wait_cycles > QUEUED_BOUND) begin
          fail($sformatf("read of %0d waited %0d cycles, bound %0d", head.address, wait_cycles, QUEUED_BOUND));
        end
      end
    end else if (!rst_n) begin
      if (due) void'(in_flight.pop_front());
      if (rd_rvalid !== 1'b0) fail("rd_rvalid is 1 while rst_n is low");
    end else if (rd_rvalid !== 1'b0) begin
      fail($sformatf("rd_rvalid at %0d with no read due", n));
    end

    // Read data holds between reads, since the output register is clock gated
    if (held_known && rst_n && rd_rvalid !== 1'b1 && rd_rdata !== held_rdata) begin
      fail($sformatf("rd_rdata changed at edge %0d without rd_rvalid", n));
    end
    held_rdata = rd_rdata;
    held_known = rst_n;

    // Queue room for the next edge
    if (!rst_n) begin
      if (rd_ready !== 1'b0) fail("rd_ready is 1 while rst_n is low");
    end else if (n == release_edge + 2) begin
      if (rd_ready === 1'b1) note($sformatf("rd_ready asserted at edge %0d, 2 edges after the release", n));
    end else if (read_queue.size() < 2) begin
      if (rd_ready !== 1'b1) begin
        fail($sformatf("rd_ready %b with %0d reads queued, expected 1", rd_ready, read_queue.size()));
      end
    end else if (read_queue.size() == 2) begin
      // A head issued at the next edge frees an entry in time, so either value meets the rule
      if (rd_ready !== 1'b0 && blocked_at(n + 1, read_queue[0].address)) begin
        fail($sformatf("rd_ready %b with two reads queued and the head blocked, expected 0", rd_ready));
      end
    end else begin
      fail($sformatf("%0d reads queued, the queue holds two", read_queue.size()));
    end

    // Register stability of rd_ready within the cycle
    if (ready_early_valid && rst_n && ready_early !== rd_ready) begin
      fail($sformatf("rd_ready changed within the cycle from %b to %b", ready_early, rd_ready));
    end

    // Station pass-through and gap lane
    if (n > quiet_until && rst_n) begin
      if (bout_valid !== (station_line.valid && station_line.hop != 0)) begin
        fail($sformatf("bout_valid %b, expected %b from bin valid %b hop %0d", bout_valid,
                       station_line.valid && station_line.hop != 0, station_line.valid, station_line.hop));
      end

      // Hold the last loaded line's fields on a cycle without a line, since the station is clock gated
      if (!station_line.valid && loaded_known && bout_fields_differ(loaded_line)) begin
        fail($sformatf("bout fields changed on a cycle without a line: hop %0d row %0d line %0d value_row %0d index_row %0d, expected the held hop %0d row %0d line %0d value_row %0d index_row %0d",
                       bout_hop, bout_row, bout_line, bout_value_row, bout_index_row,
                       loaded_line.hop - 2'd1, loaded_line.row, loaded_line.line, loaded_line.value_row,
                       loaded_line.index_row));
      end else if (station_line.valid && bout_fields_differ(station_line)) begin
        fail($sformatf("bout: hop %0d fmt %b mode %b fd %b ft %b row %0d line %0d vr %0d ir %0d data %h; expected from bin hop %0d fmt %b mode %b fd %b ft %b row %0d line %0d vr %0d ir %0d data %h",
                       bout_hop, bout_format, bout_mode, bout_first_desc, bout_first_tile, bout_row,
                       bout_line, bout_value_row, bout_index_row, bout_data[63:0],
                       station_line.hop, station_line.format, station_line.mode, station_line.first_desc,
                       station_line.first_tile, station_line.row, station_line.line, station_line.value_row,
                       station_line.index_row, station_line.data[63:0]));
      end
      if (gap_out !== (sent_gap[n % RING] | own_request)) begin
        fail($sformatf("gap_out %b, expected %b (gap_in %b, own request %b)", gap_out,
                       sent_gap[n % RING] | own_request, sent_gap[n % RING], own_request));
      end
    end

    // Track the line the station holds; a reset leaves its contents undefined for this check
    if (!rst_n) begin
      loaded_known = 1'b0;
    end else if (station_line.valid) begin
      loaded_line = station_line;
      loaded_known = 1'b1;
    end
    if (own_request) gap_requests++;

    // Leave the bus cycle empty that the top frees for a gap
    if (gap_out === 1'b1) begin
      hole[(n + GAP_TO_STATION) % RING] = 1;
      holes_made++;
    end
  endtask

  // Drive the inputs for the next edge
  task automatic drive();
    longint next;
    bus_t line;
    next = edge_count + 1;
    line = idle_bus();
    if (hole[next % RING]) begin
      hole[next % RING] = 0;
    end else if (rst_n && next > quiet_until && $urandom_range(99) < line_percent) begin
      if (line_plan.size() != 0) line = line_plan.pop_front();
      else if (random_lines) line = random_bus(local_percent);
    end
    bin = line;
    sent_bus[next % RING] = line;

    gap_in = rst_n && ($urandom_range(99) < gap_in_percent);
    sent_gap[next % RING] = gap_in;

    // Offer a read through a reset too, which must not be accepted
    rd_valid = !rst_n;
    rd_addr = 9'($urandom);
    if (rst_n && $urandom_range(99) < read_percent) begin
      if (read_plan.size() != 0) begin
        rd_valid = 1'b1;
        rd_addr = 9'(read_plan[0]);
      end else if (random_reads) begin
        rd_valid = 1'b1;
        if ($urandom_range(99) < value_read_percent) rd_addr = {1'b0, 8'(recent_value_row + $urandom_range(2))};
        else rd_addr = {1'b1, 8'(recent_index_row + $urandom_range(2))};
      end
    end
    sent_rd_valid[next % RING] = rd_valid;
    sent_rd_addr[next % RING] = rd_addr;
    recent_value_row = model.value_pointer[0] / 4 - 1;
    recent_index_row = model.index_pointer[0] - 2;
  endtask

  // One cycle: check the edge that has passed, then drive the next
  task automatic step();
    @(negedge clk);
    observe();
    if (read_plan.size() != 0 && sent_rd_valid[edge_count % RING] && ready_seen[(edge_count - 1) % RING]
        && reset_at_edge[edge_count % RING] && int'(sent_rd_addr[edge_count % RING]) == read_plan[0]) begin
      void'(read_plan.pop_front());
    end
    drive();
  endtask

  task automatic run_cycles(int count);
    repeat (count) step();
  endtask

  // Wait until every planned line and read is done
  task automatic drain();
    int guard;
    bit saved_reads;
    guard = 0;
    saved_reads = random_reads;
    random_reads = 0;
    while ((line_plan.size() != 0 || read_plan.size() != 0 || read_queue.size() != 0 || in_flight.size() != 0)
           && guard < 5000) begin
      step();
      guard++;
    end
    if (guard >= 5000) fail("drain: lines or reads still waiting after 5000 cycles");
    run_cycles(WRITE_STAGE + 2);
    random_reads = saved_reads;
  endtask

  // Read every value and index row through the read port
  task automatic read_everything(string label);
    int checked_before;
    int unknown_before;
    bit saved_lines;
    int saved_line_percent;
    int saved_read_percent;
    checked_before = checked_banks;
    unknown_before = unknown_banks;
    saved_lines = random_lines;
    saved_line_percent = line_percent;
    saved_read_percent = read_percent;
    random_lines = 0;
    read_percent = 100;
    for (int address = 0; address < 512; address++) read_plan.push_back(address);
    drain();
    random_lines = saved_lines;
    line_percent = saved_line_percent;
    read_percent = saved_read_percent;
    note($sformatf("%s: read back 256 value rows and 256 index rows, %0d banks compared, %0d never written",
                   label, checked_banks - checked_before, unknown_banks - unknown_before));
  endtask

  // Runs
  task automatic run_compaction();
    note("compaction: random lines in both modes and formats, local and passing, reads during traffic");
    line_plan.push_back(make_bus(0, 0, 1, 0, 0, 0));
    for (int i = 0; i < 600; i++) line_plan.push_back(make_bus(1'($urandom), 1'($urandom), 0, 0, 0, 0));
    line_percent = 80;
    read_percent = 20;
    gap_in_percent = 5;
    drain();
    note($sformatf("compaction: %0d lines taken, %0d passed on, %0d reads served", lines_local, lines_passed,
                   reads_served));
    read_everything("compaction, sequential fill");

    // Split every magnitude bit of the 2:4 comparators, each element taking the odd side high and low
    line_plan.push_back(make_bus(0, 0, 1, 0, 0, 0));
    for (int format = 0; format < 2; format++) begin
      for (int cut = 0; cut < (format ? 7 : 15); cut++) begin
        for (int odd = 0; odd < 4; odd++) begin
          for (int high = 0; high < 2; high++) begin
            bus_t line;
            line = make_bus(1'(format), 1'b0, 0, 0, 0, 0);
            line.data = make_split_line(1'(format), cut, odd, 1'(high));
            line_plan.push_back(line);
          end
        end
      end
    end
    drain();
    read_everything("compaction, magnitudes split at every bit");
    random_lines = 1;
    local_percent = 70;
    line_percent = 70;
    read_percent = 30;
    run_cycles(1500);
    random_lines = 0;
    drain();
    note($sformatf("compaction: %0d lines taken, %0d passed on, %0d reads served", lines_local, lines_passed,
                   reads_served));
    read_everything("compaction, random traffic");
  endtask

  task automatic run_pointers();
    note("pointers: first_desc loads, ignored first_desc, wrap of both pointers");
    line_percent = 100;
    read_percent = 10;
    gap_in_percent = 3;

    // Load near the top of both spaces and wrap both pointers
    line_plan.push_back(make_bus(0, 0, 1, 255, 254, 0));
    begin
      bus_t line;
      line = make_bus(1, 1, 0, 7, 9, 0);
      for (int k = 0; k < 64; k++) put_element(line.data, 1, k, 1 + (k % 100));
      line_plan.push_back(line);
    end
    line_plan.push_back(make_bus(0, 0, 0, 3, 3, 0));

    // Ignore first_desc on a passing line and on an idle cycle
    line_plan.push_back(make_bus(1, 0, 1, 100, 100, 1));
    begin
      bus_t line;
      line = make_bus(0, 0, 1, 120, 120, 0);
      line.valid = 1'b0;
      line_plan.push_back(line);
    end
    line_plan.push_back(make_bus(1, 0, 0, 0, 0, 0));

    // Load with a line that keeps nothing, then two loads back to back
    begin
      bus_t line;
      line = make_bus(1, 1, 1, 40, 50, 0);
      line.data = '0;
      line_plan.push_back(line);
    end
    line_plan.push_back(make_bus(0, 1, 0, 0, 0, 0));
    line_plan.push_back(make_bus(1, 0, 1, 60, 70, 0));
    line_plan.push_back(make_bus(0, 1, 1, 80, 90, 0));
    line_plan.push_back(make_bus(0, 0, 0, 0, 0, 0));
    drain();
    read_everything("pointers, loads and wrap");

    // Run both pointers around their spaces without a load
    line_plan.push_back(make_bus(1, 1, 1, 200, 200, 0));
    for (int i = 0; i < 300; i++) begin
      bus_t line;
      line = make_bus(1'($urandom), 1'($urandom), 0, $urandom_range(255), $urandom_range(255),
                      ($urandom_range(3) == 0) ? 1 + $urandom_range(2) : 0);
      if (line.mode && $urandom_range(1)) begin
        line.format = 1'b1;
        for (int k = 0; k < 64; k++) put_element(line.data, 1, k, 1 + $urandom_range(126));
      end
      line_plan.push_back(line);
    end
    drain();
    note($sformatf("pointers: value pointer %0d, index pointer %0d after %0d lines", model.value_pointer[0],
                   model.index_pointer[0], lines_local));
    read_everything("pointers, free-running wrap");

    // Random loads in random traffic
    random_lines = 1;
    line_percent = 80;
    run_cycles(800);
    random_lines = 0;
    drain();
    read_everything("pointers, random loads");
  endtask

  task automatic run_read_conflict();
    note("read_conflict: a line into this slice every cycle, a read offered every cycle");
    line_percent = 100;
    local_percent = 100;
    read_percent = 100;
    gap_in_percent = 0;
    value_read_percent = 50;
    run_cycles(1500);
    note($sformatf("read_conflict: %0d reads served, %0d gap requests, longest wait %0d (empty queue %0d)",
                   reads_served, gap_requests, longest_wait, longest_empty_wait));

    // Let the queue empty now and then, so reads enter an empty queue behind constant writes
    read_percent = 15;
    run_cycles(1500);
    note($sformatf("read_conflict: %0d reads served, %0d gap requests, longest wait %0d (empty queue %0d)",
                   reads_served, gap_requests, longest_wait, longest_empty_wait));

    // Zero-group lines that keep nothing write only bank 4
    for (int i = 0; i < 400; i++) begin
      bus_t line;
      line = make_bus(1'($urandom), 1, 0, 0, 0, 0);
      if ($urandom_range(1)) line.data = '0;
      line_plan.push_back(line);
    end
    read_percent = 100;
    drain();
    note($sformatf("read_conflict: %0d reads served, %0d gap requests, longest wait %0d (empty queue %0d)",
                   reads_served, gap_requests, longest_wait, longest_empty_wait));
    if (gap_requests == 0) fail("read_conflict: no gap request was raised");
    read_everything("read_conflict");
  endtask

  task automatic run_reset();
    real assert_phase [6] = '{0.6, 0.1, 0.8, 0.3, 0.97, 0.45};
    real release_phase [6] = '{0.25, 0.7, 0.05, 0.9, 0.4, 0.6};
    note("reset: rst_n in mid-traffic at several clock phases");
    line_percent = 100;
    local_percent = 80;
    read_percent = 100;
    gap_in_percent = 5;
    run_cycles(200);
    for (int i = 0; i < 6; i++) begin
      int guard;
      guard = 0;
      run_cycles(20 + $urandom_range(20));

      // Reset in a cycle that carries read data
      while (!(rd_rvalid === 1'b1 && rd_ready === 1'b1) && guard < 200) begin
        step();
        guard++;
      end
      if (assert_phase[i] > 0.5) begin
        #(period_ns * (assert_phase[i] - 0.5));
      end else begin
        @(posedge clk);
        #(period_ns * assert_phase[i]);
      end
      rst_n = 1'b0;
      #0.005;
      if (rd_ready !== 1'b0 || rd_rvalid !== 1'b0) begin
        fail($sformatf("rst_n fell at phase %.2f: rd_ready %b, rd_rvalid %b, expected 0 at once", assert_phase[i],
                       rd_ready, rd_rvalid));
      end
      run_cycles(22 + $urandom_range(6));

      // Release, keeping a read offered through the release
      if (release_phase[i] > 0.5) begin
        #(period_ns * (release_phase[i] - 0.5));
      end else begin
        @(posedge clk);
        #(period_ns * release_phase[i]);
      end
      rst_n = 1'b1;
      note($sformatf("reset %0d: asserted at phase %.2f, released at phase %.2f", i, assert_phase[i],
                     release_phase[i]));
      run_cycles(8);
    end

    // Reset while a waiting read's gap request is still unserved, then block the first read after the reset
    random_reads = 0;
    read_percent = 100;
    local_percent = 100;
    gap_in_percent = 0;
    for (int i = 0; i < 3; i++) begin
      int guard;
      int requests_before;
      drain();
      run_cycles(10);
      requests_before = gap_requests;
      read_plan.push_back(256 + i);
      guard = 0;
      while (gap_requests == requests_before && guard < 40) begin
        step();
        guard++;
      end
      if (gap_requests == requests_before) fail("reset: no gap request from a read behind constant writes");
      run_cycles(i);
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      run_cycles(10);
      @(posedge clk);
      #(period_ns * 0.2);
      rst_n = 1'b1;
      run_cycles(16);
      requests_before = gap_requests;
      read_plan.push_back(256 + 8 + i);
      drain();
      if (gap_requests == requests_before) fail("reset: the first blocked read after the reset raised no gap request");
      note($sformatf("reset %0d: reset %0d cycles after a gap request, the first read after it requested its own",
                     6 + i, i));
    end
    random_reads = 1;
    line_percent = 0;
    drain();
    read_everything("reset");
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    memory = new();
    model = new(memory);
    for (int i = 0; i < RING; i++) begin
      sent_bus[i] = '0;
      sent_gap[i] = 1'b0;
      sent_rd_valid[i] = 1'b0;
      sent_rd_addr[i] = '0;
      ready_seen[i] = 1'b0;
      reset_at_edge[i] = 1'b0;
      hole[i] = 0;
      pipe_local[i] = 0;
      pipe_kept[i] = 0;
      pipe_edge[i] = -1;
    end
    note($sformatf("test %s, period %.3f ns", test_name, period_ns));

    // Hold reset, then release between edges
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    run_cycles(6);

    case (test_name)
      "compaction": run_compaction();
      "pointers": run_pointers();
      "read_conflict": run_read_conflict();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("done: %0d lines taken, %0d passed on, %0d reads served, %0d gap requests, %0d holes, longest wait %0d (empty queue %0d)",
                   lines_local, lines_passed, reads_served, gap_requests, holes_made, longest_wait,
                   longest_empty_wait));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
