# Scan shift simulation of the final netlists

SCAN_BUILD := $(BUILD)/scan-sim
SCAN_THREADS := 6
SCAN_SIMULATOR ?= verilator
SCAN_RUN = python3 scripts/scan_shift.py --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS)

# SCAN_FROM=placed takes netlists written from the placed databases, before routing exists
SCAN_FROM ?= final
ifeq ($(SCAN_FROM),placed)
SCAN_SLICE_NETLIST ?= $(SCAN_BUILD)/slice_placed.v
SCAN_TOP_NETLIST ?= $(SCAN_BUILD)/top_placed.v
else
SCAN_SLICE_NETLIST ?= build/slice/results/asap7/sgu_slice/base/6_final.v
SCAN_TOP_NETLIST ?= build/top/results/asap7/sgu_top/base/6_final.v
endif

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-fault scan-netlists-placed

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(if $(filter placed,$(SCAN_FROM)),scan-netlists-placed)
	$(SCAN_RUN) --netlist $(SCAN_SLICE_NETLIST) --build $(SCAN_BUILD)/slice

# Shift through the full chip, the slice's netlist in each of the four instances, so that the top's port buffers
# and its wiring into every slice are simulated and not assumed
scan-shift-top: $(if $(filter placed,$(SCAN_FROM)),scan-netlists-placed)
	$(SCAN_RUN) --netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) --build $(SCAN_BUILD)/top

# Write the placed databases' netlists; the databases are only read
scan-netlists-placed:
	@mkdir -p $(SCAN_BUILD)
	@for level in slice top; do \
	  database=build/$$level/results/asap7/sgu_$$level/base/3_5_place_dp.odb; \
	  test -f $$database || { echo "scan-shift: FAIL, $$database not found"; exit 1; }; \
	  echo "read_db $$database; write_verilog $(SCAN_BUILD)/$${level}_placed.v" > $(SCAN_BUILD)/write_$$level.tcl; \
	  openroad -no_init -exit -threads 2 $(SCAN_BUILD)/write_$$level.tcl > $(SCAN_BUILD)/write_$$level.log 2>&1 \
	    || { echo "scan-shift: FAIL, openroad, see $(SCAN_BUILD)/write_$$level.log"; exit 1; }; \
	  echo "scan-shift: wrote $(SCAN_BUILD)/$${level}_placed.v from $$database"; \
	done

# Show that the check passes a small good netlist and fails each damaged copy of it
SCAN_CASES := tests/cases/scan_shift
scan-shift-fault:
	@$(SCAN_RUN) --netlist $(SCAN_CASES)/scan_demo.v --build $(SCAN_BUILD)/fault/good > $(SCAN_BUILD)/fault_good.log 2>&1 \
	  || { cat $(SCAN_BUILD)/fault_good.log; echo "scan-shift: FAIL, the good netlist did not pass"; exit 1; }
	@echo "scan-shift: the good netlist passes"
	@for case in swapped:'chain 0: scan_in\[0\] ends at scan_out\[1\]' \
	             broken:'chain 0: scan_in\[0\] breaks at' \
	             enable:'chain 0: .* bits wrong'; do \
	  name=$${case%%:*}; pattern=$${case#*:}; log=$(SCAN_BUILD)/fault_$$name.log; \
	  if $(SCAN_RUN) --netlist $(SCAN_CASES)/scan_demo_$$name.v --build $(SCAN_BUILD)/fault/$$name > $$log 2>&1; then \
	    cat $$log; echo "scan-shift: FAIL, the check passed scan_demo_$$name.v"; exit 1; \
	  fi; \
	  grep -q "$$pattern" $$log || { cat $$log; echo "scan-shift: FAIL, scan_demo_$$name.v failed for another reason"; exit 1; }; \
	  echo "scan-shift: scan_demo_$$name.v fails, as it must: $$(grep -m1 "$$pattern" $$log | sed 's/^ *//')"; \
	done
