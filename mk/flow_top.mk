# Top flow through global placement

TOP_WORK ?= $(abspath $(BUILD))/top
TOP_RTL ?= $(CURDIR)/rtl/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sgu_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/sgu_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_ABSTRACT = $(TOP_WORK)/abstract
TOP_CONFIG = $(CURDIR)/flow/top/config.mk

# Keep DFFHQx4 out: it has no scan twin. The platform overwrites the list, so it goes on the command line.
# Synthesis also keeps the scan flops out. The floorplan swaps them in, and repair may size them later.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) SDF*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) TOP_RTL=$(TOP_RTL) \
	SLICE_LEF=$(TOP_ABSTRACT)/sgu_slice.lef SLICE_LIB=$(TOP_ABSTRACT)/sgu_slice_ss.lib \
	NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_RTL_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard $(TOP_RTL)/*.sv))
TOP_CHECK_SDC = $(CURDIR)/flow/sdc/sgu_top_shift.sdc $(CURDIR)/flow/sdc/sgu_top_func.sdc

# Write a stamp holding the hash of the named files and settings. It is rewritten
# only when the hash changes, so a stage reruns on a change of content, never of date.
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: $(notdir $@) changed"; fi
endef

.PHONY: top-abstract top-synth top-floorplan top-place top-early top-ir top-image FORCE
FORCE:

# Slice views for the top's implementation, synthesis to routing: from the slice's tree database,
# else its placed database or floorplan, else the earliest abstract from the slice's pin plan and
# budgets. The tree database stays as it is while the slice is routed, so the top can be built
# beside it; its abstract already blocks M1 to M6 over the whole slice, as the final one does.
# The top's ECO, final report and sign-off read the views of the slice's final database instead.
TOP_SLICE_DATABASES = $(CURDIR)/build/slice/results/asap7/sgu_slice/base
TOP_SLICE_SOURCE = $(firstword $(wildcard $(TOP_SLICE_DATABASES)/4_cts.odb $(TOP_SLICE_DATABASES)/3_5_place_dp.odb $(TOP_SLICE_DATABASES)/2_floorplan.odb))
TOP_SLICE_SPEF =
TOP_SLICE_SDC = $(CURDIR)/flow/sdc/sgu_slice_func.sdc
TOP_VIEWS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK)/views SLICE_LEF= SLICE_LIB= NUM_CORES=4 run \
	RUN_SCRIPT=$(CURDIR)/flow/top/slice_views.tcl VIEW_ODB=$(TOP_SLICE_SOURCE) \
	VIEW_SDC=$(TOP_SLICE_SDC) VIEW_SPEF=$(TOP_SLICE_SPEF) VIEW_DIR=$(TOP_ABSTRACT)

$(TOP_STAMPS)/abstract: FORCE
	$(call top_stamp,$(if $(TOP_SLICE_SOURCE),flow/top/slice_views.tcl $(TOP_SLICE_SOURCE) $(TOP_SLICE_SPEF) $(TOP_SLICE_SDC),flow/top/slice_abstract.tcl),views ss ff tt)

$(TOP_ABSTRACT)/sgu_slice.lef: $(TOP_STAMPS)/abstract
	rm -rf $(TOP_ABSTRACT)
	mkdir -p $(TOP_ABSTRACT)
ifneq ($(TOP_SLICE_SOURCE),)
	$(TOP_VIEWS) CORNER=WC VIEW_CORNER=ss RUN_LOG_NAME_STEM=slice_views_ss
	$(TOP_VIEWS) CORNER=BC VIEW_CORNER=ff RUN_LOG_NAME_STEM=slice_views_ff
	$(TOP_VIEWS) CORNER=TC VIEW_CORNER=tt RUN_LOG_NAME_STEM=slice_views_tt
else
	tclsh flow/top/slice_abstract.tcl $(TOP_ABSTRACT)
endif

top-abstract: $(TOP_ABSTRACT)/sgu_slice.lef

# Synthesis
$(TOP_STAMPS)/synth: $(TOP_ABSTRACT)/sgu_slice.lef FORCE
	$(call top_stamp,$(TOP_RTL_FILES) $(TOP_CONFIG) flow/sdc/sgu_top_func.sdc $(TOP_STAMPS)/abstract,$(TOP_SYNTH_DONT_USE))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	@grep -A40 "=== sgu_top ===" $(TOP_REPORTS)/synth_stat.txt | grep -m1 -i "cells"

top-synth: $(TOP_RESULTS)/1_synth.odb

# Floorplan, macros, taps and power grid
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/synth $(addprefix flow/top/,outline.tcl floorplan.tcl slice_row.tcl macros.tcl pdn.tcl) flow/common/scan_replace.tcl,$(TOP_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement through detailed placement, which ends on the placement check
$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/floorplan flow/top/pins.tcl flow/top/global_place.tcl flow/top/detail_place.tcl flow/top/place_check.tcl flow/common/check_placed.tcl flow/common/scan_stitch_domains.tcl $(TOP_CHECK_SDC))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) CHECK_SDC_FILES="$(TOP_CHECK_SDC)" do-place

top-place: $(TOP_RESULTS)/3_place.odb

# Early sign-off of constraints and taps on the placed top
$(TOP_STAMPS)/early: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/place signoff/sgu_top.toml signoff/sgu_top.limits.toml $(TOP_CHECK_SDC))

$(TOP_WORK)/early.pass: $(TOP_STAMPS)/early
	rm -f $@
	signoff run signoff/sgu_top.toml -D slice_views=build/top/abstract --early $(TOP_RESULTS)/3_place.odb
	touch $@

top-early: $(TOP_WORK)/early.pass

# Static IR drop of the floorplan's grid, with the cells where placement put them
$(TOP_STAMPS)/ir: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/place flow/top/ir.tcl)

$(TOP_WORK)/ir.rpt: $(TOP_STAMPS)/ir
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/ir.tcl RUN_LOG_NAME_STEM=ir \
		IR_ODB=$(TOP_RESULTS)/3_place.odb IR_SDC=$(TOP_RESULTS)/3_place.sdc IR_REPORT=$@
	test -s $@

top-ir: $(TOP_WORK)/ir.rpt

# Layout picture of the placed top
$(TOP_STAMPS)/image: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/place flow/top/image.tcl)

$(TOP_WORK)/sgu_top_place.png: $(TOP_STAMPS)/image
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_FILE=$@ \
		openroad -gui -no_init -threads 4 flow/top/image.tcl
	test -s $@

top-image: $(TOP_WORK)/sgu_top_place.png

# Scan chains of the placed top, traced from each scan output back to its scan input
TOP_SCAN_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/scan_check.tcl

.PHONY: top-scan-check top-scan-fault
top-scan-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_SCAN_RUN) RUN_LOG_NAME_STEM=scan_check SCAN_ODB=$(TOP_RESULTS)/3_place.odb

# Show that the chain check fails on damaged chains
top-scan-fault: $(TOP_RESULTS)/3_place.odb
	FAULT_IN=$(TOP_RESULTS)/3_place.odb FAULT_OUT=$(TOP_WORK)/scan_fault.odb \
		openroad -no_init -exit -threads 1 tests/cases/scan_chain_fault.tcl
	@if $(TOP_SCAN_RUN) RUN_LOG_NAME_STEM=scan_fault SCAN_ODB=$(TOP_WORK)/scan_fault.odb > $(TOP_WORK)/scan_fault.txt 2>&1; then \
	  echo "scan: FAIL, the check passed damaged chains"; exit 1; \
	fi
	@grep -q 'ends on u_fault_sync.stage1, the first stage of a synchronizer' $(TOP_WORK)/scan_fault.txt || { echo "scan: FAIL, chain end not found"; exit 1; }
	@grep -q "is clocked from 'clk', not pclk" $(TOP_WORK)/scan_fault.txt || { echo "scan: FAIL, wrong clock not found"; exit 1; }
	@grep -q 'does not take scan_en on SE' $(TOP_WORK)/scan_fault.txt || { echo "scan: FAIL, open clock gate enable not found"; exit 1; }
	@echo "scan: the check fails on the damaged chains, as it must"

# Slice views from the slice's routed database and its extracted parasitics, for the top's tree and
# routing. The views carry the slice's own tree as its clock tree paths, which the taps allow for.
# Top run 21 balanced its taps on the slice's tree-stage views (slice run 14's 4_cts.odb), whose
# estimated latency differs from the routed slice's: flat, the slices' registers then spread from
# 537.6 to 676.0 ps at SS. So the tree waits for the routed slice.
TOP_SLICE_CLOCKED ?= $(TOP_SLICE_DATABASES)/6_final.odb
TOP_SLICE_CLOCKED_SPEF ?= $(TOP_SLICE_DATABASES)/6_final.spef
TOP_CLOCKED_ABSTRACT = $(TOP_WORK)/abstract-clocked
TOP_CLOCKED_VIEWS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK)/views SLICE_LEF= SLICE_LIB= NUM_CORES=4 run \
	RUN_SCRIPT=$(CURDIR)/flow/top/slice_views_clocked.tcl VIEW_ODB=$(TOP_SLICE_CLOCKED) \
	VIEW_SDC=$(TOP_SLICE_SDC) VIEW_SPEF=$(TOP_SLICE_CLOCKED_SPEF) VIEW_DIR=$(TOP_CLOCKED_ABSTRACT)

$(TOP_STAMPS)/abstract-clocked: FORCE
	$(call top_stamp,flow/top/slice_views.tcl flow/top/slice_views_clocked.tcl flow/top/clock_arrival.tcl $(TOP_SLICE_CLOCKED) $(TOP_SLICE_CLOCKED_SPEF) $(TOP_SLICE_SDC),views ss ff)

$(TOP_CLOCKED_ABSTRACT)/sgu_slice_ss.lib: $(TOP_STAMPS)/abstract-clocked
	rm -rf $(TOP_CLOCKED_ABSTRACT)
	mkdir -p $(TOP_CLOCKED_ABSTRACT)
	$(TOP_CLOCKED_VIEWS) CORNER=WC VIEW_CORNER=ss RUN_LOG_NAME_STEM=slice_views_clocked_ss
	$(TOP_CLOCKED_VIEWS) CORNER=BC VIEW_CORNER=ff RUN_LOG_NAME_STEM=slice_views_clocked_ff

# Slice views from the slice's final database and its extracted parasitics, one corner a session,
# for the top's ECO, its final report and sign-off, with the slice's clock latency at each corner
# for the ECO's pad trim (flow/top/eco_clock_pads.tcl)
TOP_SLICE_FINAL = $(TOP_SLICE_DATABASES)/6_final.odb
TOP_SLICE_FINAL_SPEF = $(TOP_SLICE_DATABASES)/6_final.spef
TOP_FINAL_ABSTRACT = $(TOP_WORK)/abstract-final
TOP_FINAL_VIEWS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK)/views SLICE_LEF= SLICE_LIB= NUM_CORES=4 run \
	RUN_SCRIPT=$(CURDIR)/flow/top/slice_views_clocked.tcl VIEW_ODB=$(TOP_SLICE_FINAL) \
	VIEW_SDC=$(TOP_SLICE_SDC) VIEW_SPEF=$(TOP_SLICE_FINAL_SPEF) VIEW_DIR=$(TOP_FINAL_ABSTRACT)

.PHONY: top-final-views
$(TOP_STAMPS)/abstract-final: FORCE
	@test -f $(TOP_SLICE_FINAL) -a -f $(TOP_SLICE_FINAL_SPEF) || { echo "top: the slice's final database and parasitics are missing: make slice-final"; exit 1; }
	$(call top_stamp,flow/top/slice_views.tcl flow/top/slice_views_clocked.tcl flow/top/clock_arrival.tcl $(TOP_SLICE_FINAL) $(TOP_SLICE_FINAL_SPEF) $(TOP_SLICE_SDC),views ss ff tt)

$(TOP_FINAL_ABSTRACT)/sgu_slice.lef: $(TOP_STAMPS)/abstract-final
	rm -rf $(TOP_FINAL_ABSTRACT)
	mkdir -p $(TOP_FINAL_ABSTRACT)
	$(TOP_FINAL_VIEWS) CORNER=WC VIEW_CORNER=ss RUN_LOG_NAME_STEM=slice_views_final_ss
	$(TOP_FINAL_VIEWS) CORNER=BC VIEW_CORNER=ff RUN_LOG_NAME_STEM=slice_views_final_ff
	$(TOP_FINAL_VIEWS) CORNER=TC VIEW_CORNER=tt RUN_LOG_NAME_STEM=slice_views_final_tt

top-final-views: $(TOP_FINAL_ABSTRACT)/sgu_slice.lef

# Clock tree and global routing
# These stages read late.mk, which includes config.mk and adds both corners and the tree's settings.
# They free the HB delay cells for hold repair, as the slice's do.
TOP_LATE_DONT_USE = *x1p*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* $(addsuffix _ASAP7*,$(SLICE_XP_CELLS))
TOP_LATE_ORFS = $(TOP_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/late.mk \
	SLICE_LIB=$(TOP_CLOCKED_ABSTRACT)/sgu_slice_ss.lib DONT_USE_CELLS="$(TOP_LATE_DONT_USE)"

.PHONY: top-cts top-grt
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb $(TOP_CLOCKED_ABSTRACT)/sgu_slice_ss.lib FORCE
	$(call top_stamp,$(TOP_STAMPS)/place $(TOP_STAMPS)/abstract-clocked flow/top/late.mk \
		$(addprefix flow/top/,cts_pre.tcl cts_post.tcl clock_trunk.tcl clock_arrival.tcl clock_tree_slew.tcl clock_tree_groups.tcl) \
		$(addprefix flow/common/,macro_clock.tcl eco_clock_slew.tcl eco_slew.tcl eco_strap_move.tcl) flow/sdc/sgu_top_func.sdc,$(TOP_LATE_DONT_USE))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_LATE_ORFS) clean_cts
	$(TOP_LATE_ORFS) do-4_1_cts do-4_cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# Global routing only, with the timing and the clock reported on its estimate
$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/cts flow/top/global_route_pre.tcl flow/common/global_route_skip_incremental.tcl flow/top/global_route.tcl \
		flow/common/global_route_repair.tcl)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(TOP_LATE_ORFS) do-5_1_grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing, fill and GDS. The thread count is pinned, since a run repeats exactly only at a
# fixed count; top runs 21 to 23 ran at 8.
TOP_ROUTE_THREADS ?= 8
TOP_ROUTE_ORFS = $(TOP_LATE_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/route.mk NUM_CORES=$(TOP_ROUTE_THREADS)

.PHONY: top-route top-eco top-final
$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/grt flow/top/route.mk)

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/route
	$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell

top-route: $(TOP_RESULTS)/5_3_fillcell.odb

# Timing ECO on the routed database, on extracted wires and the slice's final views. It reads
# 5_3_fillcell.odb and writes 5_route.odb, and leaves scan_en's setup to the shift mode as the tree
# stage does. The top's ECO repairs setup by threshold swaps alone (ECO_MODE=vt), which leave
# placement and wires as they are: a full ECO reroutes every net, since the detailed router has no
# incremental mode (an hour and a half on the slice), and so it also leaves hold unrepaired.
# TOP_ECO_HOLD_GUARD=1 swaps back every swapped cell on a path that misses hold. On top run 14 it
# undid 58 of the 323 swaps: hold went from -85.1 to -34.2 ps at FF and setup from -25.5 to -124.9
# ps at SS (runs/top-08-recorded-signoff.rst), so it stays off.
TOP_ECO_HOLD_GUARD ?= 0
TOP_ECO_ARGS = ECO_SDC=$(CURDIR)/flow/sdc/sgu_top_func.sdc ECO_LAYER_ADJUSTMENT='M2-M7 0.10' \
	ECO_SETUP_FREE_FROM=scan_en ECO_MODE=vt$(if $(filter 1,$(TOP_ECO_HOLD_GUARD)), ECO_HOLD_GUARD=1)

TOP_FINAL_ORFS = $(TOP_ROUTE_ORFS) SLICE_LIB=$(TOP_FINAL_ABSTRACT)/sgu_slice_ss.lib

# The hold ECO then repairs hold on the swapped database at all three corners with hold buffers and
# delay cells, and routes only the nets that it touches, as the slice's does (flow/common/eco_hold.tcl).
# TOP_ECO_HOLD=0 leaves it out. After repair_design, the net-by-net slew repair (eco_slew.tcl) mends
# what it leaves: top run 23 ended with 8 pins over the slew limit at SS once routed. The clock
# buffers whose sinks' slew exceeds 55 ps at the typical corner are then sized up (eco_clock_slew.tcl):
# top run 23 had 10 capture registers of u_scoreboard at 66.5 ps against sign-off's 60 ps.
TOP_ECO_HOLD ?= 1
# A few slow clock sinks left on a split net get a buffer of their own (eco_clock_slew.tcl)
TOP_ECO_CLOCK_ISOLATE ?= 0
TOP_ECO_HOLD_MARGIN ?= 10
# The hold repair asks this much more hold (ps) at the inputs that the top's registers capture than
# the constraints do, for the mean over both levels that flat timing counts from (flow/top/port_hold.tcl)
TOP_ECO_INPUT_HOLD ?= 10
TOP_ECO_HOLD_ON = $(filter 1,$(TOP_ECO_HOLD))
TOP_ECO_HOLD_ARGS = ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_REPAIR_DESIGN=1 ECO_SETUP_SIZING=1 ECO_SIZING_MARGIN=20 ECO_NEIGHBOUR_REACH=0.3 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R ECO_PORT_BUFFER_CELL=BUFx4_ASAP7_75t_R \
	ECO_BUFFERED_PORTS= ECO_SLICE_TYPICAL_LIB=$(TOP_FINAL_ABSTRACT)/sgu_slice_tt.lib \
	ECO_SLEW_REPAIR=1 ECO_SLEW_MARGIN=10 ECO_SLEW_SETUP_ROOM=40 ECO_SLEW_SPLIT_GROUP=20 ECO_SLEW_SPLIT_LENGTH=0 ECO_SLEW_SPLIT_ROOM=10 ECO_SLEW_BUFFER_CELL=BUFx12f_ASAP7_75t_R \
	ECO_SLEW_LIMIT=320 ECO_CLOCK_SLEW=55 ECO_CLOCK_SLEW_SCENE=typical ECO_CLOCK_SLEW_MODE=split ECO_CLOCK_ISOLATE=$(TOP_ECO_CLOCK_ISOLATE) \
	$(if $(filter 1,$(TOP_ECO_CLOCK_PADS)),ECO_CLOCK_PADS=$(CURDIR)/flow/top/eco_clock_pads.tcl ECO_CLOCK_PADS_TOLERANCE=2 ECO_CLOCK_PADS_BIAS=4 ECO_CLOCK_FILE_CELL=BUFx12f_ASAP7_75t_SL ECO_CLOCK_FILE_SETUP=15) \
	TOP_SLICE_LATENCY_FINAL=$(TOP_FINAL_ABSTRACT)/sgu_slice_latency_ss.txt ECO_SDC_REPAIR=$(CURDIR)/flow/top/port_hold.tcl \
	TOP_INPUT_HOLD_OFFSET=$(TOP_ECO_INPUT_HOLD)
TOP_ECO_HOLD_INPUTS = $(addprefix flow/common/,eco_hold_common.tcl eco_hold_extract.tcl eco_hold.tcl eco_slew.tcl eco_clock_slew.tcl eco_repeaters.tcl eco_strap_move.tcl \
	eco_hold_route.tcl eco_hold_route.sh eco_hold_report.tcl) \
	$(if $(filter 1,$(TOP_ECO_CLOCK_PADS)),flow/top/eco_clock_pads.tcl flow/top/clock_arrival.tcl) flow/top/port_hold.tcl
# Ahead of the hold repair, the slices' tap pads are trimmed on the extracted trunk (flow/top/eco_clock_pads.tcl):
# the tree stage pads on placement estimates, and routed, slices 1 to 3 came out 19, 55 and 72 ps later
# than the top's registers at SS (top run 27, flat).
TOP_ECO_CLOCK_PADS ?= 1

# Routing attempts for a hold ECO, each after a DRT-1231 stop (flow/common/eco_hold_route.sh)
ECO_ROUTE_ATTEMPTS ?= 6
TOP_ECO_HOLD_RUN = $(TOP_FINAL_ORFS) $(TOP_ECO_ARGS) $(TOP_ECO_HOLD_ARGS) run

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_FINAL_ABSTRACT)/sgu_slice.lef FORCE
	$(call top_stamp,$(TOP_STAMPS)/route $(TOP_STAMPS)/abstract-final flow/common/eco_timing.tcl flow/common/eco_common.tcl flow/common/eco_apply.tcl flow/sdc/sgu_top_func.sdc $(if $(TOP_ECO_HOLD_ON),$(TOP_ECO_HOLD_INPUTS)),$(TOP_ECO_ARGS) $(if $(TOP_ECO_HOLD_ON),$(TOP_ECO_HOLD_ARGS)))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco
	rm -f $(TOP_RESULTS)/5_4_eco_swaps.txt
	$(TOP_FINAL_ORFS) $(TOP_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl \
		RUN_LOG_NAME_STEM=5_4_eco
	$(TOP_FINAL_ORFS) $(TOP_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_5_eco_apply
	$(if $(TOP_ECO_HOLD_ON),cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_eco_swapped.odb)
	$(if $(TOP_ECO_HOLD_ON),cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_5_eco_swapped.sdc)
	$(if $(TOP_ECO_HOLD_ON),$(TOP_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_extract.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_hold_extract)
	$(if $(TOP_ECO_HOLD_ON),$(TOP_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_hold)
	$(if $(TOP_ECO_HOLD_ON),$(TOP_ECO_HOLD_ROUTE))
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_8_eco_held.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_8_eco_held.sdc

# The hold ECO's routing and report alone, from its placed database (5_6_eco_hold_placed.odb)
TOP_ECO_HOLD_ROUTE = flow/common/eco_hold_route.sh $(TOP_WORK)/logs/asap7/sgu_top/base/5_7_eco_hold_route.log \
		$(TOP_RESULTS)/5_7_eco_hold_retouch.txt $(ECO_ROUTE_ATTEMPTS) \
		$(TOP_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_route.tcl RUN_LOG_NAME_STEM=5_7_eco_hold_route && \
	$(TOP_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_report.tcl RUN_LOG_NAME_STEM=5_8_eco_hold_report
.PHONY: top-eco-hold-route
top-eco-hold-route:
	$(TOP_ECO_HOLD_ROUTE)

# The hold ECO's repair session alone, from the swapped database and its extraction
# (5_5_eco_swapped.odb, 5_6_eco_hold_before.spef); top-eco-hold-route then routes its result
.PHONY: top-eco-hold-repair
top-eco-hold-repair:
	$(TOP_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold

top-eco: $(TOP_RESULTS)/5_route.odb

# Threshold touch-up on the hold ECO's routed database (flow/common/eco_touch.tcl): setup paths under
# 5 ps at SS on its own extraction get faster thresholds where hold allows, then hold paths under
# 10 ps slower ones where setup allows, with no cell moved and no wire changed; the swaps are applied
# to 5_8_eco_held.odb, which the ECO's recipe keeps, and the result is 5_route.odb again.
# TOP_ECO_TOUCH=0 leaves the hold ECO's database as it is.
# Both steps judge hold with the input hold that flow/top/port_hold.tcl asks for the flat timing
# over both levels, as the hold ECO does, so that a faster threshold cannot spend it.
TOP_ECO_TOUCH ?= 1
TOP_ECO_TOUCH_ARGS = ECO_TOUCH_MARGIN=5 ECO_TOUCH_HOLD_TARGET=10
TOP_ECO_TOUCH_RUN = $(TOP_FINAL_ORFS) $(TOP_ECO_ARGS) $(TOP_ECO_HOLD_ARGS) $(TOP_ECO_TOUCH_ARGS) run

$(TOP_STAMPS)/touch: $(TOP_RESULTS)/5_route.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/eco $(if $(filter 1,$(TOP_ECO_TOUCH)),$(addprefix flow/common/,eco_touch.tcl eco_touch_apply.tcl eco_common.tcl eco_hold_common.tcl) flow/top/port_hold.tcl),$(TOP_ECO_TOUCH) $(TOP_ECO_TOUCH_ARGS))

$(TOP_RESULTS)/5_9_eco_touch.done: $(TOP_STAMPS)/touch
	test -f $(TOP_RESULTS)/5_8_eco_held.odb
	rm -f $@ $(TOP_RESULTS)/5_9_eco_touch_swaps.txt
	cp $(TOP_RESULTS)/5_8_eco_held.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_8_eco_held.sdc $(TOP_RESULTS)/5_route.sdc
	$(if $(filter 1,$(TOP_ECO_TOUCH)),$(TOP_ECO_TOUCH_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_touch.tcl \
		RUN_LOG_NAME_STEM=5_9_eco_touch)
	$(if $(filter 1,$(TOP_ECO_TOUCH)),$(TOP_ECO_TOUCH_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_touch_apply.tcl \
		RUN_LOG_NAME_STEM=5_9_eco_touch_apply)
	touch $@

.PHONY: top-eco-touch
top-eco-touch: $(TOP_RESULTS)/5_9_eco_touch.done

# Routing repair on the touched-up database (flow/common/eco_route_repair.tcl): each net listed in
# flow/top/route_repair.txt is routed again with a box blocked on one layer, where sign-off's routing
# check found a fault that the router's own check passed. The router may move wires near it to
# clear what it finds there. TOP_ROUTE_REPAIR= (empty) leaves it out.
TOP_ROUTE_REPAIR ?= $(CURDIR)/flow/top/route_repair.txt

$(TOP_STAMPS)/repair: $(TOP_RESULTS)/5_9_eco_touch.done FORCE
	$(call top_stamp,$(TOP_STAMPS)/touch flow/common/eco_route_repair.tcl $(TOP_ROUTE_REPAIR),$(notdir $(TOP_ROUTE_REPAIR)))

$(TOP_RESULTS)/5_9_route_repair.done: $(TOP_STAMPS)/repair
	rm -f $@
	$(if $(TOP_ROUTE_REPAIR),$(TOP_FINAL_ORFS) ECO_ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_route_repair.tcl RUN_LOG_NAME_STEM=5_9_route_repair)
	touch $@

.PHONY: top-route-repair
top-route-repair: $(TOP_RESULTS)/5_9_route_repair.done

$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_9_route_repair.done FORCE
	$(call top_stamp,$(TOP_STAMPS)/repair flow/top/final_pre.tcl)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final
	$(TOP_FINAL_ORFS) clean_finish
	$(TOP_FINAL_ORFS) do-finish do-gds

top-final: $(TOP_RESULTS)/6_final.gds

# The README's picture of the routed top, from the flow's own final routing picture
.PHONY: top-routed-picture
top-routed-picture: $(TOP_RESULTS)/6_final.gds
	convert $(TOP_REPORTS)/final_routing.webp.png -resize 1600x -colors 64 doc/images/sgu_top_routed.png

# Close-up of the south-east corner: clk on M5 between the supply straps (scripts/corner_picture.py)
.PHONY: top-clock-pin-picture
top-clock-pin-picture: $(TOP_RESULTS)/6_final.gds
	klayout -zz -r scripts/corner_picture.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	  -rd box=735.9,-0.1,737.3,1.0 -rd out=$(CURDIR)/doc/images/sgu_top_clock_pin.png
