# Skip the flow's incremental reroute around its power recovery
# Power recovery is off and repair is skipped, so nothing changes between the two calls. An
# incremental reroute that ends with the first call's overflow leaves no routes behind, and the
# stage then stops in estimate_parasitics (EST-0005). The pair is dropped, and the wrapper stops the
# stage if the netlist did change between them.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    set block [ord::get_db_block]
    if {"-start_incremental" in $args} {
      set ::global_route_instances [llength [$block getInsts]]
      set ::global_route_nets [llength [$block getNets]]
      return
    }
    if {"-end_incremental" in $args} {
      if {[llength [$block getInsts]] != $::global_route_instances || [llength [$block getNets]] != $::global_route_nets} {
        error "global route: the netlist changed during an incremental reroute that this flow skips"
      }
      return
    }
    ::global_route_stock {*}$args
  }
}
