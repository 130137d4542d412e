# ============================================================================
# signoff.mk   Flat timing, IR maps and hand-off after sign-off
# ============================================================================

FLAT_TILE    ?= build/signoff/vsw_tile
FLAT_TOP     ?= build/signoff/vsw_top
FLAT_RUNS    ?= build/flat
FLAT_STA      = sta -no_splash -no_init -threads $(1) -exit scripts/flat_timing.tcl

FLAT_SESSIONS = func-slow func-fast shift-slow shift-fast

.PHONY: check-flat check-flat-selftest ir-maps $(addprefix flat-,$(FLAT_SESSIONS))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Each session loads one mode at one corner. A session that fails still
# leaves its report, and the verdict is read from every summary at the end.
check-flat:
	rm -rf $(FLAT_RUNS)/func $(FLAT_RUNS)/shift
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 4 $(addprefix flat-,$(FLAT_SESSIONS))
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  summary=$(FLAT_RUNS)/$$(echo $$session | tr - /)/summary.txt; \
	  if grep -q "^FLAT PASS" $$summary 2>/dev/null; then \
	    echo "$$session: pass"; \
	  else \
	    echo "$$session: fail"; \
	    failed=1; \
	  fi; \
	  grep -E "^(setup|hold) .*(WNS|boundary)|^miss" $$summary 2>/dev/null | sed 's/^/  /'; \
	done; \
	if [ $$failed = 0 ]; then echo "FLAT PASS"; else echo "FLAT FAIL"; exit 1; fi

$(addprefix flat-,$(FLAT_SESSIONS)): flat-%:
	mkdir -p $(FLAT_RUNS)/$(subst -,/,$*)
	-FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_TILE=$(FLAT_TILE) FLAT_TOP=$(FLAT_TOP) FLAT_OUT=$(FLAT_RUNS)/$(subst -,/,$*) \
	  $(call FLAT_STA,1) > $(FLAT_RUNS)/$(subst -,/,$*)/flat.log 2>&1

# The top's functional SDC with the core clock cut to 400 ps must fail on
# setup slack, and without its scan_en case analysis the scan inputs' false
# setup paths must fail their proof
check-flat-selftest:
	rm -rf $(FLAT_RUNS)/selftest
	mkdir -p $(FLAT_RUNS)/selftest
	sed 's/-period 909  -waveform {0 454.5}/-period 400 -waveform {0 200}/' \
	  constraints/vsw_top_func.sdc > $(FLAT_RUNS)/selftest/vsw_top_func_400ps.sdc
	grep -q -- "-period 400 " $(FLAT_RUNS)/selftest/vsw_top_func_400ps.sdc
	-FLAT_MODE=func FLAT_CORNER=slow FLAT_TILE=$(FLAT_TILE) FLAT_TOP=$(FLAT_TOP) \
	  FLAT_SDC=$(FLAT_RUNS)/selftest/vsw_top_func_400ps.sdc FLAT_OUT=$(FLAT_RUNS)/selftest \
	  $(call FLAT_STA,4) > $(FLAT_RUNS)/selftest/flat.log 2>&1
	@grep "^miss" $(FLAT_RUNS)/selftest/summary.txt || true
	@if grep -q "^miss: setup slack -" $(FLAT_RUNS)/selftest/summary.txt \
	    && grep -q "^FLAT FAIL" $(FLAT_RUNS)/selftest/summary.txt; then \
	  echo "FLAT SELFTEST PASS: a 400 ps core clock is rejected on setup slack"; \
	else \
	  echo "FLAT SELFTEST FAIL: a 400 ps core clock is not rejected on setup slack"; \
	  exit 1; \
	fi
	mkdir -p $(FLAT_RUNS)/selftest/scan_en
	grep -v "^set_case_analysis 0 \[get_ports scan_en\]" constraints/vsw_top_func.sdc \
	  > $(FLAT_RUNS)/selftest/scan_en/vsw_top_func_scan_en_free.sdc
	! grep -q "set_case_analysis.*scan_en" $(FLAT_RUNS)/selftest/scan_en/vsw_top_func_scan_en_free.sdc
	-FLAT_MODE=func FLAT_CORNER=slow FLAT_TILE=$(FLAT_TILE) FLAT_TOP=$(FLAT_TOP) \
	  FLAT_SDC=$(FLAT_RUNS)/selftest/scan_en/vsw_top_func_scan_en_free.sdc FLAT_OUT=$(FLAT_RUNS)/selftest/scan_en \
	  $(call FLAT_STA,4) > $(FLAT_RUNS)/selftest/scan_en/flat.log 2>&1
	@grep -m3 "^miss: scan input" $(FLAT_RUNS)/selftest/scan_en/summary.txt || true
	@if grep -q "^miss: scan input .*whose scan enable is .*, not 0" $(FLAT_RUNS)/selftest/scan_en/summary.txt \
	    && grep -q "^FLAT FAIL" $(FLAT_RUNS)/selftest/scan_en/summary.txt; then \
	  echo "FLAT SELFTEST PASS: scan inputs with scan_en left free are rejected as false setup paths"; \
	else \
	  echo "FLAT SELFTEST FAIL: scan inputs with scan_en left free are not rejected"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------

IR_FOLDER   ?= build/signoff
IR_PICTURES ?= runs/img
IR_KIT_LEFS  = $(addprefix $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/, \
                 fakeregfile_128x64.lef fakeram7_128x64.lef)

# Sign-off's voltage files of each supply net become runs/img/LEVEL_ir_NET.png
ir-maps:
	mkdir -p $(IR_PICTURES)
	for level in vsw_tile vsw_top; do \
	  python3 scripts/ir_map.py --level $$level --signoff $(IR_FOLDER)/$$level \
	    --config signoff/$$level.toml $(addprefix --lef ,$(IR_KIT_LEFS)) --out $(IR_PICTURES) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF          = build/handoff
HANDOFF_ACTIVITY = build/activity
HANDOFF_TESTS    = virus workload
HANDOFF_THREADS ?= 3
HANDOFF_SAIF     = $(foreach test,$(HANDOFF_TESTS),$(HANDOFF_ACTIVITY)/$(test).saif.gz)
HANDOFF_NETLISTS = $(TILE_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.v

# The bench on the final netlists of both levels, for the activity of every net
$(HANDOFF_SAIF) &: $(HANDOFF_NETLISTS) scripts/handoff_activity.py designs/vsw_top.json \
                   $(wildcard tb/*.sv tb/models/*.sv tests/models/*.v) \
                   $(foreach test,$(HANDOFF_TESTS),$(wildcard tests/cases/$(test)/*))
	python3 scripts/handoff_activity.py $(addprefix --netlist ,$(HANDOFF_NETLISTS)) \
	  $(addprefix --test ,$(HANDOFF_TESTS)) --work $(HANDOFF_ACTIVITY)/work --out $(HANDOFF_ACTIVITY) \
	  --threads $(HANDOFF_THREADS)

# Signed-off databases of both levels with their views, constraints by mode,
# the virus and workload vectors with their SAIF, and the drop maps of the
# sign-off runs. The manifest fails on any missing input and on a GDS that
# the level's sign-off run did not judge.
handoff: tile-views top-views $(HANDOFF_SAIF)
	@test "$(TILE_VIEWS_FROM)" = routed || { echo "handoff: the tile's views must come from the routed tile"; exit 1; }
	rm -rf $(HANDOFF)
	for level in vsw_tile vsw_top; do \
	  python3 scripts/ir_map.py --level $$level --signoff $(IR_FOLDER)/$$level \
	    --config signoff/$$level.toml $(addprefix --lef ,$(IR_KIT_LEFS)) --out $(HANDOFF)/$$level/ir || exit 1; \
	done
	python3 scripts/handoff.py --out $(HANDOFF) --signoff $(IR_FOLDER) \
	  --level vsw_tile base $(TILE_RESULTS) $(TILE_VIEW_DIR) \
	  --level vsw_top eco $(TOP_FINAL_RESULTS) $(TOP_VIEW_DIR) \
	  --activity $(HANDOFF_ACTIVITY) $(addprefix --test ,$(HANDOFF_TESTS))
	cat $(HANDOFF)/MANIFEST.txt
