# sgu_top flow settings from detailed routing on
# The earlier stages read late.mk alone, so that a change here reruns only routing and after.

include $(dir $(lastword $(MAKEFILE_LIST)))late.mk

# The slices' layout joins the top's GDS; the register files have no layout of their own
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/slice/results/asap7/sgu_slice/base/6_final.gds

# Give M8 and M9 the extraction rules' resistance before the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl

# No antenna repair: the kit has no antenna rules
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Route to convergence, with a violation report after every iteration so that the first one
# can be mapped by place while the router goes on (scripts/route_violations.py)
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1
