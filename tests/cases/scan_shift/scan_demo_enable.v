// Two-chain scan netlist in which flop1's scan enable is tied low
module scan_demo (clk,
    rst_n,
    scan_en,
    enable,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input enable;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire tied;
 wire net2;
 wire gated_clk;
 wire \u_core/q0 ;
 wire \u_core/q1 ;
 wire \u_core/q1_n ;
 wire \u_core/q2 ;
 wire \u_core/q3 ;
 wire \u_core/q4 ;
 wire \u_core/d0 ;
 wire \u_core/d3 ;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TIELOx1_ASAP7_75t_R _13_ (.L(tied));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 AND2x2_ASAP7_75t_R _10_ (.A(data_in),
    .B(rst_n),
    .Y(\u_core/d0 ));
 SDFHx1_ASAP7_75t_R \u_core/flop0  (.CLK(clk),
    .D(\u_core/d0 ),
    .QN(\u_core/q0 ),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \u_core/flop1  (.CLK(clk),
    .D(\u_core/d0 ),
    .QN(\u_core/q1 ),
    .SE(tied),
    .SI(\u_core/q0 ));
 INVx1_ASAP7_75t_R _11_ (.A(\u_core/q1 ),
    .Y(\u_core/q1_n ));
 SDFHx2_ASAP7_75t_R \u_core/flop2  (.CLK(clk),
    .D(\u_core/q1 ),
    .QN(\u_core/q2 ),
    .SE(scan_en),
    .SI(\u_core/q1_n ));
 BUFx2_ASAP7_75t_R output2 (.A(\u_core/q2 ),
    .Y(scan_out[0]));
 ICGx1_ASAP7_75t_R \u_core/u_clock_gate/u_icg  (.ENA(enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk));
 XOR2x2_ASAP7_75t_R _12_ (.A(\u_core/q2 ),
    .B(data_in),
    .Y(\u_core/d3 ));
 SDFHx1_ASAP7_75t_R \u_core/flop3  (.CLK(clk),
    .D(\u_core/d3 ),
    .QN(\u_core/q3 ),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_core/flop4  (.CLK(gated_clk),
    .D(\u_core/d3 ),
    .QN(\u_core/q4 ),
    .SE(scan_en),
    .SI(\u_core/q3 ));
 BUFx2_ASAP7_75t_R output3 (.A(\u_core/q4 ),
    .Y(net2));
 assign scan_out[1] = net2;
 assign data_out = \u_core/q4 ;
endmodule
