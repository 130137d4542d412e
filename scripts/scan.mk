# ============================================================================
# scan.mk   Scan shift simulation of the tile and the top
# ============================================================================

SCAN_OUT          = build/checks
SCAN_THREADS     ?= 4
TILE_SCAN_NETLIST ?= build/vsw_tile/results/asap7/vsw_tile/base/6_final.v
TOP_SCAN_NETLIST  ?= build/vsw_top/results/asap7/vsw_top/eco/6_final.v

.PHONY: check-scan-tile check-scan-top check-scan-selftest

# ----------------------------------------------------------------------------
# Shift through every chain
# ----------------------------------------------------------------------------

check-scan-tile:
	python3 scripts/check_scan.py --level vsw_tile --netlist $(TILE_SCAN_NETLIST) \
	  --out $(SCAN_OUT)/scan_tile --threads $(SCAN_THREADS)

check-scan-top:
	python3 scripts/check_scan.py --level vsw_top --netlist $(TOP_SCAN_NETLIST) \
	  --tile-netlist $(TILE_SCAN_NETLIST) --out $(SCAN_OUT)/scan_top --threads $(SCAN_THREADS)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A copy of the tile whose first stitched scan input is tied low must fail
check-scan-selftest:
	rm -rf $(SCAN_OUT)/scan_selftest
	mkdir -p $(SCAN_OUT)/scan_selftest
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(TILE_SCAN_NETLIST) > $(SCAN_OUT)/scan_selftest/vsw_tile_tied.v
	grep -q "\.SI(1'b0)" $(SCAN_OUT)/scan_selftest/vsw_tile_tied.v
	$(call EXPECT_FAILURE,SCAN,$(SCAN_OUT)/scan_selftest/check.log, \
	  python3 scripts/check_scan.py --level vsw_tile --netlist $(SCAN_OUT)/scan_selftest/vsw_tile_tied.v \
	    --out $(SCAN_OUT)/scan_selftest --threads $(SCAN_THREADS), \
	  a tile with one scan input tied low is rejected, \
	  a tile with one scan input tied low is not rejected, \
	  -Eq "^miss: chain [0-9]+: scan_out\[[0-9]+\] stays at [01]$$", \
	  -q "^SCAN FAIL")
