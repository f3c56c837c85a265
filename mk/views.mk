# Hand-off views of the block

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views-work
VIEWS_STAMPS = $(VIEWS_WORK)/stamps
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss tt ff
VIEWS_LEVELS := top slice

# Inputs: each level's final results, the slice views that the top's sign-off reads, and each
# level's sign-off run, which extracts the parasitics and writes the netlist that they name
VIEWS_TOP_RESULTS ?= $(BUILD)/top/results/asap7/sgu_top/base
VIEWS_SLICE_RESULTS ?= $(BUILD)/slice/results/asap7/sgu_slice/base
VIEWS_SLICE_VIEWS ?= $(BUILD)/top/abstract-final
VIEWS_SIGNOFF ?= $(BUILD)/signoff
VIEWS_TOP_ODB = $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_TOP_GDS = $(VIEWS_TOP_RESULTS)/6_final.gds
VIEWS_SLICE_GDS = $(VIEWS_SLICE_RESULTS)/6_final.gds
VIEWS_TOP_SDC ?= flow/sdc/sgu_top_func.sdc
VIEWS_TOP_CONFIG ?= $(CURDIR)/flow/top/config.mk

# Corner names of the flow and of sign-off
VIEWS_FLOW_CORNER_ss := WC
VIEWS_FLOW_CORNER_tt := TC
VIEWS_FLOW_CORNER_ff := BC
VIEWS_SIGNOFF_CORNER_ss := SS
VIEWS_SIGNOFF_CORNER_tt := TT
VIEWS_SIGNOFF_CORNER_ff := FF
views_spef = $(VIEWS_SIGNOFF)/sgu_$(1)/parasitics/$(VIEWS_SIGNOFF_CORNER_$(2)).spef

# Every input, after the target that builds it
VIEWS_INPUTS = slice-final:$(VIEWS_SLICE_GDS) \
  top-final-views:$(VIEWS_SLICE_VIEWS)/sgu_slice.lef \
  $(foreach corner,$(VIEWS_CORNERS),top-final-views:$(VIEWS_SLICE_VIEWS)/sgu_slice_$(corner).lib) \
  top-final:$(VIEWS_TOP_ODB) top-final:$(VIEWS_TOP_GDS) \
  $(foreach level,slice top,$(level)-signoff:$(VIEWS_SIGNOFF)/sgu_$(level)/layout/final.v \
    $(foreach corner,$(VIEWS_CORNERS),$(level)-signoff:$(call views_spef,$(level),$(corner))))

# The manifest's rows: file, view, level, mode, corner, target, source, estimate
# Every Liberty view times the register files and the scratchpads on their typical-only models.
VIEWS_MADE_ROWS = sgu_top.gds,gds,sgu_top,-,all,top-final,$(VIEWS_TOP_GDS),- \
  sgu_top.lef,lef,sgu_top,-,all,views,$(VIEWS_TOP_ODB),- \
  $(foreach corner,$(VIEWS_CORNERS),sgu_top_$(corner).lib,liberty,sgu_top,func,$(corner),views,$(call views_spef,top,$(corner)),estimate)
VIEWS_COPY_ROWS = sgu_slice.lef,lef,sgu_slice,-,all,top-final-views,$(VIEWS_SLICE_VIEWS)/sgu_slice.lef,- \
  $(foreach corner,$(VIEWS_CORNERS),sgu_slice_$(corner).lib,liberty,sgu_slice,func,$(corner),top-final-views,$(VIEWS_SLICE_VIEWS)/sgu_slice_$(corner).lib,estimate) \
  $(foreach level,$(VIEWS_LEVELS),sgu_$(level).v,netlist,sgu_$(level),-,all,$(level)-signoff,$(VIEWS_SIGNOFF)/sgu_$(level)/layout/final.v,- \
    $(foreach corner,$(VIEWS_CORNERS),sgu_$(level)_$(corner).spef,spef,sgu_$(level),-,$(corner),$(level)-signoff,$(call views_spef,$(level),$(corner)),-) \
    $(foreach mode,func func_signoff shift,sgu_$(level)_$(mode).sdc,sdc,sgu_$(level),$(subst _signoff,,$(mode)),all,committed,flow/sdc/sgu_$(level)_$(mode).sdc,-))
VIEWS_MADE = $(addprefix $(VIEWS_DIR)/,sgu_top.gds sgu_top.lef $(foreach corner,$(VIEWS_CORNERS),sgu_top_$(corner).lib))

# Write a stamp holding the hash of the named files and settings. It is rewritten
# only when the hash changes, so a view is written again on a change of content, never of date.
define views_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $(notdir $@) changed"; fi
endef

.PHONY: views views-inputs views-copies views-fault
.PRECIOUS: $(VIEWS_STAMPS)/liberty_%

views: $(VIEWS_DIR)/MANIFEST
	python3 scripts/views_check.py --views $(VIEWS_DIR)

# Check that every input is there, and name the targets that build the missing ones
views-inputs:
	@missing=; \
	for entry in $(VIEWS_INPUTS); do \
	  if [ ! -s $${entry#*:} ]; then echo "views: $${entry#*:} is missing"; missing="$$missing $${entry%%:*}"; fi; \
	done; \
	if [ -n "$$missing" ]; then \
	  targets=$$(printf '%s\n' $$missing | awk '!seen[$$0]++' | paste -sd, | sed 's/,/, /g; s/\(.*\), /\1 and /'); \
	  echo "views: FAIL, inputs missing: make $$targets first"; exit 1; \
	fi

# GDS of the top with the slices merged
# The top's final stage streams the slice's GDS into its own (ADDITIONAL_GDS in flow/top/route.mk),
# so the file is checked and copied unchanged. It is the GDS that sign-off's DRC and LVS read.
VIEWS_STUBS = fakeregfile_.*|fakeram_.*

$(VIEWS_STAMPS)/gds: views-inputs
	$(call views_stamp,scripts/views_gds.py $(VIEWS_TOP_GDS) $(VIEWS_SLICE_GDS),sgu_top sgu_slice 4 $(VIEWS_STUBS))

$(VIEWS_DIR)/sgu_top.gds: $(VIEWS_STAMPS)/gds
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON_EXE) scripts/views_gds.py --top $(VIEWS_TOP_GDS) --block $(VIEWS_SLICE_GDS) \
	  --top-cell sgu_top --block-cell sgu_slice --instances 4 --stubs '$(VIEWS_STUBS)' --out $@

# Abstract of the top
$(VIEWS_STAMPS)/abstract: views-inputs
	$(call views_stamp,flow/top/top_abstract.tcl $(VIEWS_TOP_ODB))

$(VIEWS_DIR)/sgu_top.lef: $(VIEWS_STAMPS)/abstract
	rm -f $@
	VIEW_ODB=$(VIEWS_TOP_ODB) VIEW_LEF=$@ openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/top/top_abstract.tcl
	test -s $@

# Liberty of the top, one session a corner, on sign-off's parasitics of that corner and the
# slice's views of the same corner
VIEWS_TOP_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(VIEWS_TOP_CONFIG) \
	WORK_HOME=$(abspath $(VIEWS_WORK)) NUM_CORES=$(VIEWS_THREADS) run \
	RUN_SCRIPT=$(CURDIR)/flow/top/top_views.tcl VIEW_ODB=$(abspath $(VIEWS_TOP_ODB)) \
	VIEW_SDC="$(abspath $(VIEWS_TOP_SDC))" VIEW_WORK=$(abspath $(VIEWS_WORK))/sdc \
	SLICE_LEF=$(abspath $(VIEWS_SLICE_VIEWS))/sgu_slice.lef

$(VIEWS_STAMPS)/liberty_%: views-inputs
	$(call views_stamp,flow/top/top_views.tcl $(VIEWS_TOP_SDC) $(VIEWS_TOP_ODB) $(call views_spef,top,$*) \
	  $(VIEWS_SLICE_VIEWS)/sgu_slice_$*.lib,$* $(VIEWS_FLOW_CORNER_$*))

$(VIEWS_DIR)/sgu_top_%.lib: $(VIEWS_STAMPS)/liberty_%
	rm -f $@
	$(VIEWS_TOP_RUN) CORNER=$(VIEWS_FLOW_CORNER_$*) VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$* \
	  SLICE_LIB=$(abspath $(VIEWS_SLICE_VIEWS))/sgu_slice_$*.lib \
	  VIEW_SPEF=$(abspath $(call views_spef,top,$*)) VIEW_LIB=$(abspath $@)
	test -s $@

# Copy the views that other targets write, each only when its content differs
views-copies: views-inputs
	@mkdir -p $(VIEWS_DIR)
	@for row in $(VIEWS_COPY_ROWS); do \
	  IFS=, read -r file view level mode corner target source estimate <<< "$$row"; \
	  if ! cmp -s $$source $(VIEWS_DIR)/$$file; then \
	    cp $$source $(VIEWS_DIR)/$$file.new && mv $(VIEWS_DIR)/$$file.new $(VIEWS_DIR)/$$file || exit 1; \
	    echo "views: copied $$source to $$file"; \
	  fi; \
	done

# Manifest of the set
$(VIEWS_DIR)/MANIFEST: $(VIEWS_MADE) views-copies
	@{ echo "# Hand-off views of sgu_top with its four sgu_slice instances, generated by make views"; \
	  echo "# Liberty rows marked estimate rest on the typical-only Liberty of fakeregfile_64x64,"; \
	  echo "# fakeregfile_128x64 and fakeram_256x128, which serves every corner under a doubled derate."; \
	  echo "# The GDS holds those three macros as empty cells, because the kit ships no layout for them."; \
	  echo "# Liberty is of the func mode, written from <level>_func.sdc without its set_driving_cell line,"; \
	  echo "# the top's on sign-off's parasitics and the slice's on the flow's final extraction."; \
	  echo "# Sign-off's func mode reads <level>_func.sdc, then <level>_func_signoff.sdc. The SDCs source"; \
	  echo "# /opt/signoff/sdc.tcl for at_mean_arrival."; \
	  printf 'file\tview\tlevel\tmode\tcorner\ttarget\tsource\testimate\n'; \
	  for row in $(VIEWS_MADE_ROWS) $(VIEWS_COPY_ROWS); do echo "$$row" | tr , '\t'; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: wrote $@"; fi

# Show that the checks fail on bad inputs
VIEWS_FAULT := $(VIEWS_WORK)/fault
VIEWS_CASES := tests/cases/views
VIEWS_FAULT_ODB ?= $(BUILD)/slice/results/asap7/sgu_slice/base/2_floorplan.odb

views_comma := ,

# Run a check that must fail, then find its reason in the output: name, command, expected text
define views_must_fail
	@if $(2) > $(VIEWS_FAULT)/$(1).log 2>&1; then cat $(VIEWS_FAULT)/$(1).log; echo "views-fault: FAIL, $(1) passed"; exit 1; fi
	@grep -qF -- '$(3)' $(VIEWS_FAULT)/$(1).log || { cat $(VIEWS_FAULT)/$(1).log; echo "views-fault: FAIL, $(1) failed for another reason"; exit 1; }
	@echo "views-fault: $(1) fails, as it must: $$(grep -m1 -F -- '$(3)' $(VIEWS_FAULT)/$(1).log)"
endef

# Run a check that must pass on the undamaged input
define views_must_pass
	@$(2) > $(VIEWS_FAULT)/$(1).log 2>&1 || { cat $(VIEWS_FAULT)/$(1).log; echo "views-fault: FAIL, $(1) failed on a good input"; exit 1; }
	@echo "views-fault: $(1) passes"
endef

views-fault:
	@rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	$(foreach case,good empty missing unlisted relabelled wrong_cell,python3 $(VIEWS_CASES)/make_views.py $(VIEWS_FAULT)/set_$(case) $(case) &&) true
	$(call views_must_pass,check_good,python3 scripts/views_check.py --views $(VIEWS_FAULT)/set_good)
	$(call views_must_fail,check_empty,python3 scripts/views_check.py --views $(VIEWS_FAULT)/set_empty,FAIL$(views_comma) sgu_top_ff.lib is empty)
	$(call views_must_fail,check_missing,python3 scripts/views_check.py --views $(VIEWS_FAULT)/set_missing,FAIL$(views_comma) sgu_slice_tt.spef is missing)
	$(call views_must_fail,check_unlisted,python3 scripts/views_check.py --views $(VIEWS_FAULT)/set_unlisted,FAIL$(views_comma) sgu_top.gds is not in the manifest)
	$(call views_must_fail,check_relabelled,python3 scripts/views_check.py --views $(VIEWS_FAULT)/set_relabelled,FAIL$(views_comma) sgu_top_ss.lib is listed as liberty sgu_top ff)
	$(call views_must_fail,check_wrong_cell,python3 scripts/views_check.py --views $(VIEWS_FAULT)/set_wrong_cell,FAIL$(views_comma) sgu_top.lef has no MACRO sgu_top)
	$(PYTHON_EXE) $(VIEWS_CASES)/make_gds.py $(VIEWS_FAULT)/gds
	$(call views_must_pass,gds_good,$(PYTHON_EXE) scripts/views_gds.py --top $(VIEWS_FAULT)/gds/top.gds \
	  --block $(VIEWS_FAULT)/gds/slice.gds --out $(VIEWS_FAULT)/gds/out.gds)
	$(call views_must_fail,gds_unmerged,$(PYTHON_EXE) scripts/views_gds.py --top $(VIEWS_FAULT)/gds/top_unmerged.gds \
	  --block $(VIEWS_FAULT)/gds/slice.gds --out $(VIEWS_FAULT)/gds/out.gds,FAIL$(views_comma) 1 referenced cells have no layout: sgu_slice)
	$(call views_must_fail,gds_hole,$(PYTHON_EXE) scripts/views_gds.py --top $(VIEWS_FAULT)/gds/top_hole.gds \
	  --block $(VIEWS_FAULT)/gds/slice.gds --out $(VIEWS_FAULT)/gds/out.gds,FAIL$(views_comma) 1 referenced cells have no layout: DFFHQNx1_ASAP7_75t_R)
	$(call views_must_fail,gds_stale,$(PYTHON_EXE) scripts/views_gds.py --top $(VIEWS_FAULT)/gds/top_stale.gds \
	  --block $(VIEWS_FAULT)/gds/slice.gds --out $(VIEWS_FAULT)/gds/out.gds,differs from $(VIEWS_FAULT)/gds/slice.gds in its shapes)
	$(call views_must_fail,gds_three,$(PYTHON_EXE) scripts/views_gds.py --top $(VIEWS_FAULT)/gds/top_three.gds \
	  --block $(VIEWS_FAULT)/gds/slice.gds --out $(VIEWS_FAULT)/gds/out.gds,FAIL$(views_comma) sgu_top places 3 instances of sgu_slice)
	@test -s $(VIEWS_FAULT_ODB) || { echo "views-fault: FAIL, $(VIEWS_FAULT_ODB) is missing: make slice-floorplan"; exit 1; }
	python3 $(VIEWS_CASES)/make_spef.py $(VIEWS_FAULT)/unannotated.spef
	$(call views_must_fail,liberty_unannotated,$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk PROJECT_ROOT=$(CURDIR) WORK_HOME=$(abspath $(VIEWS_FAULT))/work \
	  NUM_CORES=$(VIEWS_THREADS) CORNER=WC run RUN_SCRIPT=$(CURDIR)/flow/top/top_views.tcl RUN_LOG_NAME_STEM=views_ss \
	  VIEW_ODB=$(abspath $(VIEWS_FAULT_ODB)) VIEW_SDC=$(CURDIR)/flow/sdc/sgu_slice_func.sdc VIEW_CORNER=ss \
	  VIEW_WORK=$(abspath $(VIEWS_FAULT))/work/sdc VIEW_SPEF=$(abspath $(VIEWS_FAULT))/unannotated.spef \
	  VIEW_LIB=$(abspath $(VIEWS_FAULT))/sgu_slice_ss.lib,unannotated drivers with loads in)
	$(call views_must_fail,inputs_missing,$(MAKE) --no-print-directory views-inputs VIEWS_TOP_RESULTS=$(VIEWS_FAULT)/none,inputs missing: make )
	@echo "views-fault: every check fails on its bad input, as it must"
