# Top clock tree, before the tree is built

# Estimate clock wires on M5, where the tree is routed, rather than at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the register files' clock pins off the clock; they join the register tree after it is built
source [file dirname [info script]]/../common/macro_clock.tcl
macro_clock_detach rclk
set read_clocks $::macro_clock_pins
macro_clock_detach wclk
lappend ::macro_clock_pins {*}$read_clocks

# Lay the trunk in the corridor and put the top's sinks behind its root
source [file dirname [info script]]/clock_trunk.tcl
clock_trunk_build $::env(TOP_TRUNK_BUFFER) $::env(TOP_TRUNK_SPAN)
