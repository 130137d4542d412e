# ============================================================================
# toggle.mk   Virus and workload toggle rate check
# ============================================================================

TOGGLE_OUT     = build/checks/toggle
TOGGLE_THREADS ?= 4

.PHONY: check-toggle check-toggle-selftest

# The table by unit group is kept in check.log and summary.json
check-toggle:
	mkdir -p $(TOGGLE_OUT)
	python3 scripts/check_toggle.py --out $(TOGGLE_OUT) --threads $(TOGGLE_THREADS) \
	  > $(TOGGLE_OUT)/check.log 2>&1; status=$$?; cat $(TOGGLE_OUT)/check.log; exit $$status

# The workload compared with itself has a ratio of 1.0 and must be rejected.
# With the two runs swapped, every unit group toggles less under the taken
# virus than under the taken workload and must be listed as a weakness.
check-toggle-selftest:
	mkdir -p $(TOGGLE_OUT)
	! python3 scripts/check_toggle.py --out $(TOGGLE_OUT) --threads $(TOGGLE_THREADS) --reuse \
	  --virus workload --summary $(TOGGLE_OUT)/selftest.json > $(TOGGLE_OUT)/selftest.log 2>&1
	grep -q "whole-design ratio 1.000 is below 1.5" $(TOGGLE_OUT)/selftest.log
	grep -q "TOGGLE FAIL" $(TOGGLE_OUT)/selftest.log
	! python3 scripts/check_toggle.py --out $(TOGGLE_OUT) --threads $(TOGGLE_THREADS) --reuse \
	  --virus workload --workload virus --summary $(TOGGLE_OUT)/selftest_swapped.json \
	  > $(TOGGLE_OUT)/selftest_swapped.log 2>&1
	grep -q "^weakness: encoders: workload .* is below virus" $(TOGGLE_OUT)/selftest_swapped.log
	test $$(grep -c "^weakness: " $(TOGGLE_OUT)/selftest_swapped.log) = 5
	grep -q "TOGGLE FAIL" $(TOGGLE_OUT)/selftest_swapped.log
	@echo "TOGGLE SELFTEST PASS: equal runs are rejected and swapped runs list every weaker group"
