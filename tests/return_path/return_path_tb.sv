// Return path latency probe
`timescale 1ns / 1ps

module return_path_tb;

  localparam int LIMIT = 12;

  // The sign-off testbench drives the traffic
  sgu_tb bench ();

  longint unsigned edge_count = 0;
  longint unsigned read_edges [4][$];
  int longest [4] = '{default: 0};
  longint unsigned measured [4] = '{default: 0};
  longint unsigned data_reads = 0;
  longint unsigned index_reads = 0;
  longint unsigned unmatched_writes = 0;

  // Sample both ends before the edge updates them
  always @(posedge bench.clk) begin
    edge_count++;

    // Clear the paths while the main domain is held in reset
    if (!bench.dut.u_scoreboard.rst_n) begin
      for (int s = 0; s < 4; s++) read_edges[s].delete();
    end

    // A release read at the edge before, data lines with their slice
    if (bench.dut.u_scoreboard.release_strobe) begin
      if (bench.dut.u_scoreboard.release_index) begin
        index_reads++;
      end else begin
        read_edges[bench.dut.u_scoreboard.release_info[19:18]].push_back(edge_count - 1);
        data_reads++;
      end
    end

    // The index bank is written once for every line a slice takes
    check_write(0, bench.dut.u_slice0.u_banks.chip_enable[4] & bench.dut.u_slice0.u_banks.write_select[4]);
    check_write(1, bench.dut.u_slice1.u_banks.chip_enable[4] & bench.dut.u_slice1.u_banks.write_select[4]);
    check_write(2, bench.dut.u_slice2.u_banks.chip_enable[4] & bench.dut.u_slice2.u_banks.write_select[4]);
    check_write(3, bench.dut.u_slice3.u_banks.chip_enable[4] & bench.dut.u_slice3.u_banks.write_select[4]);
  end

  function automatic void check_write(int slice, logic write);
    int cycles;
    if (write !== 1'b1) return;
    if (read_edges[slice].size() == 0) begin
      unmatched_writes++;
      return;
    end
    cycles = int'(edge_count - read_edges[slice].pop_front());
    measured[slice]++;
    if (cycles > longest[slice]) longest[slice] = cycles;
  endfunction

  // Report when the bench finishes
  final begin
    int worst;
    longint unsigned total;
    worst = 0;
    total = 0;
    $display("return path: %0d data and %0d index release reads over %0d edges", data_reads, index_reads, edge_count);
    for (int s = 0; s < 4; s++) begin
      $display("return path: slice %0d max %0d cycles over %0d lines, %0d in flight at the end", s, longest[s],
               measured[s], read_edges[s].size());
      if (longest[s] > worst) worst = longest[s];
      total += measured[s];
    end
    if (unmatched_writes > 0) $display("return path: ERROR %0d bank writes without a release read", unmatched_writes);
    if (total == 0) $display("return path: ERROR no line measured");
    $display("return path: max %0d cycles (limit %0d)", worst, LIMIT);
  end

endmodule
