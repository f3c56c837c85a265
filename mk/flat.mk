# Checks across both levels

FLAT_BUILD := $(BUILD)/flat
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_MACROS := fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
FLAT_MODES := func shift
FLAT_JOBS ?= 4
FLAT_PATHS ?= 20

# The specification's limits
FLAT_INSERTION_LIMIT ?= 600
FLAT_SKEW_LIMIT ?= 100
FLAT_IR_LIMIT ?= 2.0
FLAT_SLVT_LIMIT ?= 35
FLAT_UTILIZATION_LIMIT ?= 52

# Inputs from each level's sign-off run, or from the development inputs with FLAT_FROM=placed
FLAT_FROM ?= signoff
ifeq ($(FLAT_FROM),placed)
FLAT_SLICE_NETLIST ?= $(FLAT_BUILD)/dev/slice/final.v
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/dev/top/final.v
FLAT_SLICE_PARASITICS ?= $(FLAT_BUILD)/dev/slice
FLAT_TOP_PARASITICS ?= $(FLAT_BUILD)/dev/top
FLAT_CORNERS ?= SS
else
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/sgu_slice/layout/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/sgu_top/layout/final.v
FLAT_SLICE_PARASITICS ?= $(BUILD)/signoff/sgu_slice/parasitics
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/sgu_top/parasitics
endif
FLAT_SLICE_REPORT ?= $(BUILD)/signoff/sgu_slice/report.json
FLAT_TOP_REPORT ?= $(BUILD)/signoff/sgu_top/report.json
FLAT_SLICE_ODB ?= $(BUILD)/signoff/sgu_slice/layout/final.odb
FLAT_TOP_ODB ?= $(BUILD)/signoff/sgu_top/layout/final.odb
FLAT_SLICE_FLOORPLAN_ODB ?= $(BUILD)/slice/results/asap7/sgu_slice/base/2_floorplan.odb
FLAT_TOP_FLOORPLAN_ODB ?= $(BUILD)/top/results/asap7/sgu_top/base/2_floorplan.odb

# Typical joins the slow and fast corners once both levels have its parasitics
FLAT_CORNERS ?= SS FF $(if $(and $(wildcard $(FLAT_SLICE_PARASITICS)/TT.spef),$(wildcard $(FLAT_TOP_PARASITICS)/TT.spef)),TT)

# FLAT_PARASITICS=none times the netlists without wires. The summary then fails, so it serves development only.
FLAT_PARASITICS ?= spef
flat_spef = $(if $(filter none,$(FLAT_PARASITICS)),none,$(1)/$(2).spef)

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/timing/$(mode)/$(corner)/session.ok))
FLAT_FUNC_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/timing/func/$(corner)/session.ok)
FLAT_SCRIPTS = scripts/flat_timing.py scripts/flat_timing.tcl scripts/clock_skew.tcl scripts/bus_stages.tcl scripts/bus_stages.tsv

.PHONY: flat flat-timing clock-skew ir-sum slvt-share utilization flat-sessions flat-func-sessions flat-dev-inputs flat-fault FORCE
FORCE:

flat: flat-timing clock-skew ir-sum slvt-share utilization

# Session stamps, rewritten only when the hash of the inputs and settings changes
$(FLAT_BUILD)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLAT_SCRIPTS) flow/sdc/sgu_top_$(word 1,$(subst /, ,$*)).sdc $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
	    $(filter-out none,$(call flat_spef,$(FLAT_SLICE_PARASITICS),$(notdir $*)) $(call flat_spef,$(FLAT_TOP_PARASITICS),$(notdir $*))) \
	    || echo missing; echo '$(FLAT_SLICES) $(FLAT_MACROS) $(FLAT_PATHS) $(FLAT_PARASITICS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flat-timing: $* inputs changed"; fi

.PRECIOUS: $(FLAT_BUILD)/stamps/%.sha256

# One sta session a mode and corner, on one thread
$(FLAT_BUILD)/timing/%/session.ok: $(FLAT_BUILD)/stamps/%.sha256
	@rm -f $@
	python3 scripts/flat_timing.py session --mode $(word 1,$(subst /, ,$*)) --corner $(notdir $*) \
	  --sdc flow/sdc/sgu_top_$(word 1,$(subst /, ,$*)).sdc \
	  --slice-netlist $(FLAT_SLICE_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
	  --slice-spef $(call flat_spef,$(FLAT_SLICE_PARASITICS),$(notdir $*)) \
	  --top-spef $(call flat_spef,$(FLAT_TOP_PARASITICS),$(notdir $*)) \
	  --slices $(FLAT_SLICES) --macros $(FLAT_MACROS) --paths $(FLAT_PATHS) --out $(@D)
	@touch $@

flat-sessions:
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_SESSIONS)

flat-func-sessions:
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_FUNC_SESSIONS)

# Setup and hold in every mode and corner, failing on a negative slack
flat-timing: flat-sessions
	python3 scripts/flat_timing.py summary --build $(FLAT_BUILD)/timing --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --report $(FLAT_BUILD)/timing/summary.txt

# Clock insertion and skew over both levels, from the func sessions
clock-skew: flat-func-sessions
	python3 scripts/clock_skew.py --build $(FLAT_BUILD)/timing/func --corners $(FLAT_CORNERS) \
	  --levels sgu_top $(FLAT_SLICES) --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit $(FLAT_SKEW_LIMIT)

# IR drop of the slice and the top added
ir-sum:
	python3 scripts/ir_sum.py --slice $(FLAT_SLICE_REPORT) --top $(FLAT_TOP_REPORT) --limit $(FLAT_IR_LIMIT)

# SLVT share of the cells at each level and over the chip
slvt-share:
	FLAT_SLICE_ODB=$(FLAT_SLICE_ODB) FLAT_TOP_ODB=$(FLAT_TOP_ODB) FLAT_SLVT_LIMIT=$(FLAT_SLVT_LIMIT) \
	  FLAT_OUT=$(FLAT_BUILD)/slvt_share.tsv openroad -no_init -no_splash -exit -threads 1 scripts/slvt_share.tcl

# Utilization by the specification's definition, at the floorplan and on the final databases
utilization:
	FLAT_SLICE_ODB=$(FLAT_SLICE_ODB) FLAT_TOP_ODB=$(FLAT_TOP_ODB) \
	  FLAT_SLICE_FLOORPLAN_ODB=$(FLAT_SLICE_FLOORPLAN_ODB) FLAT_TOP_FLOORPLAN_ODB=$(FLAT_TOP_FLOORPLAN_ODB) \
	  FLAT_UTILIZATION_LIMIT=$(FLAT_UTILIZATION_LIMIT) FLAT_OUT=$(FLAT_BUILD)/utilization.tsv \
	  openroad -no_init -no_splash -exit -threads 1 scripts/utilization.tcl

# Write development inputs from the flows' databases, netlists and parasitics estimated from placement at SS
FLAT_DEV_SLICE_DB ?= $(BUILD)/slice/results/asap7/sgu_slice/base/3_place.odb
FLAT_DEV_TOP_DB ?= $(BUILD)/top/results/asap7/sgu_top/base/3_place.odb
flat-dev-inputs:
	FLAT_DEV_DB=$(FLAT_DEV_SLICE_DB) FLAT_DEV_NETLIST=$(FLAT_BUILD)/dev/slice/final.v FLAT_DEV_SPEF=$(FLAT_BUILD)/dev/slice/SS.spef \
	  FLAT_DEV_LIBERTY= openroad -no_init -no_splash -exit -threads 2 scripts/flat_dev_inputs.tcl
	FLAT_DEV_DB=$(FLAT_DEV_TOP_DB) FLAT_DEV_NETLIST=$(FLAT_BUILD)/dev/top/final.v FLAT_DEV_SPEF=$(FLAT_BUILD)/dev/top/SS.spef \
	  FLAT_DEV_LIBERTY=$(BUILD)/top/abstract/sgu_slice_ss.lib openroad -no_init -no_splash -exit -threads 2 scripts/flat_dev_inputs.tcl

# Show that each check fails on a bad input
FLAT_FAULT := $(FLAT_BUILD)/fault
FLAT_CASES := tests/cases/flat
FLAT_FAULT_SLICE_ODB ?= $(FLAT_SLICE_FLOORPLAN_ODB)
FLAT_FAULT_TOP_ODB ?= $(FLAT_TOP_FLOORPLAN_ODB)

flat_comma := ,

# Run a check that must fail, then find its reason in the output: name, command, expected text
define flat_must_fail
	@if $(2) > $(FLAT_FAULT)/$(1).log 2>&1; then cat $(FLAT_FAULT)/$(1).log; echo "flat-fault: FAIL, $(1) passed"; exit 1; fi
	@grep -qF -- '$(3)' $(FLAT_FAULT)/$(1).log || { cat $(FLAT_FAULT)/$(1).log; echo "flat-fault: FAIL, $(1) failed for another reason"; exit 1; }
	@echo "flat-fault: $(1) fails, as it must: $$(grep -m1 -F -- '$(3)' $(FLAT_FAULT)/$(1).log)"
endef

flat-fault:
	@mkdir -p $(FLAT_FAULT)
	$(call flat_must_fail,timing_negative,python3 scripts/flat_timing.py summary --build $(FLAT_CASES)/timing_negative \
	  --modes func shift --corners SS --report $(FLAT_FAULT)/timing_negative.txt,FAIL func SS: hold WNS -3.0 ps)
	$(call flat_must_fail,timing_no_spef,$(MAKE) --no-print-directory $(FLAT_FAULT)/timing/func/SS/session.ok \
	  FLAT_BUILD=$(FLAT_FAULT) FLAT_SLICE_PARASITICS=$(FLAT_CASES)/missing,slice SPEF $(FLAT_CASES)/missing/SS.spef is missing)
	$(call flat_must_fail,clock_skew_limit,python3 scripts/clock_skew.py --build $(FLAT_CASES)/clock --corners SS \
	  --levels sgu_top $(FLAT_SLICES) --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit 30,FAIL SS clk: skew 36.0 ps)
	$(call flat_must_fail,clock_skew_line,python3 scripts/clock_skew.py --build $(FLAT_CASES)/clock_short_line --corners SS \
	  --levels sgu_top $(FLAT_SLICES) --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit $(FLAT_SKEW_LIMIT),line 6 has 5 fields)
	$(call flat_must_fail,ir_over,python3 scripts/ir_sum.py --slice $(FLAT_CASES)/ir_slice.json \
	  --top $(FLAT_CASES)/ir_top_over.json --limit $(FLAT_IR_LIMIT),FAIL$(flat_comma) worst drops added 0.300% + 1.800% = 2.100%)
	$(call flat_must_fail,ir_no_figure,python3 scripts/ir_sum.py --slice $(FLAT_CASES)/ir_slice_no_figure.json \
	  --top $(FLAT_CASES)/ir_top.json --limit $(FLAT_IR_LIMIT),gave no ir_drop_pct)
	$(call flat_must_fail,slvt_limit,$(MAKE) --no-print-directory slvt-share FLAT_BUILD=$(FLAT_FAULT) \
	  FLAT_SLICE_ODB=$(FLAT_FAULT_SLICE_ODB) FLAT_TOP_ODB=$(FLAT_FAULT_TOP_ODB) FLAT_SLVT_LIMIT=1,FAIL$(flat_comma) the SLVT share of cells exceeds 1%)
	$(call flat_must_fail,slvt_missing,$(MAKE) --no-print-directory slvt-share FLAT_BUILD=$(FLAT_FAULT) \
	  FLAT_SLICE_ODB=$(FLAT_CASES)/missing.odb FLAT_TOP_ODB=$(FLAT_FAULT_TOP_ODB),FAIL$(flat_comma) $(FLAT_CASES)/missing.odb is missing)
	$(call flat_must_fail,utilization_limit,$(MAKE) --no-print-directory utilization FLAT_BUILD=$(FLAT_FAULT) \
	  FLAT_SLICE_ODB=$(FLAT_FAULT_SLICE_ODB) FLAT_TOP_ODB=$(FLAT_FAULT_TOP_ODB) FLAT_UTILIZATION_LIMIT=50,FAIL$(flat_comma) the slice at the floorplan is)
	$(call flat_must_fail,utilization_wrong_level,$(MAKE) --no-print-directory utilization FLAT_BUILD=$(FLAT_FAULT) \
	  FLAT_SLICE_ODB=$(FLAT_FAULT_TOP_ODB) FLAT_TOP_ODB=$(FLAT_FAULT_TOP_ODB),holds sgu_top$(flat_comma) not sgu_slice)
	$(call flat_must_fail,scan_unheld,python3 scripts/flat_timing.py session --mode func --corner SS \
	  --sdc $(FLAT_CASES)/scan_unheld/func.sdc --slice-netlist $(FLAT_CASES)/scan_unheld/slice.v \
	  --top-netlist $(FLAT_CASES)/scan_unheld/top.v --slice-spef none --top-spef none --slices u_slice0 \
	  --macros $(FLAT_MACROS) --paths 5 --out $(FLAT_FAULT)/scan_unheld,are no SI pin with SE held at 0)
	@echo "flat-fault: every check fails on its bad input, as it must"
