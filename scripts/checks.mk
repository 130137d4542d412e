# ============================================================================
# checks.mk   Latency, reset, SLVT and write-rate checks with tests
# ============================================================================

CHECKS_OUT     = build/checks
SLVT_TILE_ODB  = build/vsw_tile/results/asap7/vsw_tile/base/3_place.odb
SLVT_TOP_ODB   = build/vsw_top/results/asap7/vsw_top/base/3_place.odb

.PHONY: checks check-latency check-latency-selftest check-reset check-reset-selftest \
        check-slvt check-slvt-selftest check-axi-round-trip check-axi-round-trip-selftest

checks: check-latency check-latency-selftest check-reset check-reset-selftest \
        check-slvt check-slvt-selftest

# ----------------------------------------------------------------------------
# Word latency
# ----------------------------------------------------------------------------

check-latency:
	python3 scripts/check_latency.py --out $(CHECKS_OUT)/latency

# A copy of the RTL with five more stages in the merge path must fail
check-latency-selftest:
	rm -rf $(CHECKS_OUT)/latency_selftest
	mkdir -p $(CHECKS_OUT)/latency_selftest
	cp -r rtl $(CHECKS_OUT)/latency_selftest/rtl
	patch -s -d $(CHECKS_OUT)/latency_selftest -p1 < tests/latency/merge_extra_stages.patch
	$(call EXPECT_FAILURE,LATENCY,$(CHECKS_OUT)/latency_selftest/check.log, \
	  python3 scripts/check_latency.py --rtl $(CHECKS_OUT)/latency_selftest/rtl \
	    --out $(CHECKS_OUT)/latency_selftest, \
	  a merge path five stages longer is rejected, \
	  a merge path five stages longer is not rejected on its latency, \
	  -q "^LATENCY FAIL: worst")

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

check-reset:
	python3 scripts/check_reset.py --out $(CHECKS_OUT)/reset

# A copy of the RTL whose m_axi_awvalid flop has no reset must fail
check-reset-selftest:
	rm -rf $(CHECKS_OUT)/reset_selftest
	mkdir -p $(CHECKS_OUT)/reset_selftest
	cp -r rtl $(CHECKS_OUT)/reset_selftest/rtl
	patch -s -d $(CHECKS_OUT)/reset_selftest -p1 < tests/reset/awvalid_no_reset.patch
	$(call EXPECT_FAILURE,RESET,$(CHECKS_OUT)/reset_selftest/check.log, \
	  python3 scripts/check_reset.py --rtl $(CHECKS_OUT)/reset_selftest/rtl \
	    --out $(CHECKS_OUT)/reset_selftest, \
	  m_axi_awvalid without reset is rejected, \
	  m_axi_awvalid without reset is not rejected, \
	  -q "^miss: m_axi_awvalid unknown", \
	  -q "^RESET FAIL")

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check-slvt:
	openroad -python -exit scripts/check_slvt.py --tile $(SLVT_TILE_ODB) --top $(SLVT_TOP_ODB)

# A tile with half its cells swapped to SLVT must fail
check-slvt-selftest:
	rm -rf $(CHECKS_OUT)/slvt_selftest
	mkdir -p $(CHECKS_OUT)/slvt_selftest
	openroad -python -exit scripts/check_slvt_swap.py --tile $(SLVT_TILE_ODB) \
	  --out $(CHECKS_OUT)/slvt_selftest/vsw_tile_swapped.odb
	$(call EXPECT_FAILURE,SLVT,$(CHECKS_OUT)/slvt_selftest/check.log, \
	  openroad -python -exit scripts/check_slvt.py --tile $(CHECKS_OUT)/slvt_selftest/vsw_tile_swapped.odb \
	    --top $(SLVT_TOP_ODB), \
	  a tile with half its cells on SLVT is rejected, \
	  a tile with half its cells on SLVT is not rejected, \
	  -q "^SLVT FAIL: vsw_tile")

# ----------------------------------------------------------------------------
# Write master round trip
# ----------------------------------------------------------------------------

AXI_TRIP ?= 128
AXI_OUT   = $(CHECKS_OUT)/axi_round_trip/trip_$(AXI_TRIP)
AXI_LOG   = $(AXI_OUT)/run.log
AXI_RTL   = rtl/vsw_pkg.sv rtl/vsw_clock_gate.sv rtl/vsw_axi_wr.sv tests/models/ICGx2_ASAP7_75t_L.v

# The write master's own testbench at one AW-to-B round trip, which passes
# only at one beat per cycle over its window. This check is not part of
# checks, because it fails on the current write master and would stop the
# SLVT checks there (axi_round_trip in the pending list).
check-axi-round-trip:
	rm -rf $(AXI_OUT)
	mkdir -p $(AXI_OUT)
	iverilog -g2012 -o $(AXI_OUT)/vsw_axi_wr_tb.vvp -s vsw_axi_wr_tb $(AXI_RTL) tb/vsw_axi_wr_tb.sv
	-timeout 300 vvp -n $(AXI_OUT)/vsw_axi_wr_tb.vvp +trip=$(AXI_TRIP) +seed=2 > $(AXI_LOG) 2>&1
	@cat $(AXI_LOG)
	@rate=$$(sed -n 's/^round trip $(AXI_TRIP) to $(AXI_TRIP) cycles: .*, \([0-9.]*\) beats per cycle$$/\1/p' $(AXI_LOG)); \
	if [ -z "$$rate" ]; then \
	  echo "AXI ROUND TRIP FAIL: no rate at $(AXI_TRIP) cycles in $(AXI_LOG)"; \
	  exit 1; \
	elif [ "$$rate" != 1.0000 ]; then \
	  echo "AXI ROUND TRIP FAIL: $$rate beats per cycle at a round trip of $(AXI_TRIP) cycles, 1.0000 required"; \
	  exit 1; \
	elif ! grep -qx "BENCH PASS" $(AXI_LOG) || grep -q "BENCH FAIL" $(AXI_LOG); then \
	  echo "AXI ROUND TRIP FAIL: the testbench does not pass at $(AXI_TRIP) cycles, see $(AXI_LOG)"; \
	  exit 1; \
	fi; \
	echo "AXI ROUND TRIP PASS: 1.0000 beats per cycle at a round trip of $(AXI_TRIP) cycles"

# A round trip of 160 cycles, where the testbench passes at 0.7901 beats per
# cycle, must fail on its rate
check-axi-round-trip-selftest:
	mkdir -p $(CHECKS_OUT)/axi_round_trip
	$(call EXPECT_FAILURE,AXI ROUND TRIP,$(CHECKS_OUT)/axi_round_trip/selftest.log, \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-axi-round-trip AXI_TRIP=160, \
	  a round trip of 160 cycles is rejected on its rate, \
	  a round trip of 160 cycles is not rejected on its rate, \
	  -q "^AXI ROUND TRIP FAIL: 0.7901 beats per cycle at a round trip of 160 cycles", \
	  -q "^BENCH PASS")
