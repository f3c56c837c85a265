# Slice global routing, after the router: repair setup and hold on the global routes
source [file dirname [info script]]/../common/global_route_repair.tcl
grt_repair $::env(SLICE_FUNC_SDC) scan_en slice
