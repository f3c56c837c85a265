# CI test command

# The lanes of scripts/ci_check.sh share CI_THREADS cores
CI_THREADS ?= 15

.PHONY: check
check:
	CI_THREADS=$(CI_THREADS) scripts/ci_check.sh

# Cores of each early check; without -j sign-off starts all of its sessions at once
EARLY_JOBS ?= 4

# Floorplan and scan targets of the placed slice
SLICE_BASE := build/slice/results/asap7/sgu_slice/base
TARGETS_RUN = openroad -no_init -exit scripts/check_targets.tcl

.PHONY: slice-targets slice-targets-fault
slice-targets: slice-place
	TARGETS_STAGE=floorplan TARGETS_DB=$(SLICE_BASE)/2_floorplan.odb TARGETS_CONFIG=flow/slice/config.mk $(TARGETS_RUN)
	TARGETS_STAGE=placed TARGETS_DB=$(SLICE_BASE)/3_5_place_dp.odb TARGETS_CONFIG=flow/slice/config.mk $(TARGETS_RUN)

# Show that the check fails on a turned bank and a moved pin
slice-targets-fault: slice-place
	@mkdir -p build/ci
	FAULT_IN=$(SLICE_BASE)/3_5_place_dp.odb FAULT_OUT=build/ci/targets_fault.odb openroad -no_init -exit tests/cases/targets_fault.tcl
	@if TARGETS_STAGE=placed TARGETS_DB=build/ci/targets_fault.odb TARGETS_CONFIG=flow/slice/config.mk $(TARGETS_RUN) > build/ci/targets_fault.txt 2>&1; then \
	  echo "targets: FAIL, the check passed a damaged slice"; exit 1; \
	fi
	@grep -q 'FAIL  macro .* orientation: R180' build/ci/targets_fault.txt || { echo "targets: FAIL, turned bank not found"; exit 1; }
	@grep -q 'FAIL  bus pins level' build/ci/targets_fault.txt || { echo "targets: FAIL, moved pin not found"; exit 1; }
	@echo "targets: the check fails on the damaged slice, as it must"

# Early checks of the placed slice on a pinned number of cores
.PHONY: ci-slice-early
ci-slice-early: slice-place
	signoff run signoff/sgu_slice.toml -j $(EARLY_JOBS) --early $(SLICE_BASE)/3_5_place_dp.odb

# Early checks of the top on its synthesized netlist, since CI places only the slice
.PHONY: top-early-synth
top-early-synth: top-synth
	signoff run signoff/sgu_top.toml -j $(EARLY_JOBS) -D slice_views=build/top/abstract --early build/top/results/asap7/sgu_top/base/1_2_yosys.v --out build/signoff/sgu_top.early-synth
