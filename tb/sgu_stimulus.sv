// Descriptor and memory stimulus
package sgu_stimulus_pkg;
  import sgu_ref_model_pkg::*;

  localparam int REGION_BITS = 25;
  localparam int REGIONS = 512;

  class job_factory;
    line_memory memory;
    int next_region;
    int next_id;

    // Settings for the next descriptor
    int shift;
    int zero_percent;
    bit wide_columns;
    bit wrap_address;
    int row_excess;

    function new(line_memory memory);
      this.memory = memory;
      next_region = 1;
      next_id = 0;
      shift = -1;
      zero_percent = 40;
      wide_columns = 0;
      wrap_address = 0;
      row_excess = 0;
    endfunction

    function int random_element(bit format, bit zero, int tie_class);
      int sign;
      int value;
      sign = $urandom_range(1, 0);
      if (zero) return format ? (sign << 7) : (sign << 15);
      if (tie_class > 0) begin
        // Draw from a few magnitudes so that groups tie
        case ($urandom_range(2, 0))
          0: value = format ? 'h38 : 'h3f80;
          1: value = format ? 'h40 : 'h4000;
          default: value = 1;
        endcase
      end else begin
        value = format ? $urandom_range('h7f, 1) : $urandom_range('h7fff, 1);
      end
      return format ? (value | (sign << 7)) : (value | (sign << 15));
    endfunction

    function void put_element(ref logic [511:0] line, input bit format, input int index, input int value);
      if (format) line[index * 8 +: 8] = 8'(value);
      else line[index * 16 +: 16] = 16'(value);
    endfunction

    // Data with all-zero groups, groups of one to four nonzero elements, ties and negative zero
    function logic [511:0] random_line(bit format, bit mode);
      logic [511:0] line;
      int elements;
      int style;
      elements = format ? 64 : 32;
      line = '0;
      style = $urandom_range(99, 0);
      if (style < 8) begin
        for (int w = 0; w < 16; w++) line[w * 32 +: 32] = $urandom;
        return line;
      end
      if (!mode) begin
        for (int j = 0; j < elements / 4; j++) begin
          int nonzero;
          int tie_class;
          bit [3:0] live;
          int pick;
          pick = $urandom_range(99, 0);
          if (pick < 15) nonzero = 0;
          else if (pick < 30) nonzero = 1;
          else if (pick < 55) nonzero = 2;
          else if (pick < 78) nonzero = 3;
          else nonzero = 4;
          pick = $urandom_range(99, 0);
          tie_class = (pick < 30) ? 1 : 0;
          live = '0;
          while ($countones(live) < nonzero) live[$urandom_range(3, 0)] = 1'b1;
          for (int k = 0; k < 4; k++) put_element(line, format, 4 * j + k, random_element(format, !live[k], tie_class));

          // Magnitudes that agree above a random bit
          if (pick >= 30 && pick < 55) begin
            int cut;
            int base;
            cut = $urandom_range(format ? 6 : 14, 0);
            base = $urandom_range(format ? 'h7f : 'h7fff, 1) & ~((2 << cut) - 1);
            for (int k = 0; k < 4; k++) begin
              if (live[k]) put_element(line, format, 4 * j + k, (element(line, format, 4 * j + k) & (format ? 'h80 : 'h8000))
                                       | base | $urandom_range((2 << cut) - 1, 0));
            end
          end
        end
      end else begin
        for (int g = 0; g < elements / 16; g++) begin
          bit empty;
          int tie_class;
          empty = ($urandom_range(99, 0) < zero_percent);
          tie_class = ($urandom_range(99, 0) < 20) ? 1 : 0;
          for (int k = 0; k < 16; k++) begin
            bit zero;
            zero = empty || ($urandom_range(99, 0) < 30);
            put_element(line, format, 16 * g + k, random_element(format, zero, tie_class));
          end
          // Leave one nonzero element at most, at a random place, in some live groups
          if (!empty && $urandom_range(99, 0) < 20) begin
            int keep;
            keep = $urandom_range(15, 0);
            for (int k = 0; k < 16; k++) begin
              if (k != keep) put_element(line, format, 16 * g + k, random_element(format, 1, 0));
            end
            put_element(line, format, 16 * g + keep, random_element(format, 0, 0));
          end
        end
      end
      return line;
    endfunction

    // Spread tiles over block rows, some rows left empty
    function void random_rows(gather_job job, int rows, int tiles);
      int count [];
      longint unsigned base;
      count = new[rows];
      foreach (count[r]) count[r] = 0;
      if (rows > 0) begin
        for (int t = 0; t < tiles - row_excess; t++) count[$urandom_range(rows - 1, 0)]++;
      end
      base = ($urandom_range(3, 0) == 0) ? 0 : longint'($urandom_range(100000, 0));
      job.row_pointer.delete();
      job.row_pointer.push_back(base);
      for (int r = 0; r < rows; r++) job.row_pointer.push_back(job.row_pointer[r] + longint'(count[r]));
    endfunction

    function longint unsigned region_base();
      longint unsigned base;
      if (next_region >= REGIONS) begin
        fail("stimulus ran out of memory regions");
        next_region = 1;
      end
      base = longint'(next_region) << REGION_BITS;
      next_region++;
      return base;
    endfunction

    // A descriptor with random row pointers, columns and data
    function gather_job make(int rows, int tiles, int lines, bit format, bit mode, int value_row, int index_row);
      gather_job job;
      longint unsigned base;
      int column_bits;
      job = new(next_id++);
      base = region_base();
      job.desc.list_line = base + longint'($urandom_range(1023, 0));
      job.desc.rows = rows;
      job.desc.tiles = tiles;
      job.desc.lines = lines;
      job.desc.format = format;
      job.desc.mode = mode;
      job.desc.value_row = value_row;
      job.desc.index_row = index_row;
      job.desc.reserved = $urandom_range(63, 0);
      job.desc.shift = (shift >= 0) ? shift : $urandom_range(4, 0);
      job.desc.data_line = base + (longint'(1) << 21) + longint'($urandom_range(1 << 20, 0));
      column_bits = 20 - job.desc.shift;
      if (wrap_address) job.desc.data_line = LINE_MASK - 9;

      random_rows(job, rows, tiles);
      job.column.delete();
      for (int t = 0; t < tiles; t++) begin
        longint unsigned value;
        if (wrap_address) value = longint'($urandom_range(24, 0));
        else value = longint'($urandom_range((1 << column_bits) - 1, 0));

        // Set column bits that the shift moves above the 34-bit line address
        if (wide_columns && job.desc.shift > 2) begin
          value |= longint'($urandom) & ~((longint'(1) << (34 - job.desc.shift)) - 1) & 64'hffff_ffff;
        end
        job.column.push_back(value);
      end
      spread_columns(job);
      fill_memory(job);
      return job;
    endfunction

    // A descriptor whose row pointers and columns the caller gives
    function gather_job make_custom(descriptor_t desc, longint unsigned row_pointer[$], longint unsigned column[$]);
      gather_job job;
      job = new(next_id++);
      job.desc = desc;
      job.row_pointer = row_pointer;
      job.column = column;
      spread_columns(job);
      fill_memory(job);
      return job;
    endfunction

    // Move tiles whose lines overlap another tile's, so that every request names exactly one line of one slice
    function void spread_columns(gather_job job);
      for (int attempt = 0; attempt < 20; attempt++) begin
        int first_tile [longint unsigned];
        bit moved;
        job.build();
        moved = 0;
        foreach (job.data_addresses[i]) begin
          int t;
          t = i / job.desc.lines;
          if (first_tile.exists(job.data_addresses[i]) && first_tile[job.data_addresses[i]] != t) begin
            job.column[t] = (job.column[t] + longint'($urandom_range(4095, 1))) & 64'hffff_ffff;
            moved = 1;
            break;
          end
          first_tile[job.data_addresses[i]] = t;
        end
        if (!moved) return;
      end
      foreach (job.column[t]) job.column[t] = longint'(t * job.desc.lines);
      job.build();
    endfunction

    function logic [511:0] index_line(longint unsigned entries[$], int first);
      logic [511:0] line;
      for (int j = 0; j < 16; j++) begin
        if (first + j < entries.size()) line[j * 32 +: 32] = 32'(entries[first + j]);
        else line[j * 32 +: 32] = $urandom;
      end
      return line;
    endfunction

    // Write the CSR list and every data line of the descriptor into the L1
    function void fill_memory(gather_job job);
      job.build();
      if (job.desc.rows == 0 || job.desc.tiles == 0) return;
      for (int i = 0; i < job.row_lines(); i++) begin
        check_free(job, job.desc.list_line + longint'(i));
        memory.write(job.desc.list_line + longint'(i), index_line(job.row_pointer, 16 * i), job.id);
      end
      for (int i = 0; i < (job.desc.tiles + 15) / 16; i++) begin
        check_free(job, job.column_line() + longint'(i));
        memory.write(job.column_line() + longint'(i), index_line(job.column, 16 * i), job.id);
      end
      foreach (job.data_addresses[i]) begin
        if (memory.owner_of(job.data_addresses[i]) != job.id) begin
          check_free(job, job.data_addresses[i]);
          memory.write(job.data_addresses[i], random_line(job.desc.format, job.desc.mode), job.id);
        end
      end
    endfunction

    function void check_free(gather_job job, longint unsigned address);
      int owner;
      owner = memory.owner_of(address);
      if (owner >= 0 && owner != job.id) begin
        fail($sformatf("stimulus: line 0x%09h of descriptor %0d already belongs to descriptor %0d", address,
                       job.id, owner));
      end
    endfunction
  endclass

endpackage
