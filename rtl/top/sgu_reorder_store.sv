// Reorder store
module sgu_reorder_store #(
  parameter int DEPTH     = 64,
  parameter int ADDR_BITS = (DEPTH > 64) ? 7 : 6
) (
  input  logic                 clk,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [511:0]         write_data,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [511:0]         read_data
);

  // Place macro k on bits 64k+63:64k, one row per slot
  if (DEPTH > 64) begin : g_deep
    for (genvar part = 0; part < 8; part++) begin : g_part
      sgu_regfile_128x64 u_regfile (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data[64*part +: 64]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[64*part +: 64])
      );
    end
  end else begin : g_shallow
    for (genvar part = 0; part < 8; part++) begin : g_part
      sgu_regfile_64x64 u_regfile (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data[64*part +: 64]),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[64*part +: 64])
      );
    end
  end

endmodule
