# Slice clock tree, before the tree is built

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5, at 19
set_wire_rc -clock -layer M5

# The banks join the register tree after it is built
source [file dirname [info script]]/../common/macro_clock.tcl
macro_clock_detach clk
