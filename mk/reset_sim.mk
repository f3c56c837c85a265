# Four-state reset simulation of the top with its slices

.PHONY: reset-sim reset-sim-fault
reset-sim:
	scripts/reset_sim.sh

# Show that the check fails when the drop window's counter has no reset
reset-sim-fault:
	@mkdir -p build/reset-sim
	@if RESET_SIM_BUILD=build/reset-sim/fault RESET_SIM_REPLACE=tests/cases/reset_sim/sgu_drop_window.sv \
	  scripts/reset_sim.sh > build/reset-sim/fault.log 2>&1; then \
	  cat build/reset-sim/fault.log; echo "reset-sim: FAIL, the check passed a drop window without reset"; exit 1; \
	fi
	@grep -E '^reset-sim: (.* FAIL, unknown|ERROR )' build/reset-sim/fault.log | head -8
	@grep -q '^reset-sim: mreq_valid FAIL, unknown' build/reset-sim/fault.log \
	  || { cat build/reset-sim/fault.log; echo "reset-sim: FAIL, the damaged copy failed for another reason"; exit 1; }
	@echo "reset-sim: the drop window without reset fails the check, as it must"
