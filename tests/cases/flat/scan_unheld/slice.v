// Slice with one scan flop
module sgu_slice (clk, scan_enable, scan_in, data_in, scan_out);
  input clk;
  input scan_enable;
  input scan_in;
  input data_in;
  output scan_out;

  SDFHx1_ASAP7_75t_R chain_head (.CLK(clk), .D(data_in), .SE(scan_enable), .SI(scan_in), .QN(scan_out));
endmodule
