# Bus plan tables from the routed databases, the flat timing and the return path

BUS_PLAN_BUILD ?= $(BUILD)/bus-plan
BUS_PLAN_RUN ?=
BUS_PLAN_SLICE_ODB ?= $(FLAT_SLICE_ODB)
BUS_PLAN_TOP_ODB ?= $(FLAT_TOP_ODB)
BUS_PLAN_TIMING ?= $(FLAT_BUILD)/timing
BUS_PLAN_RETURN_LOG ?= $(BUILD)/return-path/rtl/workload.log
BUS_PLAN_SLICE_REPORT ?= $(FLAT_SLICE_REPORT)
BUS_PLAN_SLICE_TIMING ?= $(BUILD)/signoff/sgu_slice/timing
BUS_PLAN_OUT ?= doc/bus_plan_tables.rst
BUS_PLAN_ARGS = --stages scripts/bus_stages.tsv --modes $(FLAT_MODES) --setup-corner SS --hold-corner FF \
	--sdc flow/sdc/sgu_slice_func.sdc --spec doc/specification.rst

.PHONY: bus-plan bus-plan-tables bus-plan-fault

# Regenerate the tables, with the flat sessions and the return path brought up to date first
bus-plan: flat-sessions return-path
	@$(MAKE) --no-print-directory bus-plan-tables

bus-plan-tables:
	@test -n "$(BUS_PLAN_RUN)" || { echo "bus-plan: FAIL, name the run, for example BUS_PLAN_RUN='top run 19 with slice run 13'"; exit 1; }
	@mkdir -p $(BUS_PLAN_BUILD)
	BUS_PLAN_DB=$(BUS_PLAN_SLICE_ODB) BUS_PLAN_OUT=$(BUS_PLAN_BUILD)/slice.tsv \
	  openroad -no_init -no_splash -exit -threads 1 scripts/bus_plan.tcl
	BUS_PLAN_DB=$(BUS_PLAN_TOP_ODB) BUS_PLAN_OUT=$(BUS_PLAN_BUILD)/top.tsv \
	  openroad -no_init -no_splash -exit -threads 1 scripts/bus_plan.tcl
	python3 scripts/bus_plan.py --run "$(BUS_PLAN_RUN)" $(BUS_PLAN_ARGS) \
	  --slice-facts $(BUS_PLAN_BUILD)/slice.tsv --top-facts $(BUS_PLAN_BUILD)/top.tsv --timing $(BUS_PLAN_TIMING) \
	  --return-path $(BUS_PLAN_RETURN_LOG) --slice-report $(BUS_PLAN_SLICE_REPORT) \
	  --slice-signoff-timing $(BUS_PLAN_SLICE_TIMING) --out $(BUS_PLAN_OUT)

# Run the table script on the hand-made inputs: it must pass on the good set and fail on each bad one
BUS_PLAN_CASES := tests/cases/bus_plan
BUS_PLAN_FAULT := $(BUS_PLAN_BUILD)/fault
bus_plan_case = python3 scripts/bus_plan.py --run "hand-made case" --stages $(BUS_PLAN_CASES)/stages.tsv \
	--modes func shift --setup-corner SS --hold-corner FF --sdc $(BUS_PLAN_CASES)/slice_func.sdc \
	--spec doc/specification.rst --history none --return-path $(BUS_PLAN_CASES)/return_path.txt \
	--slice-signoff-timing $(BUS_PLAN_CASES)/signoff_timing --out $(BUS_PLAN_FAULT)/$(1).rst

# Run a case that must fail and find its reason: name, arguments, expected text
define bus_plan_must_fail
	@if $(call bus_plan_case,$(1)) $(2) > $(BUS_PLAN_FAULT)/$(1).log 2>&1; then cat $(BUS_PLAN_FAULT)/$(1).log; echo "bus-plan-fault: FAIL, $(1) passed"; exit 1; fi
	@grep -qF -- '$(3)' $(BUS_PLAN_FAULT)/$(1).log || { cat $(BUS_PLAN_FAULT)/$(1).log; echo "bus-plan-fault: FAIL, $(1) failed for another reason"; exit 1; }
	@echo "bus-plan-fault: $(1) fails, as it must: $$(grep -m1 -F -- '$(3)' $(BUS_PLAN_FAULT)/$(1).log)"
endef

BUS_PLAN_GOOD = --slice-facts $(BUS_PLAN_CASES)/slice.tsv --top-facts $(BUS_PLAN_CASES)/top.tsv \
	--timing $(BUS_PLAN_CASES)/timing --slice-report $(BUS_PLAN_CASES)/report.json

bus-plan-fault:
	@rm -rf $(BUS_PLAN_FAULT)
	@mkdir -p $(BUS_PLAN_FAULT)
	@$(call bus_plan_case,good) $(BUS_PLAN_GOOD) > $(BUS_PLAN_FAULT)/good.log 2>&1 || { cat $(BUS_PLAN_FAULT)/good.log; echo "bus-plan-fault: FAIL, the good case failed"; exit 1; }
	@grep -qF 'slice 0 station to slice 1 station' $(BUS_PLAN_FAULT)/good.rst || { echo "bus-plan-fault: FAIL, the good case has no stage table"; exit 1; }
	@echo "bus-plan-fault: the good case passes and writes $(BUS_PLAN_FAULT)/good.rst"
	$(call bus_plan_must_fail,missing_stage,$(subst $(BUS_PLAN_CASES)/timing,$(BUS_PLAN_CASES)/timing_missing_stage,$(BUS_PLAN_GOOD)),flat timing func SS: stage return slice1-slice2 is missing)
	$(call bus_plan_must_fail,missing_station,$(subst slice.tsv,slice_no_gap_register.tsv,$(BUS_PLAN_GOOD)),no register matches u_slice3/u_read_port/gap_out*)
	$(call bus_plan_must_fail,missing_section,$(subst report.json,report_no_sdc.json,$(BUS_PLAN_GOOD)),has no sdc check)
	$(call bus_plan_must_fail,missing_database,$(subst top.tsv,missing.tsv,$(BUS_PLAN_GOOD)),sgu_top database facts $(BUS_PLAN_CASES)/missing.tsv is missing)
	$(call bus_plan_must_fail,stale_stages,$(BUS_PLAN_GOOD) --stages scripts/bus_stages.tsv,was run with another stage list)
	$(call bus_plan_must_fail,stale_sdc,$(BUS_PLAN_GOOD) --sdc flow/sdc/sgu_slice_func.sdc,does not list flow/sdc/sgu_slice_func.sdc among its inputs)
	$(call bus_plan_must_fail,moved_pin,$(subst top.tsv,top_moved_pin.tsv,$(BUS_PLAN_GOOD)),heights differ by up to)
	@echo "bus-plan-fault: the table script fails on every bad input, as it must"
