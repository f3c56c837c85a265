// ASAP7 clock gate cells for netlist simulation
// Yosys's read_liberty leaves out these cells, whose Liberty gives their function as a statetable
// (latch_posedge_precontrol). Each is a latch open while CLK is low, capturing ENA or SE, and an AND.
// Every drive strength that the flows use has the same function.

`define SGU_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enabled <= ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`SGU_ICG(ICGx1_ASAP7_75t_R)
`SGU_ICG(ICGx1_ASAP7_75t_L)
`SGU_ICG(ICGx1_ASAP7_75t_SL)
`SGU_ICG(ICGx2_ASAP7_75t_R)
`SGU_ICG(ICGx2_ASAP7_75t_L)
`SGU_ICG(ICGx2_ASAP7_75t_SL)
`SGU_ICG(ICGx3_ASAP7_75t_R)
`SGU_ICG(ICGx3_ASAP7_75t_L)
`SGU_ICG(ICGx3_ASAP7_75t_SL)
`SGU_ICG(ICGx4_ASAP7_75t_R)
`SGU_ICG(ICGx4_ASAP7_75t_L)
`SGU_ICG(ICGx4_ASAP7_75t_SL)

`undef SGU_ICG
