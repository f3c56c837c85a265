# Edge spacing of M4 to M7 over the whole layout (signoff/rules/edge_spacing.drc, scripts/edge_spacing.py)
# Sign-off's drc check runs the same deck as an own deck (signoff/*.toml, [decks]); these targets run it
# alone on each level's final GDS, in a minute or two, and show it failing on a layout with such gaps.

EDGE_SPACING_BUILD := $(BUILD)/edge-spacing
EDGE_SPACING_RUN = python3 scripts/edge_spacing.py
EDGE_SPACING_INPUTS = signoff/rules/edge_spacing.drc scripts/edge_spacing.py

.PHONY: edge-spacing edge-spacing-slice edge-spacing-top edge-spacing-fault edge-spacing-top-fault
edge-spacing: edge-spacing-slice edge-spacing-top

edge-spacing-slice: slice-final $(EDGE_SPACING_INPUTS)
	$(EDGE_SPACING_RUN) build/slice/results/asap7/sgu_slice/base/6_final.gds sgu_slice $(EDGE_SPACING_BUILD)/sgu_slice

edge-spacing-top: $(EDGE_SPACING_INPUTS)
	@test -f build/top/results/asap7/sgu_top/base/6_final.gds || { echo "edge-spacing: FAIL, no top GDS: make top-final"; exit 1; }
	$(EDGE_SPACING_RUN) build/top/results/asap7/sgu_top/base/6_final.gds sgu_top $(EDGE_SPACING_BUILD)/sgu_top

# The check must fail on each rule's gaps in tests/cases/drc and pass the same shapes at the minimum
edge-spacing-fault: $(EDGE_SPACING_INPUTS) tests/cases/drc/edge_spacing_cases.py
	@rm -rf $(EDGE_SPACING_BUILD)/cases
	@python3 tests/cases/drc/edge_spacing_cases.py $(EDGE_SPACING_BUILD)/cases
	@if $(EDGE_SPACING_RUN) $(EDGE_SPACING_BUILD)/cases/gaps.gds edge_spacing_case $(EDGE_SPACING_BUILD)/cases/gaps \
	  > $(EDGE_SPACING_BUILD)/cases/gaps.out 2>&1; then \
	  cat $(EDGE_SPACING_BUILD)/cases/gaps.out; echo "edge-spacing-fault: FAIL, the check passed a layout with gaps"; exit 1; \
	fi
	@for rule in M4 M5 M6 M7; do \
	  grep -Eq "^$$rule\.S\.1\.any +[1-9][0-9]* markers" $(EDGE_SPACING_BUILD)/cases/gaps.out \
	    || { cat $(EDGE_SPACING_BUILD)/cases/gaps.out; echo "edge-spacing-fault: FAIL, no $$rule marker"; exit 1; }; \
	done
	@$(EDGE_SPACING_RUN) $(EDGE_SPACING_BUILD)/cases/legal.gds edge_spacing_case $(EDGE_SPACING_BUILD)/cases/legal \
	  > $(EDGE_SPACING_BUILD)/cases/legal.out 2>&1 \
	  || { cat $(EDGE_SPACING_BUILD)/cases/legal.out; echo "edge-spacing-fault: FAIL, the check flagged shapes at the minimum"; exit 1; }
	@grep 'FAIL' $(EDGE_SPACING_BUILD)/cases/gaps.out
	@echo "edge-spacing-fault: the check fails on every rule's gaps and passes the same shapes at the minimum, as it must"

# The same check on a copy of the top's final GDS with its old clock pin drawn back in (4 nm from a strap)
edge-spacing-top-fault: $(EDGE_SPACING_INPUTS) tests/cases/drc/plant_clock_pin.py
	@test -f build/top/results/asap7/sgu_top/base/6_final.gds || { echo "edge-spacing: FAIL, no top GDS: make top-final"; exit 1; }
	@rm -rf $(EDGE_SPACING_BUILD)/top-fault
	@mkdir -p $(EDGE_SPACING_BUILD)/top-fault
	@python3 tests/cases/drc/plant_clock_pin.py build/top/results/asap7/sgu_top/base/6_final.gds $(EDGE_SPACING_BUILD)/top-fault/sgu_top.gds
	@if $(EDGE_SPACING_RUN) $(EDGE_SPACING_BUILD)/top-fault/sgu_top.gds sgu_top $(EDGE_SPACING_BUILD)/top-fault \
	  > $(EDGE_SPACING_BUILD)/top-fault/check.out 2>&1; then \
	  cat $(EDGE_SPACING_BUILD)/top-fault/check.out; echo "edge-spacing-top-fault: FAIL, the check passed the old clock pin"; exit 1; \
	fi
	@grep -q '^M5.S.1.any at (736.46[0-9], ' $(EDGE_SPACING_BUILD)/top-fault/check.out \
	  || { cat $(EDGE_SPACING_BUILD)/top-fault/check.out; echo "edge-spacing-top-fault: FAIL, no M5 marker at the old clock pin"; exit 1; }
	@grep -E '^M5.S.1.any at \(736.46|FAIL' $(EDGE_SPACING_BUILD)/top-fault/check.out
	@echo "edge-spacing-top-fault: the check finds the old clock pin beside the VSS strap, as it must"
