# Top flow through global placement

TOP_WORK ?= $(abspath $(BUILD))/top
TOP_RTL ?= $(CURDIR)/rtl/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sgu_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/sgu_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_ABSTRACT = $(TOP_WORK)/abstract
TOP_CONFIG = $(CURDIR)/flow/top/config.mk

# Keep DFFHQx4 out: it has no scan twin. The platform overwrites the list, so it goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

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

# Slice views: from the slice flow's placed database, else its floorplan, else the
# earliest abstract from the slice's pin plan and budgets
TOP_SLICE_DATABASES = $(CURDIR)/build/slice/results/asap7/sgu_slice/base
TOP_SLICE_SOURCE = $(firstword $(wildcard $(TOP_SLICE_DATABASES)/3_5_place_dp.odb $(TOP_SLICE_DATABASES)/2_floorplan.odb))
TOP_SLICE_SDC = $(CURDIR)/flow/sdc/sgu_slice_func.sdc
TOP_VIEWS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK)/views SLICE_LEF= SLICE_LIB= NUM_CORES=4 run \
	RUN_SCRIPT=$(CURDIR)/flow/top/slice_views.tcl VIEW_ODB=$(TOP_SLICE_SOURCE) \
	VIEW_SDC=$(TOP_SLICE_SDC) VIEW_DIR=$(TOP_ABSTRACT)

$(TOP_STAMPS)/abstract: FORCE
	$(call top_stamp,$(if $(TOP_SLICE_SOURCE),flow/top/slice_views.tcl $(TOP_SLICE_SOURCE) $(TOP_SLICE_SDC),flow/top/slice_abstract.tcl),views ss ff tt)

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
	$(call top_stamp,$(TOP_RTL_FILES) $(TOP_CONFIG) flow/sdc/sgu_top_func.sdc $(TOP_STAMPS)/abstract,$(TOP_DONT_USE))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -A40 "=== sgu_top ===" $(TOP_REPORTS)/synth_stat.txt | grep -m1 -i "cells"

top-synth: $(TOP_RESULTS)/1_synth.odb

# Floorplan, macros, taps and power grid
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/synth $(addprefix flow/top/,outline.tcl slice_row.tcl macros.tcl pdn.tcl))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement through detailed placement, which ends on the placement check
$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/floorplan flow/top/pins.tcl flow/top/global_place.tcl flow/top/detail_place.tcl flow/top/place_check.tcl flow/common/check_placed.tcl $(TOP_CHECK_SDC))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) CHECK_SDC_FILES="$(TOP_CHECK_SDC)" do-place

top-place: $(TOP_RESULTS)/3_place.odb

# Early sign-off of constraints and taps on the placed top
$(TOP_STAMPS)/early: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stamp,$(TOP_STAMPS)/place signoff/sgu_top.toml signoff/sgu_top.limits.toml $(TOP_CHECK_SDC))

$(TOP_WORK)/early.pass: $(TOP_STAMPS)/early
	rm -f $@
	signoff run signoff/sgu_top.toml --early $(TOP_RESULTS)/3_place.odb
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
