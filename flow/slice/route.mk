# Slice partition flow settings from global routing on
# The clock tree stage reads late.mk alone, so that a change here reruns only routing and after.

include $(dir $(lastword $(MAKEFILE_LIST)))late.mk

# Global routing with a lighter derate, leaving the last overflow to detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route_pre.tcl
# Repair setup and hold on the global routes, before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route_post.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion

# Leave the platform's repair out of global routing
# Its incremental reroute after repair_design ran its own congestion iterations for over 20 minutes
# on the bus crossing. The post-route hook repairs setup and hold on the global routes instead, with
# -allow_congestion, and the routed database is judged again by the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1

# No antenna repair: the kit has no antenna rules, and with overflow left by global routing the
# repair's reroute clears the global routes (EST-0005 on the estimate that follows)
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Slew repair on the global routes (flow/slice/global_route_slew.tcl): its settings come from
# mk/flow_slice.mk and must be given
$(foreach v,SLICE_GRT_SLEW_MARGIN SLICE_GRT_CAP_MARGIN SLICE_GRT_REPEATER_LENGTH SLICE_GRT_REPEATER_CELL SLICE_GRT_BUFFER_CELL,$(if $($(v)),,$(error route.mk: $(v) is not set)))
export SLICE_GRT_SLEW_MARGIN SLICE_GRT_CAP_MARGIN SLICE_GRT_REPEATER_LENGTH SLICE_GRT_REPEATER_CELL SLICE_GRT_BUFFER_CELL
