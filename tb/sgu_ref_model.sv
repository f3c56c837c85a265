// Gather unit reference model
package sgu_ref_model_pkg;

  localparam int SLICES = 4;
  localparam int GRANULES = 1024;
  localparam int VALUE_ROWS = 256;
  localparam int RECORDS = 256;
  localparam longint unsigned LINE_MASK = 64'h3_ffff_ffff;
  localparam int ERROR_LIMIT = 8;

  // Bench-wide clock count and error count
  longint unsigned cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Descriptor fields
  typedef struct {
    longint unsigned list_line;
    longint unsigned data_line;
    int rows;
    int tiles;
    int shift;
    int lines;
    bit format;
    bit mode;
    int value_row;
    int index_row;
    int reserved;
  } descriptor_t;

  function automatic logic [127:0] encode_descriptor(descriptor_t d);
    logic [127:0] word;
    word = '0;
    word[33:0] = d.list_line[33:0];
    word[67:34] = d.data_line[33:0];
    word[79:68] = 12'(d.rows);
    word[95:80] = 16'(d.tiles);
    word[99:96] = 4'(d.shift);
    word[103:100] = 4'(d.lines - 1);
    word[104] = d.format;
    word[105] = d.mode;
    word[113:106] = 8'(d.value_row);
    word[121:114] = 8'(d.index_row);
    word[127:122] = 6'(d.reserved);
    return word;
  endfunction

  // One data line as a slice receives it
  typedef struct {
    int slice;
    longint unsigned address;
    int row;
    int line;
    bit first_tile;
    bit first_desc;
  } slice_line_t;

  // Line memory of the L1, shared by the responder and the model
  class line_memory;
    logic [511:0] lines [longint unsigned];
    int owner [longint unsigned];

    function void write(longint unsigned address, logic [511:0] data, int job);
      lines[address & LINE_MASK] = data;
      owner[address & LINE_MASK] = job;
    endfunction

    function bit holds(longint unsigned address);
      return lines.exists(address & LINE_MASK);
    endfunction

    function int owner_of(longint unsigned address);
      if (!owner.exists(address & LINE_MASK)) return -1;
      return owner[address & LINE_MASK];
    endfunction

    function logic [511:0] read(longint unsigned address);
      if (!lines.exists(address & LINE_MASK)) return '0;
      return lines[address & LINE_MASK];
    endfunction
  endclass

  // One descriptor with everything the bench expects of it
  class gather_job;
    int id;
    descriptor_t desc;
    longint unsigned row_pointer[$];
    longint unsigned column[$];
    longint unsigned index_addresses[$];
    longint unsigned data_addresses[$];
    slice_line_t slice_lines[$];
    int tile_row[$];

    longint unsigned accept_cycle;
    longint unsigned last_return_cycle;
    longint unsigned done_cycle;
    longint unsigned first_data_request_cycle;
    int sequence_number;
    int requests_seen;
    int index_requests_seen;
    int next_row_line;
    int next_column_line;
    int returns_seen;
    bit read_after_done;
    bit accepted;
    bit done;
    int touched_value[$];
    int touched_record[$];
    longint unsigned last_data_release;
    longint unsigned last_index_release;

    function new(int id);
      this.id = id;
      accept_cycle = 0;
      last_return_cycle = 0;
      done_cycle = 0;
      first_data_request_cycle = 0;
      sequence_number = 0;
      requests_seen = 0;
      index_requests_seen = 0;
      next_row_line = 0;
      next_column_line = 0;
      returns_seen = 0;
      read_after_done = 0;
      accepted = 0;
      done = 0;
      last_data_release = 0;
      last_index_release = 0;
    endfunction

    function int requests_expected();
      return index_addresses.size() + data_addresses.size();
    endfunction

    function int row_lines();
      return (desc.rows + 1 + 15) / 16;
    endfunction

    function longint unsigned column_line();
      return (desc.list_line + longint'(row_lines())) & LINE_MASK;
    endfunction

    // Derive the requested lines and the line stream of every slice
    function void build();
      int row;
      int column_lines;
      longint unsigned offset;
      longint unsigned address;
      longint unsigned tile_span;
      index_addresses.delete();
      data_addresses.delete();
      slice_lines.delete();
      tile_row.delete();
      if (desc.rows == 0 || desc.tiles == 0) return;

      for (int i = 0; i < row_lines(); i++) begin
        index_addresses.push_back((desc.list_line + longint'(i)) & LINE_MASK);
      end
      column_lines = (desc.tiles + 15) / 16;
      for (int i = 0; i < column_lines; i++) begin
        index_addresses.push_back((column_line() + longint'(i)) & LINE_MASK);
      end

      row = 0;
      for (int t = 0; t < desc.tiles; t++) begin
        while (row < desc.rows - 1) begin
          tile_span = (row_pointer[row + 1] - row_pointer[0]) & 64'hffff_ffff;
          if (longint'(t) >= tile_span) row++;
          else break;
        end
        tile_row.push_back(row);
        offset = (column[t] & 64'hffff_ffff) << desc.shift;
        for (int l = 0; l < desc.lines; l++) begin
          slice_line_t entry;
          address = (desc.data_line + offset + longint'(l)) & LINE_MASK;
          data_addresses.push_back(address);
          entry.slice = t % SLICES;
          entry.address = address;
          entry.row = row;
          entry.line = l;
          entry.first_tile = (l == 0);
          entry.first_desc = (t < SLICES) && (l == 0);
          slice_lines.push_back(entry);
        end
      end
    endfunction

    function string describe();
      return $sformatf("descriptor %0d (rows %0d, tiles %0d, lines %0d, %s, %s, value row %0d, index row %0d)",
                       id, desc.rows, desc.tiles, desc.lines, desc.format ? "FP8" : "BF16",
                       desc.mode ? "zero-group" : "2:4", desc.value_row, desc.index_row);
    endfunction
  endclass

  // Element i of a line
  function automatic int element(logic [511:0] data, bit format, int index);
    if (format) return int'(data[index * 8 +: 8]);
    return int'(data[index * 16 +: 16]);
  endfunction

  function automatic int magnitude(int value, bit format);
    return format ? (value & 'h7f) : (value & 'h7fff);
  endfunction

  // Compact a line into granules, packed from byte 0
  function automatic void compact_line(input logic [511:0] data, input bit format, input bit mode,
                                       output logic [511:0] packed_data, output int kept,
                                       output logic [63:0] positions, output logic [15:0] dense);
    int elements;
    int out;
    packed_data = '0;
    positions = '0;
    dense = '0;
    kept = 0;
    elements = format ? 64 : 32;

    if (!mode) begin
      out = 0;
      for (int j = 0; j < elements / 4; j++) begin
        int value [4];
        int size [4];
        int nonzero;
        int first;
        int second;
        int low;
        int high;
        nonzero = 0;
        for (int k = 0; k < 4; k++) begin
          value[k] = element(data, format, 4 * j + k);
          size[k] = magnitude(value[k], format);
          if (size[k] != 0) nonzero++;
        end

        // Choose the two largest, the lower position winning a tie
        first = 0;
        for (int k = 1; k < 4; k++) begin
          if (size[k] > size[first]) first = k;
        end
        second = (first == 0) ? 1 : 0;
        for (int k = 0; k < 4; k++) begin
          if (k != first && size[k] > size[second]) second = k;
        end
        low = (first < second) ? first : second;
        high = (first < second) ? second : first;

        positions[4 * j +: 2] = 2'(low);
        positions[4 * j + 2 +: 2] = 2'(high);
        dense[j] = (nonzero >= 3);
        if (format) begin
          packed_data[out * 8 +: 8] = 8'(value[low]);
          packed_data[(out + 1) * 8 +: 8] = 8'(value[high]);
        end else begin
          packed_data[out * 16 +: 16] = 16'(value[low]);
          packed_data[(out + 1) * 16 +: 16] = 16'(value[high]);
        end
        out += 2;
      end
      kept = 2;
    end else begin
      int groups;
      int group_bits;
      int stored;
      groups = format ? 4 : 2;
      group_bits = format ? 128 : 256;
      stored = 0;
      for (int g = 0; g < groups; g++) begin
        bit zero;
        zero = 1;
        for (int k = 0; k < 16; k++) begin
          if (magnitude(element(data, format, 16 * g + k), format) != 0) zero = 0;
        end
        if (!zero) begin
          positions[g] = 1'b1;
          if (format) packed_data[stored * 128 +: 128] = data[g * 128 +: 128];
          else packed_data[stored * 256 +: 256] = data[g * 256 +: 256];
          stored++;
        end
      end
      kept = format ? stored : 2 * stored;
    end
  endfunction

  function automatic logic [127:0] make_record(logic [63:0] positions, logic [15:0] dense, int value_pointer,
                                               int kept, int row, int line, bit format, bit mode,
                                               bit first_tile);
    logic [127:0] word;
    word = '0;
    word[63:0] = positions;
    word[79:64] = dense;
    word[89:80] = 10'(value_pointer);
    word[92:90] = 3'(kept);
    word[107:96] = 12'(row);
    word[111:108] = 4'(line);
    word[112] = format;
    word[113] = mode;
    word[114] = first_tile;
    return word;
  endfunction

  // Scratchpad contents of every slice as the banks hold them, written at each line's bank-write edge
  class scratchpad;
    logic [127:0] granule [SLICES][GRANULES];
    bit granule_known [SLICES][GRANULES];
    longint unsigned granule_edge [SLICES][GRANULES];
    logic [127:0] record [SLICES][RECORDS];
    bit record_known [SLICES][RECORDS];
    longint unsigned record_edge [SLICES][RECORDS];
    int value_pointer [SLICES];
    int index_pointer [SLICES];

    function new();
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < GRANULES; g++) begin
          granule[s][g] = '0;
          granule_known[s][g] = 0;
          granule_edge[s][g] = 0;
        end
        for (int r = 0; r < RECORDS; r++) begin
          record[s][r] = '0;
          record_known[s][r] = 0;
          record_edge[s][r] = 0;
        end
        value_pointer[s] = 0;
        index_pointer[s] = 0;
      end
    endfunction

    // Place one line; a line that may or may not have landed leaves its rows unknown
    function void write_line(int s, logic [511:0] data, gather_job job, slice_line_t entry, bit certain,
                             longint unsigned at);
      logic [511:0] packed_data;
      logic [63:0] positions;
      logic [15:0] dense;
      int kept;
      int target;
      if (entry.first_desc) begin
        value_pointer[s] = job.desc.value_row * 4;
        index_pointer[s] = job.desc.index_row;
      end
      compact_line(data, job.desc.format, job.desc.mode, packed_data, kept, positions, dense);
      for (int g = 0; g < kept; g++) begin
        target = (value_pointer[s] + g) % GRANULES;
        granule[s][target] = packed_data[g * 128 +: 128];
        granule_known[s][target] = certain;
        granule_edge[s][target] = at;
      end
      target = index_pointer[s];
      record[s][target] = make_record(positions, dense, value_pointer[s], kept, entry.row, entry.line,
                                      job.desc.format, job.desc.mode, entry.first_tile);
      record_known[s][target] = certain;
      record_edge[s][target] = at;
      value_pointer[s] = (value_pointer[s] + kept) % GRANULES;
      index_pointer[s] = (index_pointer[s] + 1) % RECORDS;
    endfunction

    // Pointers restart at 0 after a main reset
    function void reset_pointers();
      for (int s = 0; s < SLICES; s++) begin
        value_pointer[s] = 0;
        index_pointer[s] = 0;
      end
    endfunction

    function void read(input int s, input int address, output logic [511:0] data, output logic [3:0] known,
                       output longint unsigned last_write);
      int row;
      row = address % 256;
      data = '0;
      known = '0;
      last_write = 0;
      if (address >= 256) begin
        data[127:0] = record[s][row];
        known[0] = record_known[s][row];
        last_write = record_edge[s][row];
      end else begin
        for (int b = 0; b < 4; b++) begin
          data[b * 128 +: 128] = granule[s][row * 4 + b];
          known[b] = granule_known[s][row * 4 + b];
          if (granule_edge[s][row * 4 + b] > last_write) last_write = granule_edge[s][row * 4 + b];
        end
      end
    endfunction
  endclass

  // Scratchpad image of every slice, with the pointers that fill it
  class sgu_model;
    line_memory memory;
    logic [127:0] granule [SLICES][GRANULES];
    bit granule_known [SLICES][GRANULES];
    int granule_pending [SLICES][GRANULES];
    int value_generation [SLICES][VALUE_ROWS];
    logic [127:0] record [SLICES][RECORDS];
    bit record_known [SLICES][RECORDS];
    int record_pending [SLICES][RECORDS];
    int record_generation [SLICES][RECORDS];
    int value_pointer [SLICES];
    int index_pointer [SLICES];
    int lines_placed [SLICES];

    function new(line_memory memory);
      this.memory = memory;
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < GRANULES; g++) begin
          granule[s][g] = '0;
          granule_known[s][g] = 0;
          granule_pending[s][g] = 0;
        end
        for (int r = 0; r < RECORDS; r++) begin
          record[s][r] = '0;
          record_known[s][r] = 0;
          record_pending[s][r] = 0;
          record_generation[s][r] = 0;
          value_generation[s][r] = 0;
        end
        value_pointer[s] = 0;
        index_pointer[s] = 0;
        lines_placed[s] = 0;
      end
    endfunction

    // Place every line of an accepted descriptor, in slice order
    function void apply(gather_job job);
      foreach (job.slice_lines[i]) begin
        slice_line_t entry;
        logic [511:0] packed_data;
        logic [63:0] positions;
        logic [15:0] dense;
        int kept;
        int s;
        int target;
        entry = job.slice_lines[i];
        s = entry.slice;
        if (entry.first_desc) begin
          value_pointer[s] = job.desc.value_row * 4;
          index_pointer[s] = job.desc.index_row;
        end
        compact_line(memory.read(entry.address), job.desc.format, job.desc.mode, packed_data, kept,
                     positions, dense);
        for (int g = 0; g < kept; g++) begin
          target = (value_pointer[s] + g) % GRANULES;
          granule[s][target] = packed_data[g * 128 +: 128];
          granule_known[s][target] = 1;
          granule_pending[s][target]++;
          value_generation[s][target / 4]++;
          job.touched_value.push_back(s * GRANULES + target);
        end
        target = index_pointer[s];
        record[s][target] = make_record(positions, dense, value_pointer[s], kept, entry.row, entry.line,
                                        job.desc.format, job.desc.mode, entry.first_tile);
        record_known[s][target] = 1;
        record_pending[s][target]++;
        record_generation[s][target]++;
        job.touched_record.push_back(s * RECORDS + target);
        value_pointer[s] = (value_pointer[s] + kept) % GRANULES;
        index_pointer[s] = (index_pointer[s] + 1) % RECORDS;
        lines_placed[s]++;
      end
    endfunction

    // Release the rows of a completed descriptor to the readers
    function void retire(gather_job job);
      foreach (job.touched_value[i]) begin
        granule_pending[job.touched_value[i] / GRANULES][job.touched_value[i] % GRANULES]--;
      end
      foreach (job.touched_record[i]) begin
        record_pending[job.touched_record[i] / RECORDS][job.touched_record[i] % RECORDS]--;
      end
    endfunction

    // Forget what an interrupted descriptor may or may not have written
    function void abort(gather_job job);
      foreach (job.touched_value[i]) begin
        int s;
        int g;
        s = job.touched_value[i] / GRANULES;
        g = job.touched_value[i] % GRANULES;
        granule_pending[s][g]--;
        granule_known[s][g] = 0;
        value_generation[s][g / 4]++;
      end
      foreach (job.touched_record[i]) begin
        int s;
        int r;
        s = job.touched_record[i] / RECORDS;
        r = job.touched_record[i] % RECORDS;
        record_pending[s][r]--;
        record_known[s][r] = 0;
        record_generation[s][r]++;
      end
    endfunction

    // Expected read data of a read address, with the mask of known granules
    function bit readable(int s, int address);
      int row;
      row = address % 256;
      if (address >= 256) return record_known[s][row] && record_pending[s][row] == 0;
      for (int b = 0; b < 4; b++) begin
        if (granule_pending[s][row * 4 + b] != 0) return 0;
      end
      for (int b = 0; b < 4; b++) begin
        if (granule_known[s][row * 4 + b]) return 1;
      end
      return 0;
    endfunction

    function bit known_any(int s, int address);
      int row;
      row = address % 256;
      if (address >= 256) return record_known[s][row];
      for (int b = 0; b < 4; b++) begin
        if (granule_known[s][row * 4 + b]) return 1;
      end
      return 0;
    endfunction

    function void expected(input int s, input int address, output logic [511:0] data, output logic [3:0] known,
                           output int generation);
      int row;
      row = address % 256;
      data = '0;
      known = '0;
      if (address >= 256) begin
        data[127:0] = record[s][row];
        known = {3'b000, record_known[s][row]};
        generation = record_generation[s][row];
      end else begin
        for (int b = 0; b < 4; b++) begin
          data[b * 128 +: 128] = granule[s][row * 4 + b];
          known[b] = granule_known[s][row * 4 + b];
        end
        generation = value_generation[s][row];
      end
    endfunction

    function int generation_of(int s, int address);
      if (address >= 256) return record_generation[s][address % 256];
      return value_generation[s][address % 256];
    endfunction
  endclass

endpackage
