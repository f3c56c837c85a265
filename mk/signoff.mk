# Sign-off of both levels from the committed files

SIGNOFF_JOBS ?= 8

.PHONY: signoff slice-signoff top-signoff
slice-signoff: slice-final
	signoff run signoff/sgu_slice.toml -j $(SIGNOFF_JOBS)

top-signoff: top-final slice-signoff
	signoff run signoff/sgu_top.toml -j $(SIGNOFF_JOBS)

# Both levels to GDS, the sign-off command on each, then the project's own checks
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory top-signoff && \
	$(MAKE) --no-print-directory scan-shift reset-sim return-path flat; \
	status=$$?; \
	echo "signoff: make targets ended with status $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status
