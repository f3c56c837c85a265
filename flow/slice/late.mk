# Slice partition flow settings from the clock tree on
# The earlier stages read config.mk alone, so that a change here reruns only the later stages.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Both corners from here on: setup at the slow one, hold at the fast one. The banks have a typical
# view only, which serves both, under the SDC's doubled derate.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree: BUFx12 on M5, the banks on the register tree, repair after the constraints are read
# again on the built tree (their port budgets count from its mean arrival)
# Clusters of 20 sinks within 30 um: 86 ps of register skew at SS against 111 with the defaults,
# and 70 ps less insertion delay. Buffers every 25 um along the tree's segments, and at branch ends
# 15 um or more away: the gated trees' branch points fall inside the banks and are pushed out to the
# channels between them, up to 70 um from their leaves, and those nets then detour around the banks
# in global routing (one of the keep stage's, 124 um long as placed, took 230 um). On slice run 11's
# placement, judged on the global routes before their repair: hold -80.1 ps against -102.1 ps,
# setup -50.0 ps against -73.1 ps, and 1,330 hold buffers from the tree stage against 3,872.
# CTS_ARGS replaces the flow's CTS_BUF_LIST and CTS_CLUSTER_* settings, which it repeats as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -distance_between_buffers 25 -branching_point_buffers_distance 15
export PRE_CTS_TCL            = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_FUNC_SDC         = $(PROJECT_ROOT)/flow/sdc/sgu_slice_func.sdc
# ps; hold inside the block is 4 to 6 ps worse in flat timing than in the block alone
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 8

# Routing on M2 to M6; the banks' fill is empty
export GDS_ALLOW_EMPTY = fakeram.*
