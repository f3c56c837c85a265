# CI test command

.PHONY: check
check:
	scripts/ci_check.sh
