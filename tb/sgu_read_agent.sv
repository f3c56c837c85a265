// Tensor-core read agent and return-path model
package sgu_read_agent_pkg;
  import sgu_ref_model_pkg::*;

  localparam int EDGE_RING = 64;

  // Edges from the release read to a slice's write load and bank write, slice s adds s
  localparam int LOAD_DELAY = 7;
  localparam int WRITE_DELAY = 8;
  localparam int INDEX_SPACING = 8;
  localparam int GAP_WAIT = 8;

  // One granted line, in request order, until its release read
  class slot_line;
    int tag;
    bit index_line;
    int slice;
    gather_job job;
    int line_number;
    bit returned;
    longint unsigned return_edge;
  endclass

  // Release, return bus, slice write stages and gap lane, edge by edge
  class return_path;
    line_memory memory;
    scratchpad image;
    slot_line slots[$];
    bit index_released;
    longint unsigned last_index_release;
    bit gap_hold;
    bit gap_lane [SLICES];
    bit own_request [SLICES];

    // Write loads of every slice, by edge
    longint unsigned load_edge [SLICES][EDGE_RING];
    int load_kept [SLICES][EDGE_RING];
    slot_line load_line [SLICES][EDGE_RING];

    // Statistics
    longint unsigned releases;
    longint unsigned gap_cycles;
    longint unsigned gap_requests [SLICES];

    function new(line_memory memory);
      this.memory = memory;
      image = new();
      releases = 0;
      gap_cycles = 0;
      for (int s = 0; s < SLICES; s++) gap_requests[s] = 0;
      clear();
    endfunction

    function void clear();
      slots.delete();
      index_released = 0;
      last_index_release = 0;
      gap_hold = 0;
      for (int s = 0; s < SLICES; s++) begin
        gap_lane[s] = 0;
        own_request[s] = 0;
        for (int e = 0; e < EDGE_RING; e++) begin
          load_edge[s][e] = 0;
          load_kept[s][e] = 0;
          load_line[s][e] = null;
        end
      end
    endfunction

    // A request completed on mreq; its slot is released in this order
    function void grant(int tag, bit index_line, int slice, gather_job job, int line_number);
      slot_line entry;
      entry = new();
      entry.tag = tag;
      entry.index_line = index_line;
      entry.slice = slice;
      entry.job = job;
      entry.line_number = line_number;
      entry.returned = 0;
      entry.return_edge = 0;
      slots.push_back(entry);
    endfunction

    // A return taken at edge at; the row is written at at+1 and readable at at+2
    function void returned(int tag, longint unsigned at);
      foreach (slots[i]) begin
        if (slots[i].tag == tag && !slots[i].returned) begin
          slots[i].returned = 1;
          slots[i].return_edge = at;
          return;
        end
      end
      fail($sformatf("return of tag %0d, which no slot in the release model waits for", tag));
    endfunction

    function bit loads_at(int s, longint unsigned at);
      return load_edge[s][at % EDGE_RING] == at && load_line[s][at % EDGE_RING] != null;
    endfunction

    // A value read waits for a load of any value bank, an index read for any load
    function bit blocked_at(int s, longint unsigned at, int address);
      if (!loads_at(s, at)) return 0;
      if (address >= 256) return 1;
      return load_kept[s][at % EDGE_RING] != 0;
    endfunction

    // Release read at this edge, then the bank writes that land at it
    function void step_release(longint unsigned at);
      slot_line head;
      if (slots.size() > 0 && !gap_hold) begin
        head = slots[0];
        if (head.returned && head.return_edge + 2 <= at
            && !(head.index_line && index_released && at < last_index_release + INDEX_SPACING)) begin
          void'(slots.pop_front());
          releases++;
          if (head.index_line) begin
            index_released = 1;
            last_index_release = at;
            head.job.last_index_release = at;
          end else begin
            int s;
            longint unsigned load;
            slice_line_t entry;
            logic [511:0] packed_data;
            logic [63:0] positions;
            logic [15:0] dense;
            int kept;
            s = head.slice;
            load = at + LOAD_DELAY + longint'(s);
            entry = head.job.slice_lines[head.line_number];
            compact_line(memory.read(entry.address), head.job.desc.format, head.job.desc.mode, packed_data, kept,
                         positions, dense);
            load_edge[s][load % EDGE_RING] = load;
            load_kept[s][load % EDGE_RING] = kept;
            load_line[s][load % EDGE_RING] = head;
            head.job.last_data_release = at;
          end
        end
      end else if (slots.size() > 0 && gap_hold) begin
        gap_cycles++;
      end

      for (int s = 0; s < SLICES; s++) begin
        if (loads_at(s, at - 1)) write(s, load_line[s][(at - 1) % EDGE_RING], 1, at);
      end
    endfunction

    function void write(int s, slot_line line, bit certain, longint unsigned at);
      slice_line_t entry;
      entry = line.job.slice_lines[line.line_number];
      image.write_line(s, memory.read(entry.address), line.job, entry, certain, at);
    endfunction

    // Gap registers after this edge: each slice ORs its east neighbour with its own request
    function void step_gap_lane();
      gap_hold = gap_lane[0];
      for (int s = 0; s < SLICES; s++) begin
        gap_lane[s] = ((s < SLICES - 1) ? gap_lane[s + 1] : 1'b0) | own_request[s];
        if (own_request[s]) gap_requests[s]++;
        own_request[s] = 0;
      end
    endfunction

    // First edge of a main reset: a write landing on it may or may not be done, later ones are lost
    function void enter_reset(longint unsigned first_edge);
      for (int s = 0; s < SLICES; s++) begin
        if (loads_at(s, first_edge - 1)) write(s, load_line[s][(first_edge - 1) % EDGE_RING], 0, first_edge);
      end
      clear();
      image.reset_pointers();
    endfunction
  endclass

  // One read from acceptance to its data
  class port_read;
    int address;
    longint unsigned accept_cycle;
    longint unsigned issue_cycle;
    bit requested;
    bit from_empty;
    logic [511:0] expected;
    logic [3:0] known;
    longint unsigned last_write;
  endclass

  class read_agent;
    int slice;
    sgu_model model;
    return_path path;
    int read_percent;
    bit value_only;
    int empty_bound;
    int queued_bound;
    int explicit_reads[$];
    port_read stored[$];
    port_read issued[$];
    int offered_address;

    // Port values for the next cycle
    bit valid;
    logic [8:0] address;

    // Last read data seen, which holds between reads
    logic [511:0] held_rdata;
    bit held_known;

    // Statistics
    int longest_wait;
    int reads_accepted;
    int reads_compared;
    int reads_returned;
    int reads_near_write;

    function new(int slice, sgu_model model, return_path path);
      this.slice = slice;
      this.model = model;
      this.path = path;
      read_percent = 0;
      value_only = 0;
      empty_bound = 19 + 2 * slice;
      queued_bound = 28 + 4 * slice;
      valid = 0;
      address = '0;
      held_known = 0;
      longest_wait = 0;
      reads_accepted = 0;
      reads_compared = 0;
      reads_returned = 0;
      reads_near_write = 0;
    endfunction

    // A read accepted before a main reset is lost
    function void reset();
      stored.delete();
      issued.delete();
      explicit_reads.delete();
      valid = 0;
    endfunction

    function int busy();
      return stored.size() + issued.size() + explicit_reads.size() + (valid ? 1 : 0);
    endfunction

    function int outstanding();
      return stored.size() + issued.size();
    endfunction

    function void prepare(int read_address);
      offered_address = read_address;
      valid = 1;
      address = 9'(read_address);
    endfunction

    // Own gap request at this edge, for a head that has waited 8 cycles and is still blocked
    function void request_gap();
      port_read head;
      if (stored.size() == 0) return;
      head = stored[0];
      if (head.accept_cycle + GAP_WAIT <= cycle && !head.requested && path.blocked_at(slice, cycle, head.address)) begin
        head.requested = 1;
        path.own_request[slice] = 1;
      end
    endfunction

    // Handle what the port did at this edge
    function void sample(bit ready, bit rvalid, logic [511:0] rdata, bit steady);
      bit due;
      port_read head;

      // The queue has room whenever fewer than two reads wait, and none when the head stays blocked
      if (steady) begin
        if (stored.size() < 2 && !ready) begin
          fail($sformatf("slice %0d: rd_ready low with %0d reads queued", slice, stored.size()));
        end else if (stored.size() == 2 && ready && path.blocked_at(slice, cycle, stored[0].address)) begin
          fail($sformatf("slice %0d: rd_ready high with two reads queued and the head blocked", slice));
        end
      end

      // Acceptance, then issue of the head or of the new read when the queue is empty
      if (valid && ready) begin
        port_read entry;
        entry = new();
        entry.address = offered_address;
        entry.accept_cycle = cycle;
        entry.requested = 0;
        entry.from_empty = stored.size() == 0;
        stored.push_back(entry);
        valid = 0;
        reads_accepted++;
      end
      if (stored.size() > 0 && !path.blocked_at(slice, cycle, stored[0].address)) begin
        head = stored.pop_front();
        head.issue_cycle = cycle;
        path.image.read(slice, head.address, head.expected, head.known, head.last_write);
        issued.push_back(head);
      end

      // Read data is registered two edges after the issue and seen one edge later
      due = issued.size() > 0 && issued[0].issue_cycle + 3 == cycle;
      if (rvalid && !due) begin
        if (issued.size() > 0) begin
          fail($sformatf("slice %0d: rd_rvalid for the read of 0x%03h issued at edge %0d, expected at edge %0d",
                         slice, issued[0].address, issued[0].issue_cycle, issued[0].issue_cycle + 2));
        end else if (stored.size() > 0) begin
          fail($sformatf("slice %0d: rd_rvalid while the read of 0x%03h accepted at edge %0d is still blocked",
                         slice, stored[0].address, stored[0].accept_cycle));
        end else begin
          fail($sformatf("slice %0d: rd_rvalid with no read outstanding", slice));
        end
      end else if (due && !rvalid) begin
        fail($sformatf("slice %0d: no rd_rvalid at edge %0d for the read of 0x%03h accepted at %0d and issued at %0d",
                       slice, cycle - 1, issued[0].address, issued[0].accept_cycle, issued[0].issue_cycle));
        void'(issued.pop_front());
      end else if (due) begin
        head = issued.pop_front();
        check_data(head, rdata);
      end

      // Read data changes only with rd_rvalid
      if (steady && held_known && !rvalid && rdata !== held_rdata) begin
        fail($sformatf("slice %0d: rd_rdata changed without rd_rvalid", slice));
      end
      held_rdata = rdata;
      held_known = steady;

      if (stored.size() > 2) fail($sformatf("slice %0d: %0d reads queued, the queue holds two", slice,
                                            stored.size()));
    endfunction

    function void check_data(port_read head, logic [511:0] rdata);
      int wait_cycles;
      reads_returned++;

      // rd_rvalid was asserted one edge before it is seen here
      wait_cycles = int'(cycle - 1 - head.accept_cycle);
      if (wait_cycles > longest_wait) longest_wait = wait_cycles;
      if (head.from_empty && wait_cycles > empty_bound) begin
        fail($sformatf("slice %0d: read of 0x%03h from an empty queue took %0d cycles, bound %0d", slice,
                       head.address, wait_cycles, empty_bound));
      end
      if (wait_cycles > queued_bound) begin
        fail($sformatf("slice %0d: read of 0x%03h took %0d cycles, bound %0d", slice, head.address, wait_cycles,
                       queued_bound));
      end

      if (head.address >= 256 && rdata[511:128] != '0) begin
        fail($sformatf("slice %0d: index read 0x%03h has nonzero bits above 127: %h", slice, head.address,
                       rdata[511:128]));
      end
      if (head.known != '0) begin
        reads_compared++;
        if (head.last_write + 16 >= head.issue_cycle) reads_near_write++;
      end
      for (int b = 0; b < 4; b++) begin
        if (head.known[b] && rdata[b * 128 +: 128] !== head.expected[b * 128 +: 128]) begin
          if (head.address >= 256) begin
            fail($sformatf("slice %0d: index row %0d issued at edge %0d read %h, expected %h", slice,
                           head.address - 256, head.issue_cycle, rdata[127:0], head.expected[127:0]));
          end else begin
            fail($sformatf("slice %0d: value row %0d issued at edge %0d, bank %0d read %h, expected %h", slice,
                           head.address, head.issue_cycle, b, rdata[b * 128 +: 128],
                           head.expected[b * 128 +: 128]));
          end
        end
      end
    endfunction

    // Choose the read of the next cycle, half of them at the rows now being written
    function void drive();
      if (valid) return;
      if (explicit_reads.size() > 0) begin
        prepare(explicit_reads.pop_front());
        return;
      end
      if (read_percent > 0 && $urandom_range(99, 0) < read_percent) begin
        int candidate;
        if ($urandom_range(1, 0) == 0) begin
          if (value_only || $urandom_range(1, 0) == 0) candidate = (path.image.value_pointer[slice] / 4 + 255 + $urandom_range(2, 0)) % 256;
          else candidate = 256 + (path.image.index_pointer[slice] + 254 + $urandom_range(2, 0)) % 256;
        end else begin
          for (int attempt = 0; attempt < 6; attempt++) begin
            candidate = value_only ? $urandom_range(255, 0) : $urandom_range(511, 0);
            if (model.known_any(slice, candidate)) break;
          end
        end
        prepare(candidate);
        return;
      end
      address = 9'($urandom);
    endfunction
  endclass

endpackage
