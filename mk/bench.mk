# Testbench runs on the RTL (Verilator)

BENCH_BUILD := $(BUILD)/sim-bench
BENCH_THREADS := 4
BENCH_PERIOD_NS := 0.943
BENCH_BINARY := $(BENCH_BUILD)/obj_dir/Vsgu_tb
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RUNS := workload latency60 one_slice modes back_to_back block_diagonal mreq_stall bad_tags wrap \
              reset_main reset_apb apb

# Packages first, then the rest of the RTL and the bench
BENCH_RTL_ALL = $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard models/*.sv)
BENCH_RTL = $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL))
BENCH_TB := tb/sgu_ref_model.sv tb/sgu_mem_responder.sv tb/sgu_read_agent.sv tb/sgu_apb_driver.sv \
            tb/sgu_stimulus.sv tb/sgu_tb.sv

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_BUILD)
	@test -f $(BENCH_CELLS) || { echo "bench: FAIL, kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@echo "bench: building with Verilator"
	@verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module sgu_tb -Mdir $(BENCH_BUILD)/obj_dir -o Vsgu_tb \
	  $(BENCH_RTL) $(BENCH_TB) -v $(BENCH_CELLS) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/build.log; echo "bench: FAIL, build, see $(BENCH_BUILD)/build.log"; exit 1; }

.PHONY: bench-build
bench-build: $(BENCH_BINARY)

# One run, judged by its last line before the simulator's own report
define bench_run
.PHONY: bench-$(1)
bench-$(1): $(BENCH_BINARY)
	@echo "bench: $(1): running"
	@start=$$$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$(1) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_BUILD)/$(1).log \
	  | grep --line-buffered -E '^\[|BENCH|FIGURE'; \
	seconds=$$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc); \
	if [ "$$$$(grep -v '^- ' $(BENCH_BUILD)/$(1).log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$(1).log; then \
	  printf 'bench: %s: pass, %.1f s\n' $(1) $$$$seconds; \
	else \
	  printf 'bench: %s: FAIL, %.1f s, see %s\n' $(1) $$$$seconds $(BENCH_BUILD)/$(1).log; exit 1; \
	fi
endef

$(foreach run,$(BENCH_RUNS),$(eval $(call bench_run,$(run))))

.PHONY: bench
bench: $(BENCH_BINARY)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$failed -eq 0 ]; then \
	  printf 'bench: all %d runs pass, %.1f s together\n' $(words $(BENCH_RUNS)) $$seconds; \
	else \
	  printf 'bench: FAIL, %d of %d runs failed, %.1f s together\n' $$failed $(words $(BENCH_RUNS)) $$seconds; \
	  exit 1; \
	fi

# Return path latency, reorder store read to bank write, in simulation
.PHONY: return-path
return-path:
	@scripts/return_path.sh
