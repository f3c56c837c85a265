# sgu_top flow settings from the clock tree on
# The earlier stages read config.mk alone, so that a change here reruns only the later stages.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Both corners from here on: setup at the slow one, hold at the fast one. The register files have
# a typical view only, which serves both under the SDC's doubled derate.
SLICE_FAST_LIB ?= $(dir $(SLICE_LIB))sgu_slice_ff.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out $(SLICE_LIB),$(ADDITIONAL_LIBS)) $(SLICE_FAST_LIB)

# The slice's clock latency, measured on its clocked database beside its views
export TOP_SLICE_LATENCY_SLOW = $(dir $(SLICE_LIB))sgu_slice_latency_ss.txt
export TOP_SLICE_LATENCY_FAST = $(dir $(SLICE_LIB))sgu_slice_latency_ff.txt

# Clock tree: a placed trunk in the corridor, a tree on M5 below its root, the register files on
# the register tree, and the slices' taps trimmed to the top's mean arrival. SLVT buffers throughout,
# since the trunk alone takes about 300 ps from the port at the south-east corner to the top region.
# The tree's nets get no non-default rule. With the builder's default, the upper half of every
# level carried double spacing, and on top run 14 half of the 256 slot clock nets had it; 2,140 of
# the 8,944 routing violations in the slot registers' bins named one of those nets.
# CTS_ARGS replaces the flow's CTS_BUF_LIST and CTS_CLUSTER_* settings, which it repeats as flags.
# Leaf clusters of 30 sinks over 80 um left 34 clock pins at up to 67.7 ps of slew at TT on top
# run 18, against 60 ps: 24 sinks over 60 um take about a quarter off each leaf net's load.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 \
  -sink_clustering_max_diameter 60 -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
  -apply_ndr none
export TOP_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_SL
# A trunk buffer below each slice's clock pin and none between. Stages of 80 um took 38 to 39 ps
# each on top run 18, 0.5 ps/um over the 640 um to the top's root, and the buffer's own delay was
# about half of each: stages of one slice pitch (160.4 um) on double-width wire take half the buffers.
export TOP_TRUNK_SPAN         = 170
export TOP_TAP_BUFFER         = BUFx4_ASAP7_75t_SL
export TOP_PAD_STEP           = 15
# The register files' clock buffers take the cell that the ECO's pad trim gave all 18 of them on
# top run 29, so that the tree stage places, repairs and routes them as they end
export TOP_FILE_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_SL
# The tree's nodes whose loads see more than this at the slow corner, on the placement estimate,
# are sized up or split (clock_tree_slew.tcl)
export TOP_TREE_SLEW          = 60
export TOP_TREE_SLEW_SCENE    = slow
export TOP_TREE_BUFFER        = BUFx16f_ASAP7_75t_SL
# A register on a node that drives other tree buffers, farther than this (um) from it, gets a
# buffer of its own (clock_tree_slew.tcl)
export TOP_TREE_SINK_REACH    = 60
export TOP_TREE_SINK_BUFFER   = BUFx4_ASAP7_75t_SL
# A register file whose clock comes later than the top's mean by more than this (ps, slow corner,
# placement estimate) is fed one level up the tree (clock_files_balance in clock_trunk.tcl)
export TOP_FILE_CLOCK_LATE    = 15
# A node's loads whose clock comes more than this (ps, slow corner, placement estimate) after its
# earliest load's go to a buffer of their own where that brings the top's latest sink nearer the
# top's mean (clock_tree_groups.tcl)
export TOP_TREE_GROUP_SPREAD  = 15
export TOP_TREE_GROUP_SLEW_ROOM = 5
export TOP_TREE_GROUP_SLOW_ROOM = 6
export TOP_TREE_GROUP_PASSES  = 3
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl

# Repair after the constraints are read again on the built tree, since port budgets count from
# its mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FUNC_SDC           = $(PROJECT_DIR)/flow/sdc/sgu_top_func.sdc
export SETUP_SLACK_MARGIN     = 5
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone
export HOLD_SLACK_MARGIN      = 8
export TOP_HOLD_REPAIR        = 1

# The hooks report what the flow's metrics would, in less time
export SKIP_REPORT_METRICS    = 1

# Global routing, judged on the tree stage's repair, with a lighter derate; the last overflow is
# left to detailed routing
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/global_route_pre.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/global_route.tcl

# No antenna repair: the kit has no antenna rules, and with overflow left by global routing the
# repair's reroute clears the global routes
export SKIP_ANTENNA_REPAIR     = 1
