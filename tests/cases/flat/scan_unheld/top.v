// Top whose slice takes its scan enable from a data port, not from scan_en
module sgu_top (clk, scan_en, scan_in, data_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  input data_in;
  output [0:0] scan_out;

  sgu_slice u_slice0 (.clk(clk), .scan_enable(data_in), .scan_in(scan_in[0]), .data_in(data_in), .scan_out(scan_out[0]));
endmodule
