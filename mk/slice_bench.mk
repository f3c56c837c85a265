# Slice testbench runs on the RTL (Verilator)

SLICE_BENCH_BUILD ?= $(BUILD)/sim-slice-bench
SLICE_BENCH_THREADS := 4
SLICE_BENCH_PERIOD_NS := 0.943
SLICE_BENCH_BINARY := $(SLICE_BENCH_BUILD)/obj_dir/Vsgu_slice_tb
SLICE_BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SLICE_BENCH_RUNS := compaction pointers read_conflict reset

# Wrappers, then the slice with its package first, the bank model and the bench. Point SLICE_BENCH_SLICE_DIR
# and SLICE_BENCH_BUILD at a copy under build/ to run the bench on a planted fault.
SLICE_BENCH_SLICE_DIR ?= rtl/slice
SLICE_BENCH_SLICE = $(filter %_pkg.sv,$(wildcard $(SLICE_BENCH_SLICE_DIR)/*.sv)) \
                    $(filter-out %_pkg.sv,$(wildcard $(SLICE_BENCH_SLICE_DIR)/*.sv))
SLICE_BENCH_RTL = rtl/common/sgu_clock_gate.sv rtl/common/sgu_reset_sync.sv rtl/common/sgu_sram_256x128.sv \
                  $(SLICE_BENCH_SLICE) models/fakeram_256x128.sv
SLICE_BENCH_TB := tb/sgu_ref_model.sv tb/slice/sgu_slice_tb.sv

$(SLICE_BENCH_BINARY): $(SLICE_BENCH_RTL) $(SLICE_BENCH_TB)
	@mkdir -p $(SLICE_BENCH_BUILD)
	@test -f $(SLICE_BENCH_CELLS) || { echo "slice-bench: FAIL, kit cell models not found at $(SLICE_BENCH_CELLS)"; exit 1; }
	@echo "slice-bench: building with Verilator"
	@verilator --binary --timing -j $(SLICE_BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module sgu_slice_tb -Mdir $(SLICE_BENCH_BUILD)/obj_dir -o Vsgu_slice_tb \
	  $(SLICE_BENCH_RTL) $(SLICE_BENCH_TB) -v $(SLICE_BENCH_CELLS) > $(SLICE_BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(SLICE_BENCH_BUILD)/build.log; echo "slice-bench: FAIL, build, see $(SLICE_BENCH_BUILD)/build.log"; exit 1; }

.PHONY: slice-bench-build
slice-bench-build: $(SLICE_BENCH_BINARY)

# One run, judged by its last line before the simulator's own report
define slice_bench_run
.PHONY: slice-bench-$(1)
slice-bench-$(1): $(SLICE_BENCH_BINARY)
	@echo "slice-bench: $(1): running"
	@start=$$$$(date +%s.%N); \
	$(SLICE_BENCH_BINARY) +test=$(1) +period_ns=$(SLICE_BENCH_PERIOD_NS) 2>&1 | tee $(SLICE_BENCH_BUILD)/$(1).log \
	  | grep --line-buffered -E '^\[|BENCH'; \
	seconds=$$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc); \
	if [ "$$$$(grep -v '^- ' $(SLICE_BENCH_BUILD)/$(1).log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(SLICE_BENCH_BUILD)/$(1).log; then \
	  printf 'slice-bench: %s: pass, %.1f s\n' $(1) $$$$seconds; \
	else \
	  printf 'slice-bench: %s: FAIL, %.1f s, see %s\n' $(1) $$$$seconds $(SLICE_BENCH_BUILD)/$(1).log; exit 1; \
	fi
endef

$(foreach run,$(SLICE_BENCH_RUNS),$(eval $(call slice_bench_run,$(run))))

.PHONY: slice-bench
slice-bench: $(SLICE_BENCH_BINARY)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(SLICE_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-bench-$$run || failed=$$((failed + 1)); \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$failed -eq 0 ]; then \
	  printf 'slice-bench: all %d runs pass, %.1f s together\n' $(words $(SLICE_BENCH_RUNS)) $$seconds; \
	else \
	  printf 'slice-bench: FAIL, %d of %d runs failed, %.1f s together\n' $$failed $(words $(SLICE_BENCH_RUNS)) $$seconds; \
	  exit 1; \
	fi
