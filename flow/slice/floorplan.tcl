# Slice floorplan hook

# Swap the flops for scan flops
source [file dirname [info script]]/../common/scan_replace.tcl

# Size the outline on the scan-inserted netlist
source [file dirname [info script]]/outline.tcl
