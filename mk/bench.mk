# Testbench runs on the RTL (Verilator)

BENCH_BUILD := $(BUILD)/sim-bench
BENCH_THREADS := 4
BENCH_PERIOD_NS := 0.943
BENCH_BINARY := $(BENCH_BUILD)/obj_dir/Vsgu_tb
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# empty_burst repeats the last phase of back_to_back alone, with plusargs to shape it for diagnosis.
# Sign-off's bench takes at most twelve runs, so it runs the phase inside back_to_back.
BENCH_RUNS := workload latency60 one_slice modes back_to_back block_diagonal mreq_stall bad_tags wrap \
              reset_main reset_apb apb empty_burst

# Listed misses: runs that fail on the present RTL. make bench runs them after the others and reports each
# failure without failing itself, and fails once a miss passes, so that the run moves up to BENCH_RUNS.
BENCH_MISSES :=

# Packages first, then the rest of the RTL and the bench. Point BENCH_RTL_DIR and BENCH_BUILD at a copy
# outside the checkout to run the bench on a planted fault or a mutant.
BENCH_RTL_DIR ?= rtl
BENCH_RTL_ALL = $(wildcard $(BENCH_RTL_DIR)/common/*.sv) $(wildcard $(BENCH_RTL_DIR)/top/*.sv) \
                $(wildcard $(BENCH_RTL_DIR)/slice/*.sv) $(wildcard models/*.sv)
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

# The APB interface and the registers alone, for runs that deposit state inside the interface, which sign-off's
# bench must not do. It builds in a folder of its own under BENCH_BUILD from the same BENCH_RTL_DIR.
APB_BENCH_BINARY = $(BENCH_BUILD)/apb/obj_dir/Vsgu_apb_tb
APB_BENCH_RUNS := apb_split apb_reset_sweep apb_error_reset
APB_BENCH_RTL = $(BENCH_RTL_DIR)/common/sgu_reset_sync.sv $(BENCH_RTL_DIR)/common/sgu_sync.sv \
                $(BENCH_RTL_DIR)/top/sgu_apb_interface.sv $(BENCH_RTL_DIR)/top/sgu_registers.sv
APB_BENCH_TB := tb/sgu_ref_model.sv tb/sgu_apb_driver.sv tb/apb/sgu_apb_tb.sv

$(APB_BENCH_BINARY): $(APB_BENCH_RTL) $(APB_BENCH_TB)
	@mkdir -p $(BENCH_BUILD)/apb
	@echo "bench: building the APB bench with Verilator"
	@verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module sgu_apb_tb -Mdir $(BENCH_BUILD)/apb/obj_dir -o Vsgu_apb_tb \
	  $(APB_BENCH_RTL) $(APB_BENCH_TB) > $(BENCH_BUILD)/apb/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/apb/build.log; echo "bench: FAIL, APB bench build, see $(BENCH_BUILD)/apb/build.log"; exit 1; }

.PHONY: bench-build
bench-build: $(BENCH_BINARY) $(APB_BENCH_BINARY)

# One run, judged by its last line before the simulator's own report
define bench_run
.PHONY: bench-$(1)
bench-$(1): $(2)
	@echo "bench: $(1): running"
	@start=$$$$(date +%s.%N); \
	$(2) +test=$(1) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_BUILD)/$(1).log \
	  | grep --line-buffered -E '^\[|BENCH|FIGURE'; \
	seconds=$$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc); \
	if [ "$$$$(grep -v '^- ' $(BENCH_BUILD)/$(1).log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$(1).log; then \
	  printf 'bench: %s: pass, %.1f s\n' $(1) $$$$seconds; \
	else \
	  printf 'bench: %s: FAIL, %.1f s, see %s\n' $(1) $$$$seconds $(BENCH_BUILD)/$(1).log; exit 1; \
	fi
endef

$(foreach run,$(BENCH_RUNS) $(BENCH_MISSES),$(eval $(call bench_run,$(run),$(BENCH_BINARY))))
$(foreach run,$(APB_BENCH_RUNS),$(eval $(call bench_run,$(run),$(APB_BENCH_BINARY))))

.PHONY: bench
bench: $(BENCH_BINARY) $(APB_BENCH_BINARY)
	@failed=0; missed=0; fixed=""; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS) $(APB_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); \
	done; \
	for run in $(BENCH_MISSES); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run; then \
	    fixed="$$fixed $$run"; \
	  else \
	    echo "bench: $$run: listed miss, fails as recorded"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$failed -eq 0 ]; then \
	  printf 'bench: all %d runs pass, %.1f s together, listed misses failing as recorded: %d\n' $(words $(BENCH_RUNS) $(APB_BENCH_RUNS)) $$seconds $$missed; \
	else \
	  printf 'bench: FAIL, %d of %d runs failed, %.1f s together, listed misses failing as recorded: %d\n' $$failed $(words $(BENCH_RUNS) $(APB_BENCH_RUNS)) \
	    $$seconds $$missed; \
	fi; \
	if [ -n "$$fixed" ]; then echo "bench: FAIL, listed misses now pass:$$fixed; move them to BENCH_RUNS"; exit 1; fi; \
	[ $$failed -eq 0 ]

# Planted faults, each applied to a copy of the RTL under BUILD. A target passes only when the run that must catch
# its fault fails with the expected message.
BENCH_FAULT_CASES := tests/cases/bench

# Copy the RTL into $(1)/rtl and change it with the command $(2), which must leave exactly $(3) lines of diff on $(4)
define bench_fault_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl $(1)/rtl
	@$(2)
	@changed=$$(diff rtl/$(4) $(1)/rtl/$(4) | grep -c '^[<>]'); \
	if [ "$$changed" -ne $(3) ]; then echo "bench-fault: FAIL, $$changed lines of $(4) changed, expected $(3)"; exit 1; fi; \
	echo "bench-fault: $(4) changed in $(1)/rtl ($$changed lines)"
endef

# Run $(2) on the copy in $(1), and require it to fail with the message $(3)
define bench_fault_run
	@if $(MAKE) --no-print-directory bench-$(2) BENCH_RTL_DIR=$(1)/rtl BENCH_BUILD=$(1)/sim > $(1)/$(2).out 2>&1; then \
	  cat $(1)/$(2).out; echo "bench-fault: FAIL, $(2) passed on the planted fault"; exit 1; \
	fi
	@grep -E '^bench: .*(FAIL|running)' $(1)/$(2).out | tail -2
	@grep -qF -- '$(3)' $(1)/sim/$(2).log \
	  || { tail -20 $(1)/$(2).out; echo "bench-fault: FAIL, $(2) failed for another reason"; exit 1; }
	@echo "bench-fault: $(2) fails on the planted fault, as it must: $$(grep -m1 -F -- '$(3)' $(1)/sim/$(2).log)"
endef

# The APB interface as it was before its main-alive flag was registered once more and idle drove the request low
APB_SPLIT_FAULT_BUILD := $(BUILD)/apb-split-fault

.PHONY: bench-apb-split-fault
bench-apb-split-fault:
	$(call bench_fault_copy,$(APB_SPLIT_FAULT_BUILD),patch -s -p1 -d $(APB_SPLIT_FAULT_BUILD) < $(BENCH_FAULT_CASES)/apb_alive_unregistered.patch,15,top/sgu_apb_interface.sv)
	$(call bench_fault_run,$(APB_SPLIT_FAULT_BUILD),apb_split,first read after the split: read of ID begun at Q+3 answered)
	$(call bench_fault_run,$(APB_SPLIT_FAULT_BUILD),apb_reset_sweep,expected rdata 0 from P+1)

# The registers as they were before the error flag was kept through a main reset
APB_ERROR_FAULT_BUILD := $(BUILD)/apb-error-fault

.PHONY: bench-apb-error-fault
bench-apb-error-fault:
	$(call bench_fault_copy,$(APB_ERROR_FAULT_BUILD),patch -s -p1 -d $(APB_ERROR_FAULT_BUILD) < $(BENCH_FAULT_CASES)/access_error_reset.patch,8,top/sgu_registers.sv)
	$(call bench_fault_run,$(APB_ERROR_FAULT_BUILD),apb_error_reset,expected slverr with 0)

# A slot counted free one edge after its release, one cycle more in every slot's turnaround
LATENCY60_FAULT_BUILD := $(BUILD)/latency60-fault

.PHONY: bench-latency60-fault
bench-latency60-fault:
	$(call bench_fault_copy,$(LATENCY60_FAULT_BUILD),sed -i -f $(BENCH_FAULT_CASES)/slot_free_late.sed $(LATENCY60_FAULT_BUILD)/rtl/top/sgu_scoreboard.sv,2,top/sgu_scoreboard.sv)
	$(call bench_fault_run,$(LATENCY60_FAULT_BUILD),latency60,expected at least 990)

# A return-ready register that is 1 during the reset, so mret_ready rises as soon as the raw rst_n does
RETURN_READY_FAULT_BUILD := $(BUILD)/return-ready-fault
.PHONY: bench-return-ready-fault
bench-return-ready-fault:
	$(call bench_fault_copy,$(RETURN_READY_FAULT_BUILD),sed -i -f $(BENCH_FAULT_CASES)/return_ready_reset.sed $(RETURN_READY_FAULT_BUILD)/rtl/top/sgu_scoreboard.sv,2,top/sgu_scoreboard.sv)
	$(call bench_fault_run,$(RETURN_READY_FAULT_BUILD),reset_main,mret_ready asserted at edge r+0 after rst_n rose)

# Return path latency, reorder store read to bank write, in simulation
.PHONY: return-path
return-path:
	@scripts/return_path.sh

# Proofs that three mutants left by sign-off change no output. Each runs sby on copies made from the RTL, with the
# mutation applied by sed; MUTANT_PROOF_FAULT=1 plants a nearby mutation that does change an output, and the
# proofs must then fail.
MUTANT_PROOF_BUILD ?= $(BUILD)/mutant-proofs
MUTANT_PROOF_CASES := tests/cases/mutants
MUTANT_PROOF_FAULT ?= 0
MUTANT_DROP_MASK := $(if $(filter 1,$(MUTANT_PROOF_FAULT)),9'd1,9'd2)
MUTANT_SHIFT_LANE := $(if $(filter 1,$(MUTANT_PROOF_FAULT)),21,23)
MUTANT_PREFER_EDIT := $(if $(filter 1,$(MUTANT_PROOF_FAULT)),s/    end else if (buffer_read_enable) begin/    end else begin/,s/      prefer_column <= 1'b0;/      prefer_column <= 1'b1;/)

.PHONY: mutant-proofs
mutant-proofs:
	@rm -rf $(MUTANT_PROOF_BUILD)
	@mkdir -p $(MUTANT_PROOF_BUILD)/drop_window $(MUTANT_PROOF_BUILD)/shift_low $(MUTANT_PROOF_BUILD)/index_reader
	@cp $(MUTANT_PROOF_CASES)/drop_window.sby $(MUTANT_PROOF_CASES)/drop_window_equivalence.sv \
	  $(BENCH_RTL_DIR)/top/sgu_drop_window.sv $(MUTANT_PROOF_BUILD)/drop_window/
	@sed -e 's/^module sgu_drop_window /module sgu_drop_window_mutant /' \
	  -e "s/remaining <= remaining - 9'd1;/remaining <= (remaining - 9'd1) ^ $(MUTANT_DROP_MASK);/" \
	  $(BENCH_RTL_DIR)/top/sgu_drop_window.sv > $(MUTANT_PROOF_BUILD)/drop_window/sgu_drop_window_mutant.sv
	@cp $(MUTANT_PROOF_CASES)/shift_low.sby $(MUTANT_PROOF_CASES)/shift_low_equivalence.sv $(MUTANT_PROOF_BUILD)/shift_low/
	@for unit in pkg at_least top_two keep prefix shift_level shift_low; do \
	  cp $(BENCH_RTL_DIR)/slice/sgu_slice_$$unit.sv $(MUTANT_PROOF_BUILD)/shift_low/; done
	@sed -e 's/^module sgu_slice_shift_level /module sgu_slice_shift_level_mutant /' \
	  -e "s/assign stay = in_valid\[p\] & ~in_distance\[p\]\[DISTANCE_BIT\];/assign stay = in_valid[p] \& ~((DISTANCE_BIT == 1 \&\& p == $(MUTANT_SHIFT_LANE)) ? 1'b0 : in_distance[p][DISTANCE_BIT]);/" \
	  $(BENCH_RTL_DIR)/slice/sgu_slice_shift_level.sv > $(MUTANT_PROOF_BUILD)/shift_low/sgu_slice_shift_level_mutant.sv
	@sed -e 's/^module sgu_slice_shift_low$$/module sgu_slice_shift_low_mutant/' \
	  -e 's/^    sgu_slice_shift_level #(/    sgu_slice_shift_level_mutant #(/' \
	  $(BENCH_RTL_DIR)/slice/sgu_slice_shift_low.sv > $(MUTANT_PROOF_BUILD)/shift_low/sgu_slice_shift_low_mutant.sv
	@cp $(MUTANT_PROOF_CASES)/index_reader.sby $(MUTANT_PROOF_CASES)/index_reader_equivalence.sv \
	  $(BENCH_RTL_DIR)/top/sgu_index_stream.sv $(BENCH_RTL_DIR)/top/sgu_index_reader.sv $(MUTANT_PROOF_BUILD)/index_reader/
	@sed -e 's/^module sgu_index_reader #(/module sgu_index_reader_mutant #(/' -e "$(MUTANT_PREFER_EDIT)" \
	  $(BENCH_RTL_DIR)/top/sgu_index_reader.sv > $(MUTANT_PROOF_BUILD)/index_reader/sgu_index_reader_mutant.sv
	@failed=0; \
	for proof in drop_window shift_low index_reader; do \
	  cd $(abspath $(MUTANT_PROOF_BUILD))/$$proof || { echo "mutant-proofs: $$proof: FAIL, no folder"; failed=1; continue; }; \
	  start=$$(date +%s); \
	  changed=$$(cat *_mutant.sv | diff - <(for f in *_mutant.sv; do sed -n p $${f%_mutant.sv}.sv; done) | grep -c '^<'); \
	  echo "mutant-proofs: $$proof: $$changed mutated lines, proving with sby"; \
	  expected=$$(ls *_mutant.sv | wc -l); \
	  if [ "$$changed" -ne $$((2 * expected)) ]; then echo "mutant-proofs: $$proof: FAIL, the mutation did not apply"; failed=1; continue; fi; \
	  sby -f $$proof.sby > sby.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q 'DONE (PASS' sby.log; then echo "mutant-proofs: $$proof: proved equivalent, $$seconds s"; \
	  else grep -E 'failed assertion|DONE|ERROR' sby.log | tail -3; \
	    echo "mutant-proofs: $$proof: FAIL, see $(MUTANT_PROOF_BUILD)/$$proof/sby.log"; failed=1; fi; \
	done; \
	exit $$failed
