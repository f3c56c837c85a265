# Top floorplan hook

# Swap the flops for scan flops
source [file dirname [info script]]/../common/scan_replace.tcl
