# Top global routing, before the router

# Derate every signal layer by a tenth
# At the platform's quarter, top run 9 ran 30 congestion iterations, dropped the clock nets'
# non-default rules and began again without converging. The slice routed at a tenth, with the last
# overflow left to detailed routing.
set_global_routing_layer_adjustment M2-M7 0.10

source [file dirname [info script]]/../common/global_route_skip_incremental.tcl
