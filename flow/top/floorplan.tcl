# Top floorplan hook

# Swap the flops for scan flops
source [file dirname [info script]]/../common/scan_replace.tcl

# Leave scan_en's paths into the slices out of the flow's timing
# Scan enable is held low for the whole functional mode and changes only with the clocks stopped,
# which sign-off's functional mode states by case analysis. The flow leaves it free, so that its
# repairs also see the shift paths; inside the slices it fans out to every scan flop, which the
# shift mode times, so its paths into them are left out here and carried in the flow's later SDCs.
set_false_path -from [get_ports scan_en] -to [get_pins {u_slice*/scan_en}]
