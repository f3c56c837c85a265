// Scratchpad banks and their port registers
module sgu_slice_banks (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic [4:0]        write_enable,
  input  logic [4:0][7:0]   write_row,
  input  logic [4:0][127:0] write_data,
  input  logic              read_issue,
  input  logic              read_index,
  input  logic [7:0]        read_row,
  output logic [4:0][127:0] read_data
);

  logic [4:0]        chip_enable;
  logic [4:0]        write_select;
  logic [4:0][7:0]   address;
  logic [4:0][127:0] data;
  logic [4:0]        read_select;
  logic              gated_clk;

  // Route the read to its banks
  assign read_select = {read_issue & read_index, {4{read_issue & ~read_index}}};

  // Register the port of every bank, a write always wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 5'd0;
      write_select <= 5'd0;
    end else begin
      chip_enable <= write_enable | read_select;
      write_select <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      address[b] <= write_enable[b] ? write_row[b] : read_row;
    end
  end

  sgu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hold the write data of the line
  always_ff @(posedge gated_clk) begin
    data <= write_data;
  end

  // Banks 0 to 3 values, bank 4 index records
  for (genvar b = 0; b < 5; b++) begin : g_bank
    sgu_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[b]),
      .write_enable (write_select[b]),
      .addr         (address[b]),
      .write_data   (data[b]),
      .read_data    (read_data[b])
    );
  end

  // Check that a read never meets a write
  read_never_meets_write: assert property (@(posedge clk) disable iff (!rst_n) (write_enable & read_select) == 5'd0);

endmodule
