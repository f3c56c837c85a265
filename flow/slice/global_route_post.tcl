# Slice global routing, after the router: repair slew with a margin for the routed wires, then
# setup and hold, on the global routes
source [file dirname [info script]]/../common/global_route_repair.tcl
source [file dirname [info script]]/global_route_slew.tcl
# grt_repair runs the platform's repair_design_helper; the slice's repair takes its place here
proc ::repair_design_helper {} { slice_grt_repair_design }
grt_repair $::env(SLICE_FUNC_SDC) scan_en slice
