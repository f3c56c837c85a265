// Tensor-core read agent
package sgu_read_agent_pkg;
  import sgu_ref_model_pkg::*;

  typedef struct {
    int address;
    longint unsigned accept_cycle;
    logic [511:0] expected;
    logic [3:0] known;
    int generation;
    bit compare;
  } read_t;

  class read_agent;
    int slice;
    sgu_model model;
    int read_percent;
    bit value_only;
    int wait_limit;
    int explicit_reads[$];
    read_t outstanding[$];
    read_t offered;

    // Port values for the next cycle
    bit valid;
    logic [8:0] address;

    // Statistics
    longint unsigned last_rvalid_cycle;
    int longest_wait;
    int reads_accepted;
    int reads_compared;
    int reads_returned;
    int previous_outstanding;

    function new(int slice, sgu_model model);
      this.slice = slice;
      this.model = model;
      read_percent = 0;
      value_only = 0;
      wait_limit = 21 + 2 * slice;
      valid = 0;
      address = '0;
      last_rvalid_cycle = 0;
      longest_wait = 0;
      reads_accepted = 0;
      reads_compared = 0;
      reads_returned = 0;
      previous_outstanding = 0;
    endfunction

    // A read accepted before a main reset is lost
    function void reset();
      outstanding.delete();
      explicit_reads.delete();
      valid = 0;
      previous_outstanding = 0;
      last_rvalid_cycle = 0;
    endfunction

    function int busy();
      return outstanding.size() + explicit_reads.size() + (valid ? 1 : 0);
    endfunction

    function void prepare(int read_address);
      offered.address = read_address;
      offered.accept_cycle = 0;
      offered.compare = 0;
      valid = 1;
      address = 9'(read_address);
    endfunction

    // Handle what the port did at this edge
    function void sample(bit ready, bit rvalid, logic [511:0] rdata, bit steady);
      // The queue has room whenever at most one read is outstanding
      if (steady && previous_outstanding <= 1 && !ready) begin
        fail($sformatf("slice %0d: rd_ready low with %0d reads outstanding", slice, previous_outstanding));
      end

      // The expected data is taken at acceptance, after every done pulse seen at this edge
      if (valid && ready) begin
        offered.accept_cycle = cycle;
        model.expected(slice, offered.address, offered.expected, offered.known, offered.generation);
        offered.compare = model.readable(slice, offered.address);
        outstanding.push_back(offered);
        valid = 0;
        reads_accepted++;
      end

      if (rvalid) begin
        read_t head;
        longint unsigned limit;
        longint unsigned start;
        int blocked;
        if (outstanding.size() == 0) begin
          fail($sformatf("slice %0d: rd_rvalid with no read outstanding", slice));
          return;
        end
        head = outstanding.pop_front();
        reads_returned++;

        // Unblocked data is registered two edges after acceptance and seen one edge later
        if (cycle < head.accept_cycle + 3) begin
          fail($sformatf("slice %0d: read of 0x%03h returned %0d edges after acceptance, expected at least 3",
                         slice, head.address, cycle - head.accept_cycle));
        end

        // A read accepted at a reads the banks by a+18+2s, or by p+11+2s when it reaches the head at p
        // (one edge after the previous read's bank read), and rd_rvalid is seen three edges after that
        limit = head.accept_cycle + longint'(wait_limit);
        if (last_rvalid_cycle > 0 && last_rvalid_cycle + longint'(wait_limit - 9) > limit) begin
          limit = last_rvalid_cycle + longint'(wait_limit - 9);
        end
        if (cycle > limit) begin
          fail($sformatf("slice %0d: read of 0x%03h accepted at edge %0d returned at edge %0d, limit %0d",
                         slice, head.address, head.accept_cycle, cycle, limit));
        end
        start = head.accept_cycle;
        if (last_rvalid_cycle >= 2 && last_rvalid_cycle - 2 > start) start = last_rvalid_cycle - 2;
        blocked = int'(cycle - 3 - start);
        if (blocked > longest_wait) longest_wait = blocked;
        last_rvalid_cycle = cycle;

        if (head.address >= 256 && rdata[511:128] != '0) begin
          fail($sformatf("slice %0d: index read 0x%03h has nonzero bits above 127: %h", slice, head.address,
                         rdata[511:128]));
        end
        if (head.compare && model.generation_of(slice, head.address) == head.generation) begin
          reads_compared++;
          for (int b = 0; b < 4; b++) begin
            if (head.known[b] && rdata[b * 128 +: 128] !== head.expected[b * 128 +: 128]) begin
              if (head.address >= 256) begin
                fail($sformatf("slice %0d: index row %0d read %h, expected %h", slice, head.address - 256,
                               rdata[127:0], head.expected[127:0]));
              end else begin
                fail($sformatf("slice %0d: value row %0d bank %0d read %h, expected %h", slice, head.address,
                               b, rdata[b * 128 +: 128], head.expected[b * 128 +: 128]));
              end
            end
          end
        end
      end

      if (outstanding.size() > 4) fail($sformatf("slice %0d: %0d reads accepted and not returned", slice,
                                                 outstanding.size()));
      previous_outstanding = outstanding.size();
    endfunction

    // Choose the read of the next cycle
    function void drive();
      if (valid) return;
      if (explicit_reads.size() > 0) begin
        prepare(explicit_reads.pop_front());
        return;
      end
      if (read_percent > 0 && $urandom_range(99, 0) < read_percent) begin
        int candidate;
        for (int attempt = 0; attempt < 6; attempt++) begin
          candidate = value_only ? $urandom_range(255, 0) : $urandom_range(511, 0);
          if (model.readable(slice, candidate)) break;
        end
        prepare(candidate);
        return;
      end
      address = 9'($urandom);
    endfunction
  endclass

endpackage
