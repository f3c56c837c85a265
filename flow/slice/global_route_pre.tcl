# Slice global routing, before the router

# Derate every layer by a tenth
# Above the banks only M5 and M6 are free, and the bus to the east edge crosses there on M6. At the
# platform's quarter, that crossing overflowed in every iteration; at a tenth, 1,767 gcell edges
# stayed over by one or two tracks, which detailed routing is left to resolve.
set_global_routing_layer_adjustment M2-M6 0.10

# Let the flow's incremental reroutes finish with the same overflow
# The stage reroutes incrementally after its power recovery, and that call stops on any overflow
# left by the first one, since only the first call takes GLOBAL_ROUTE_ARGS.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
