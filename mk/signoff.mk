# Sign-off of both levels from the committed files

SIGNOFF_JOBS ?= 8

.PHONY: signoff slice-signoff top-signoff
slice-signoff: slice-final
	signoff run signoff/sgu_slice.toml -j $(SIGNOFF_JOBS)

# The top reads the slice's final views, so build the slice first (make slice-final)
top-signoff: top-final
	signoff run signoff/sgu_top.toml -j $(SIGNOFF_JOBS)

# Both levels to GDS, the sign-off command on each, the hand-off views, then the project's own checks
# Each step runs in a make of its own, so that the top finds the slice's final database, and a
# failing step does not stop the others; the target fails if any step failed.
SIGNOFF_STEPS = slice-signoff top-signoff edge-spacing views scan-shift reset-sim return-path flat

signoff:
	@start=$$(date +%s); status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	echo "signoff: steps ended with status $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status
