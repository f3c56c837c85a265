# Slice partition flow settings from the clock tree on
# The earlier stages read config.mk alone, so that a change here reruns only the later stages.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Both corners from here on: setup at the slow one, hold at the fast one. The banks have a typical
# view only, which serves both, under the SDC's doubled derate.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree: a placed trunk from the clock pin, with the tree builder growing one tree under each
# tile of the free area (cts_pre.tcl), and the early tiles padded to the latest after it (cts_post.tcl)
# The tree builder's own tree over each gated net put its branch points inside the bank row and
# took 430 to 549 ps at SS on slice run 12, with the ungated registers padded 260 ps to meet it.
# Each tile's tree has at most a few levels, so clusters of 30 sinks within 40 um and buffers 100 um
# apart keep its depth at two or three. CTS_ARGS replaces the flow's CTS_BUF_LIST and CTS_CLUSTER_*
# settings, which it repeats as flags; the hook adds the tiles' nets to it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -distance_between_buffers 100 -branching_point_buffers_distance 50
export PRE_CTS_TCL            = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_FUNC_SDC         = $(PROJECT_ROOT)/flow/sdc/sgu_slice_func.sdc
# ps; hold inside the block is 4 to 6 ps worse in flat timing than in the block alone
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 8

# Routing on M2 to M6; the banks' fill is empty
export GDS_ALLOW_EMPTY = fakeram.*
