# ============================================================================
# toggle.mk   Virus and workload toggle rate check
# ============================================================================

TOGGLE_OUT     = build/checks/toggle
TOGGLE_THREADS ?= 4

.PHONY: check-toggle check-toggle-selftest

check-toggle:
	python3 scripts/check_toggle.py --out $(TOGGLE_OUT) --threads $(TOGGLE_THREADS)

# The workload compared with itself has a ratio of 1.0 and must be rejected
check-toggle-selftest:
	mkdir -p $(TOGGLE_OUT)
	! python3 scripts/check_toggle.py --out $(TOGGLE_OUT) --threads $(TOGGLE_THREADS) --reuse \
	  --virus workload > $(TOGGLE_OUT)/selftest.log 2>&1
	grep -q "whole-design ratio 1.000 is below 1.5" $(TOGGLE_OUT)/selftest.log
	grep -q "TOGGLE FAIL" $(TOGGLE_OUT)/selftest.log
