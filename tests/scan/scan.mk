SCAN_WORK := $(CURDIR)/build/scan
SCAN_ODB ?= $(PLACED_ODB)
SCAN_STITCH_LOG := $(FLOW_LOGS)/3_1_place_gp_skip_io.log
SCAN_BROKEN_CHAIN ?= 3

.PHONY: scan-sim scan-sim-broken

scan-sim:
	bash tests/scan/run_scan.sh $(SCAN_ODB) $(SCAN_STITCH_LOG) $(SCAN_WORK)/shift

# The middle flop of one chain has its SI tied to 0. That chain must fail and the other seven pass.
scan-sim-broken:
	@mkdir -p $(SCAN_WORK)
	! bash tests/scan/run_scan.sh $(SCAN_ODB) $(SCAN_STITCH_LOG) $(SCAN_WORK)/broken $(SCAN_BROKEN_CHAIN) \
		> $(SCAN_WORK)/broken.log 2>&1
	@cat $(SCAN_WORK)/broken.log
	grep -q "^FAIL chain $(SCAN_BROKEN_CHAIN) on core_clk: [0-9]* of 64 bits wrong" $(SCAN_WORK)/broken.log
	grep -q "^SCAN FAIL: 1 of 8 chains broken" $(SCAN_WORK)/broken.log
	test $$(grep -c "^PASS chain" $(SCAN_WORK)/broken.log) -eq 7
	@echo "scan-sim caught the broken chain $(SCAN_BROKEN_CHAIN)"
