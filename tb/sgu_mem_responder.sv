// L1 memory responder
package sgu_mem_responder_pkg;
  import sgu_ref_model_pkg::*;

  typedef struct {
    int tag;
    longint unsigned address;
    longint unsigned request_cycle;
    longint unsigned due;
    longint unsigned order;
    int owner;
    bit index_line;
    bit held;
    bit was_held;
    bit stale;
    bit injected;
    logic [511:0] data;
  } return_t;

  class mem_responder;
    line_memory memory;

    // Latency and request-port settings
    int latency_min;
    int latency_max;
    int ready_percent;
    int stall_per_mille;
    int stall_min;
    int stall_max;
    int stall_left;
    bit stall_forced;

    // Reordering hazards
    bit swap_index_pairs;
    int hold_oldest_per_mille;

    // Outstanding lines, in request order
    return_t pending[$];
    return_t injections[$];
    return_t current;
    bit presenting;
    bit reserved [longint unsigned];
    longint unsigned next_sequence;
    bit index_held;
    longint unsigned index_held_sequence;
    bit oldest_held;
    bit oldest_pinned;
    longint unsigned oldest_sequence;
    longint unsigned oldest_release_after;

    // Port values for the next cycle
    bit mreq_ready;
    bit mret_valid;
    logic [6:0] mret_tag;
    logic [511:0] mret_data;

    // Statistics
    int index_swaps;
    int oldest_holds;
    int latency_low;
    int latency_high;
    return_t last_returned;
    return_t returned_log[$];

    function new(line_memory memory);
      this.memory = memory;
      latency_min = 20;
      latency_max = 56;
      ready_percent = 100;
      stall_per_mille = 0;
      stall_min = 20;
      stall_max = 100;
      stall_left = 0;
      stall_forced = 0;
      swap_index_pairs = 0;
      hold_oldest_per_mille = 0;
      presenting = 0;
      next_sequence = 0;
      index_held = 0;
      index_held_sequence = 0;
      oldest_held = 0;
      oldest_pinned = 0;
      oldest_sequence = 0;
      oldest_release_after = 0;
      mreq_ready = 0;
      mret_valid = 0;
      mret_tag = '0;
      mret_data = '0;
      index_swaps = 0;
      oldest_holds = 0;
      latency_low = 1 << 30;
      latency_high = 0;
    endfunction

    function bit injecting();
      return injections.size() > 0 || (presenting && current.injected);
    endfunction

    function int outstanding();
      return pending.size() + (presenting ? 1 : 0);
    endfunction

    function bit tag_outstanding(int tag);
      if (presenting && !current.injected && current.tag == tag) return 1;
      foreach (pending[i]) begin
        if (pending[i].tag == tag) return 1;
      end
      return 0;
    endfunction

    // Lines requested before a main reset still come back, inside the drop window
    function void mark_stale();
      foreach (pending[i]) pending[i].stale = 1;
      if (presenting) current.stale = 1;
      index_held = 0;
      oldest_held = 0;
      oldest_pinned = 0;
      foreach (pending[i]) pending[i].held = 0;
    endfunction

    function void inject(int tag, logic [511:0] data);
      inject_at(tag, data, cycle);
    endfunction

    // A bad return driven after the edge due, so that it completes at the edge after due
    function void inject_at(int tag, logic [511:0] data, longint unsigned due);
      return_t entry;
      entry.tag = tag;
      entry.address = 0;
      entry.request_cycle = cycle;
      entry.due = due;
      entry.order = 0;
      entry.owner = -1;
      entry.index_line = 0;
      entry.held = 0;
      entry.was_held = 0;
      entry.stale = 0;
      entry.injected = 1;
      entry.data = data;
      injections.push_back(entry);
    endfunction

    // Book a return cycle between two edges, so that no two lines want the port at once
    function longint unsigned reserve(longint unsigned earliest, longint unsigned latest);
      longint unsigned choice;
      longint unsigned free_cycles[$];
      choice = earliest + longint'($urandom_range(int'(latest - earliest), 0));
      if (reserved.exists(choice)) begin
        for (longint unsigned c = earliest; c <= latest; c++) begin
          if (!reserved.exists(c)) free_cycles.push_back(c);
        end
        if (free_cycles.size() > 0) begin
          choice = free_cycles[$urandom_range(free_cycles.size() - 1, 0)];
        end else begin
          choice = latest + 1;
          while (reserved.exists(choice)) choice++;
        end
      end
      reserved[choice] = 1;
      return choice;
    endfunction

    // Take a request from mreq
    function void accept(int tag, longint unsigned address, int owner, bit index_line);
      return_t entry;
      entry.tag = tag;
      entry.address = address;
      entry.request_cycle = cycle;
      // The line is driven at the edge after due, so its latency is due + 1 less this edge
      entry.due = reserve(cycle + longint'(latency_min) - 1, cycle + longint'(latency_max) - 1);
      entry.order = next_sequence++;
      entry.owner = owner;
      entry.index_line = index_line;
      entry.held = 0;
      entry.was_held = 0;
      entry.stale = 0;
      entry.injected = 0;
      entry.data = memory.read(address);

      // Return the second index line of a pair before the first
      if (swap_index_pairs && index_line) begin
        if (!index_held) begin
          entry.held = 1;
          entry.was_held = 1;
          index_held = 1;
          index_held_sequence = entry.order;
        end else begin
          foreach (pending[i]) begin
            if (pending[i].order == index_held_sequence) begin
              pending[i].held = 0;
              pending[i].due = reserve(entry.due + 1, entry.due + 4);
            end
          end
          index_held = 0;
          index_swaps++;
        end
      end
      pending.push_back(entry);
    endfunction

    // Returns 1 when the presented line was taken at this edge
    function bit take_return(bit ready);
      if (!(presenting && ready)) return 0;
      presenting = 0;
      last_returned = current;
      if (!current.injected && !current.was_held && !current.stale) begin
        int latency;
        latency = int'(cycle - current.request_cycle);
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
      end
      if (!current.injected) begin
        returned_log.push_back(current);
        if (returned_log.size() > 16) void'(returned_log.pop_front());
      end
      return 1;
    endfunction

    function void release_holds();
      // Give up on a held index line whose partner never came
      if (index_held) begin
        foreach (pending[i]) begin
          if (pending[i].order == index_held_sequence && cycle > pending[i].request_cycle + 300) begin
            pending[i].held = 0;
            pending[i].due = reserve(cycle, cycle + 4);
            index_held = 0;
          end
        end
      end

      // Hold the oldest line until every line requested before the hold has come back
      if (oldest_held && !oldest_pinned) begin
        bit younger_left;
        younger_left = 0;
        foreach (pending[i]) begin
          if (pending[i].order != oldest_sequence && pending[i].order <= oldest_release_after) younger_left = 1;
        end
        if (!younger_left) begin
          foreach (pending[i]) begin
            if (pending[i].order == oldest_sequence) begin
              pending[i].held = 0;
              pending[i].due = reserve(cycle, cycle + 4);
            end
          end
          oldest_held = 0;
        end
      end else if (!oldest_held && hold_oldest_per_mille > 0 && pending.size() > 8 && !pending[0].held &&
                   $urandom_range(999, 0) < hold_oldest_per_mille) begin
        hold_oldest();
      end
    endfunction

    function void hold_oldest();
      if (pending.size() == 0 || oldest_held) return;
      pending[0].held = 1;
      pending[0].was_held = 1;
      oldest_held = 1;
      oldest_sequence = pending[0].order;
      oldest_release_after = pending[pending.size() - 1].order;
      oldest_holds++;
    endfunction

    // Choose what mret and mreq_ready carry in the next cycle
    function void drive();
      release_holds();
      if (reserved.exists(cycle)) reserved.delete(cycle);
      // A bad return goes first and moves the line due in its cycle back by one
      if (!presenting && injections.size() > 0 && injections[0].due <= cycle) begin
        current = injections.pop_front();
        presenting = 1;
      end
      if (!presenting) begin
        int best;
        best = -1;
        foreach (pending[i]) begin
          if (!pending[i].held && pending[i].due <= cycle) begin
            if (best < 0 || pending[i].due < pending[best].due) best = i;
          end
        end
        if (best >= 0) begin
          current = pending[best];
          pending.delete(best);
          presenting = 1;
        end
      end

      mret_valid = presenting;
      if (presenting) begin
        mret_tag = 7'(current.tag);
        mret_data = current.data;
      end else begin
        mret_tag = 7'($urandom);
        for (int w = 0; w < 16; w++) mret_data[w * 32 +: 32] = $urandom;
      end

      if (stall_left > 0) begin
        stall_left--;
        mreq_ready = 0;
      end else if (stall_forced) begin
        mreq_ready = 0;
      end else if (stall_per_mille > 0 && $urandom_range(999, 0) < stall_per_mille) begin
        stall_left = $urandom_range(stall_max, stall_min);
        mreq_ready = 0;
      end else begin
        mreq_ready = ($urandom_range(99, 0) < ready_percent);
      end
    endfunction
  endclass

endpackage
