# Murphi models of the reorder scoreboard

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Check one model: run name, model, switches set to true, expected failure (empty: must pass)
define model_check
.PHONY: model-$(1)
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(1): generating"
	@sed -e '' $(foreach switch,$(3),-e 's/^  $(switch) : false;/  $(switch) : true;/') \
	  model/$(2).m > $(MODEL_BUILD)/$(1).m
	@for switch in $(3); do \
	  grep -q "^  $$$$switch : true;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model: $(1): FAIL, switch $$$$switch not found"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): checking"
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, stopped after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z '$(4)' ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1): pass, $$$$states states, $$$$seconds s"; \
	  else \
	    echo "model: $(1): FAIL (exit $$$$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$$$status -eq 1 ] && grep -qF '$(4)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1): fails as expected, $$$$states states, $$$$seconds s:" '$(4)'; \
	else \
	  echo "model: $(1): FAIL (exit $$$$status), expected the failure:" '$(4)'; exit 1; \
	fi
MODEL_RUNS += model-$(1)
endef

# Run the models as specified: returns are taken only once their request has been sent
$(eval $(call model_check,messages,scoreboard_messages,STRAY_BEFORE_ISSUE ACCEPT_AFTER_ISSUE,))
$(eval $(call model_check,pipeline,scoreboard_pipeline,,))

# Show the counterexamples of the first plan, which took a return from the grant on
$(eval $(call model_check,messages-stray-before-issue,scoreboard_messages,STRAY_BEFORE_ISSUE,stray return dropped and recorded as specified))
$(eval $(call model_check,messages-late-return,scoreboard_messages,LATE_RETURN_AFTER_RESET,return handled as specified))
$(eval $(call model_check,pipeline-stray-at-grant,scoreboard_pipeline,STRAY_AT_GRANT,stray return dropped))

# Show that every check fails on a planted fault
$(eval $(call model_check,messages-allocate-at-handshake,scoreboard_messages,ALLOCATE_AT_HANDSHAKE,tag owned by one outstanding request))
$(eval $(call model_check,messages-write-at-head,scoreboard_messages,WRITE_AT_HEAD,release returns the line of its owner))
$(eval $(call model_check,messages-release-any,scoreboard_messages,RELEASE_ANY_RETURNED,release in request order))
$(eval $(call model_check,messages-handshake-needs-full-queue,scoreboard_messages,HANDSHAKE_NEEDS_FULL_QUEUE,liveness property "scoreboard drains" violated))
$(eval $(call model_check,pipeline-release-at-capture,scoreboard_pipeline,RELEASE_AT_CAPTURE,release reads the line of its owner))
$(eval $(call model_check,pipeline-early-index-release,scoreboard_pipeline,EARLY_INDEX_RELEASE,staging register never overwritten))
$(eval $(call model_check,pipeline-release-past-held-index,scoreboard_pipeline,RELEASE_PAST_HELD_INDEX,release in request order))

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: FAIL, rumur is not installed (apt package rumur)"; exit 1; }
	@$(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) $(MODEL_RUNS)
	@echo "model: all runs as expected"
