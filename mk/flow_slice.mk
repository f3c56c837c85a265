# Slice partition flow

SLICE_BUILD   := build/slice
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/sgu_slice/base

# The platform sets DONT_USE_CELLS, so only make's command line can add DFFHQx4, which has no scan twin
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Map to LVT and RVT only in synthesis and leave SLVT to timing repair, which swaps it in by slack
# ABC maps for delay and took SLVT for 46% of the cells, over the specification's 35%.
SLICE_SYNTH_DONT_USE := $(SLICE_DONT_USE) *_ASAP7_75t_SL

# The slice RTL, package first; a frozen copy can be named on the command line
SLICE_RTL ?= $(wildcard rtl/slice/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv))

# Threads, pinned so that runs repeat exactly; a trial beside another run may set fewer
SLICE_THREADS      ?= 6
SLICE_LATE_THREADS ?= 8

SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
  PROJECT_ROOT=$(CURDIR) \
  SLICE_RTL='$(abspath $(SLICE_RTL))' \
  WORK_HOME=$(CURDIR)/$(SLICE_BUILD) \
  NUM_CORES=$(SLICE_THREADS) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

# Stage inputs
SLICE_SYNTH_INPUTS = flow/slice/config.mk flow/sdc/sgu_slice_func.sdc \
  $(SLICE_RTL) rtl/common/sgu_clock_gate.sv rtl/common/sgu_reset_sync.sv \
  rtl/common/sgu_sync.sv rtl/common/sgu_sram_256x128.sv
SLICE_FLOORPLAN_INPUTS = flow/slice/floorplan.tcl flow/slice/outline.tcl flow/slice/macros.tcl \
  flow/slice/pdn.tcl flow/slice/pins.tcl flow/common/scan_replace.tcl
SLICE_PLACE_INPUTS = flow/slice/global_place.tcl flow/slice/detail_place.tcl \
  flow/common/scan_stitch.tcl flow/common/check_placed.tcl flow/sdc/sgu_slice_shift.sdc
SLICE_EARLY_INPUTS = signoff/sgu_slice.toml flow/sdc/sgu_slice_func.sdc flow/sdc/sgu_slice_shift.sdc
SLICE_SYNTH_SETTINGS = $(SLICE_SYNTH_DONT_USE)
SLICE_FLOORPLAN_SETTINGS = $(SLICE_DONT_USE)
SLICE_PLACE_SETTINGS = $(SLICE_PLACE_STAGE)

# Placement runs through detailed placement; SLICE_PLACE_STAGE=3_3_place_gp stops after global placement
SLICE_PLACE_STAGE ?= 3_5_place_dp
SLICE_PLACE_STEPS = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
  $(if $(filter 3_5_place_dp,$(SLICE_PLACE_STAGE)),3_4_place_resized 3_5_place_dp)

# Fingerprint each stage's inputs; the file changes only with their content, so make reruns on content
# The stages run through ORFS's do- targets, which ignore its own file dates.
$(SLICE_BUILD)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLICE_$(call slice_upper,$*)_INPUTS) > $@.new
	@echo "settings: $(SLICE_$(call slice_upper,$*)_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "slice: $* inputs changed"; fi

slice_upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: FORCE slice-synth slice-floorplan slice-place slice-early
FORCE:

slice-synth: $(SLICE_BUILD)/synth.done
$(SLICE_BUILD)/synth.done: $(SLICE_BUILD)/synth.sha256
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) DONT_USE_CELLS='$(SLICE_SYNTH_DONT_USE)' synth
	touch $@

slice-floorplan: $(SLICE_BUILD)/floorplan.done
$(SLICE_BUILD)/floorplan.done: $(SLICE_BUILD)/synth.done $(SLICE_BUILD)/floorplan.sha256
	$(SLICE_ORFS) clean_floorplan
	$(SLICE_ORFS) do-floorplan
	touch $@

slice-place: $(SLICE_BUILD)/place.done
$(SLICE_BUILD)/place.done: $(SLICE_BUILD)/floorplan.done $(SLICE_BUILD)/place.sha256
	$(SLICE_ORFS) clean_place
	$(SLICE_ORFS) $(addprefix do-,$(SLICE_PLACE_STEPS))
	touch $@

# The integrator's configuration judges the placed database
slice-early: $(SLICE_BUILD)/early.done
$(SLICE_BUILD)/early.done: $(SLICE_BUILD)/place.done $(SLICE_BUILD)/early.sha256
	signoff run signoff/sgu_slice.toml --early $(SLICE_RESULTS)/$(SLICE_PLACE_STAGE).odb
	touch $@

# Layout picture of the placed slice
SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef)

.PHONY: slice-picture
slice-picture: $(SLICE_BUILD)/sgu_slice_placed.png
$(SLICE_BUILD)/sgu_slice_placed.png: $(SLICE_BUILD)/place.done flow/common/layout_picture.py
	$(SLICE_ORFS) $(SLICE_PLACE_STAGE).odb.def
	$(PYTHON_EXE) flow/common/layout_picture.py $@ $(SLICE_RESULTS)/$(SLICE_PLACE_STAGE).odb.def $(SLICE_LEFS)

# Clock tree, routing and GDS
# These stages read late.mk, which includes config.mk and adds both corners and the tree's settings.
# They also free the HB delay cells, which the platform's *xp* pattern bars, so that hold repair
# uses one delay cell where it would otherwise chain plain buffers. The other xp cells stay barred.
SLICE_XP_CELLS := A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 \
  AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 \
  AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 \
  NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 \
  O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 \
  OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 \
  OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5
SLICE_LATE_DONT_USE := *x1p*_ASAP7* DFFHQx4_ASAP7* $(addsuffix _ASAP7*,$(SLICE_XP_CELLS))
SLICE_LATE_ORFS = $(SLICE_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/slice/late.mk NUM_CORES=$(SLICE_LATE_THREADS) \
  DONT_USE_CELLS='$(SLICE_LATE_DONT_USE)'
# Slew repair on the global routes (flow/slice/global_route_slew.tcl): the SDC's limit less
# SLICE_GRT_SLEW_MARGIN percent, since the routed wires load their drivers more than the global
# routes' estimate; a net whose farthest load stands over SLICE_GRT_REPEATER_LENGTH um away gets a
# repeater halfway, another driver a buffer or a larger size
SLICE_GRT_SLEW_MARGIN     ?= 40
SLICE_GRT_CAP_MARGIN      ?= 20
SLICE_GRT_REPEATER_LENGTH ?= 70
SLICE_GRT_REPEATER_CELL   ?= BUFx6f_ASAP7_75t_R
SLICE_GRT_BUFFER_CELL     ?= BUFx12f_ASAP7_75t_R
SLICE_GRT_ARGS = SLICE_GRT_SLEW_MARGIN=$(SLICE_GRT_SLEW_MARGIN) SLICE_GRT_CAP_MARGIN=$(SLICE_GRT_CAP_MARGIN) \
  SLICE_GRT_REPEATER_LENGTH=$(SLICE_GRT_REPEATER_LENGTH) SLICE_GRT_REPEATER_CELL=$(SLICE_GRT_REPEATER_CELL) \
  SLICE_GRT_BUFFER_CELL=$(SLICE_GRT_BUFFER_CELL)
SLICE_ROUTE_ORFS = $(SLICE_LATE_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/slice/route.mk $(SLICE_GRT_ARGS)
SLICE_CTS_INPUTS = flow/slice/late.mk flow/slice/cts_pre.tcl flow/slice/cts_post.tcl \
  flow/slice/clock_trunk.tcl flow/common/eco_strap_move.tcl flow/sdc/sgu_slice_func.sdc
SLICE_ROUTE_INPUTS = flow/slice/late.mk flow/slice/route.mk flow/slice/global_route_pre.tcl \
  flow/slice/global_route_slew.tcl flow/common/eco_slew.tcl \
  flow/slice/global_route_post.tcl flow/common/global_route_repair.tcl
SLICE_ECO_INPUTS = flow/slice/late.mk flow/slice/route.mk flow/common/eco_timing.tcl flow/common/eco_common.tcl \
  flow/common/eco_apply.tcl flow/sdc/sgu_slice_func.sdc $(if $(SLICE_ECO_HOLD_ON),$(SLICE_ECO_HOLD_INPUTS))
SLICE_FINAL_INPUTS = flow/slice/late.mk flow/slice/route.mk
SLICE_CTS_SETTINGS = $(SLICE_LATE_DONT_USE)
SLICE_ROUTE_SETTINGS = $(SLICE_LATE_DONT_USE) $(SLICE_GRT_ARGS)
SLICE_ECO_SETTINGS = $(strip $(SLICE_LATE_DONT_USE) $(SLICE_ECO_ARGS) $(if $(SLICE_ECO_HOLD_ON),$(SLICE_ECO_HOLD_ARGS)))
SLICE_FINAL_SETTINGS = $(SLICE_LATE_DONT_USE)

# The ECO leaves scan_en's setup to the shift mode as the tree stage does, and swaps thresholds first
# (ECO_MODE=vt), which keeps placement and wires. The full mode, with hold buffers and rerouting,
# failed on slice run 10: its detailed routing of the repaired database began with 1,577,869
# violations and stopped on a connectivity check (signal 11).
SLICE_ECO_ARGS = ECO_SDC=$(CURDIR)/flow/sdc/sgu_slice_func.sdc ECO_LAYER_ADJUSTMENT='M2-M6 0.10' \
  ECO_SETUP_FREE_FROM=scan_en ECO_MODE=vt

# The hold ECO then repairs hold on the swapped database at all three corners, buffers the scan
# outputs, and reroutes only the nets that it touches. Its hold margin of 10 ps covers the 4 to 6 ps
# by which hold inside the block reads worse in flat timing, and the change of the rerouted wires.
# repair_design stays off (ECO_REPAIR_DESIGN=0, see flow/common/eco_hold.tcl).
# It runs in four sessions: extraction, repair, detailed routing, report. extract_parasitics rewrites
# the wires of every routed net, and a detailed routing that starts from such wires stood at about
# 670,000 violations at 30% of its first iteration, whether it ran in the extracting session or read
# a database written there. Only the first and last sessions extract, and neither writes a database.
# The routing runs again after a DRT-1231 stop (flow/common/eco_hold_route.sh). SLICE_ECO_HOLD=0
# leaves it out.
SLICE_ECO_HOLD ?= 1
# Slew repair at each miss's driver on the extracted wires (flow/common/eco_slew.tcl), ahead of the
# hold buffers. Slice run 17 left 263 pins over the slew limit at SS, among them a 38-load net that
# repair_design never visits. It stays off at the slice: on slice run 21 it sized 204 drivers, and
# the long nets among them were routed again with detours. bout_data[328], whose port buffer stands
# at the west edge 143 um from its port, went from 177 um (mostly M6) to 385 um (60 um on M3) and its
# slew from 335 to 1,052 ps; u_station/net4315 went from 179 to 275 um and put setup at -168.5 ps at
# SS. The ECO's count after routing was 126 slew misses. A long wire needs repeaters placed before
# routing, not a stronger driver (runs/slice-13-slew-sizing-detours.rst). Slice run 25 tried it again
# on slice run 24's database, which the global-route repair (flow/slice/global_route_slew.tcl) had
# brought to 25 misses: with the ECO's first repair_design ahead of it (it had stopped there with
# EST-0104, flow/common/eco_hold.tcl) it sized 23 drivers and buffered 8 nets, and a second pass
# after the hold repair (ECO_SLEW_AFTER_HOLD) split the far loads of three nets; the estimate then
# read no miss, but once routed among the kept wires setup was -119.9 ps at SS (the split buffer on
# scan_out[3] took a 55.8 fF input wire) and 14 pins missed (u_banks/data[437] 745 ps).
# It stays off (runs/slice-15-eco-slew-again.rst).
SLICE_ECO_SLEW ?= 0
# Its setup sizing stays off: on slice run 18 it took the ECO's estimate from -0.3 ps to +14.6 ps, and
# the rerouted wires left rst_n to rd_rvalid at -9.2 ps, against -0.1 ps on slice run 17 without it.
# That path crosses the slice from its south pin to its north pins on one 94 um wire, which the
# repeater stage (flow/common/eco_repeaters.tcl) splits: a repeater halfway on each net of a path
# under 10 ps of setup slack whose driver stands over 60 um from the path's next pin.
# The root buffers of the station's three tiles, in the west column where slice run 18's static drop
# on VSS peaked (0.407% at the root of tile west0, midway between two M5 VSS straps), are centred on
# the nearest VSS strap (flow/common/eco_strap_move.tcl) where SLICE_ECO_STRAP is 1. It stays off:
# on slice run 22 the move displaced a long net's driver in the station row (u_station/place4226, a
# BUFx2 whose net runs 105 um to u_keep), which cost 53 ps of setup at SS once rerouted. Slice run 23,
# the recorded one, ran with it off.
SLICE_ECO_STRAP ?= 0
SLICE_ECO_HOLD_ON = $(filter 1,$(SLICE_ECO_HOLD))
SLICE_ECO_HOLD_ARGS = ECO_HOLD_MARGIN=10 ECO_HOLD_AT_LOAD=20 ECO_REPAIR_DESIGN=0 ECO_SETUP_SIZING=0 ECO_SIZING_MARGIN=10 ECO_NEIGHBOUR_REACH=0.3 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
  ECO_PORT_BUFFER_CELL=BUFx4_ASAP7_75t_R ECO_BUFFERED_PORTS='scan_out[*]' \
  ECO_SLEW_REPAIR=$(SLICE_ECO_SLEW) ECO_SLEW_AFTER_HOLD=$(SLICE_ECO_SLEW) ECO_SLEW_MARGIN=10 ECO_SLEW_SETUP_ROOM=40 ECO_SLEW_SPLIT_GROUP=20 ECO_SLEW_SPLIT_LENGTH=30 ECO_SLEW_SPLIT_ROOM=10 \
  ECO_SLEW_BUFFER_CELL=BUFx12f_ASAP7_75t_R \
  ECO_REPEATER_LENGTH=60 ECO_REPEATER_SLACK=10 ECO_REPEATER_CELL=BUFx12f_ASAP7_75t_SL \
  ECO_STRAP_CELLS='$(if $(filter 1,$(SLICE_ECO_STRAP)),clkbuf_0_clknet_tile_u_station_*)' ECO_STRAP_NET=VSS ECO_STRAP_LAYER=M5 ECO_STRAP_WINDOW=2
SLICE_ECO_HOLD_INPUTS = flow/common/eco_hold_common.tcl flow/common/eco_hold_extract.tcl flow/common/eco_slew.tcl flow/common/eco_repeaters.tcl flow/common/eco_clock_slew.tcl flow/common/eco_strap_move.tcl \
  flow/common/eco_hold.tcl flow/common/eco_hold_route.tcl flow/common/eco_hold_route.sh flow/common/eco_hold_report.tcl \
  flow/slice/eco_route_seed.txt
SLICE_ECO_HOLD_RUN = $(SLICE_ROUTE_ORFS) $(SLICE_ECO_ARGS) $(SLICE_ECO_HOLD_ARGS) run

.PHONY: slice-cts slice-route slice-eco slice-final
slice-cts: $(SLICE_BUILD)/cts.done
$(SLICE_BUILD)/cts.done: $(SLICE_BUILD)/place.done $(SLICE_BUILD)/cts.sha256
	rm -f $(SLICE_BUILD)/route.done $(SLICE_BUILD)/eco.done $(SLICE_BUILD)/final.done
	$(SLICE_LATE_ORFS) clean_cts
	$(SLICE_LATE_ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	touch $@

# Global and detailed routing, then filler cells
slice-route: $(SLICE_BUILD)/route.done
$(SLICE_BUILD)/route.done: $(SLICE_BUILD)/cts.done $(SLICE_BUILD)/route.sha256
	rm -f $(SLICE_BUILD)/eco.done $(SLICE_BUILD)/final.done
	$(SLICE_ROUTE_ORFS) clean_route
	$(SLICE_ROUTE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Timing ECO on the routed database: threshold swaps, then (SLICE_ECO_HOLD=1) hold and electrical
# repair with the touched nets rerouted. It reads 5_3_fillcell.odb and writes 5_route.odb, so that it
# can run again from the routed database; the hold stage keeps the swapped one as 5_5_eco_swapped.odb.
slice-eco: $(SLICE_BUILD)/eco.done
$(SLICE_BUILD)/eco.done: $(SLICE_BUILD)/route.done $(SLICE_BUILD)/eco.sha256
	rm -f $(SLICE_BUILD)/final.done
	rm -f $(SLICE_RESULTS)/5_4_eco_swaps.txt
	$(SLICE_ROUTE_ORFS) $(SLICE_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco
	$(SLICE_ROUTE_ORFS) $(SLICE_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_apply
	$(if $(SLICE_ECO_HOLD_ON),cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_5_eco_swapped.odb)
	$(if $(SLICE_ECO_HOLD_ON),cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/5_5_eco_swapped.sdc)
	$(if $(SLICE_ECO_HOLD_ON),$(SLICE_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_extract.tcl \
	  RUN_LOG_NAME_STEM=5_6_eco_hold_extract)
	$(if $(SLICE_ECO_HOLD_ON),$(SLICE_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=5_6_eco_hold)
	$(if $(SLICE_ECO_HOLD_ON),$(SLICE_ECO_HOLD_ROUTE))
	touch $@

# The hold ECO's routing and report alone, from its placed database (5_6_eco_hold_placed.odb)
SLICE_ECO_HOLD_ROUTE = ECO_ROUTE_SEED=$(CURDIR)/flow/slice/eco_route_seed.txt flow/common/eco_hold_route.sh $(SLICE_BUILD)/logs/asap7/sgu_slice/base/5_7_eco_hold_route.log \
	  $(SLICE_RESULTS)/5_7_eco_hold_retouch.txt $(ECO_ROUTE_ATTEMPTS) \
	  $(SLICE_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_route.tcl RUN_LOG_NAME_STEM=5_7_eco_hold_route && \
	$(SLICE_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_report.tcl RUN_LOG_NAME_STEM=5_8_eco_hold_report
.PHONY: slice-eco-hold-route
slice-eco-hold-route:
	$(SLICE_ECO_HOLD_ROUTE)

# The hold ECO alone from the swapped database (5_5_eco_swapped.odb): repair, routing and report
.PHONY: slice-eco-hold
slice-eco-hold:
	$(SLICE_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_hold_extract
	$(SLICE_ECO_HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold
	$(SLICE_ECO_HOLD_ROUTE)

# Metal fill, final report, netlist and GDS
slice-final: $(SLICE_BUILD)/final.done
$(SLICE_BUILD)/final.done: $(SLICE_BUILD)/eco.done $(SLICE_BUILD)/final.sha256
	$(SLICE_ROUTE_ORFS) clean_finish
	$(SLICE_ROUTE_ORFS) do-finish do-gds
	touch $@

# Picture of the routed slice for the documents: the flow's final report draws it
# (final_routing.webp.png); ImageMagick scales it down to 1,200 pixels and 64 colours.
.PHONY: slice-routed-picture
slice-routed-picture: $(SLICE_BUILD)/final.done
	convert $(SLICE_BUILD)/reports/asap7/sgu_slice/base/final_routing.webp.png -resize 1200x -colors 64 \
	  doc/images/sgu_slice_routed.png
