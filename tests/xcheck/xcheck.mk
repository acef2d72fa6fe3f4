XCHECK_WORK := $(CURDIR)/build/xcheck
XCHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
XCHECK_BROKEN_FLOP ?= u_packer/dout_valid_reg

.PHONY: xcheck xcheck-broken

xcheck:
	bash tests/xcheck/run_xcheck.sh $(XCHECK_NETLIST) $(XCHECK_WORK)/clean

# dout_valid leaves a flop that no longer sees the reset, so it must stay unknown after release
xcheck-broken:
	@mkdir -p $(XCHECK_WORK)
	! bash tests/xcheck/run_xcheck.sh $(XCHECK_NETLIST) $(XCHECK_WORK)/broken $(XCHECK_BROKEN_FLOP) \
		> $(XCHECK_WORK)/broken.log 2>&1
	@cat $(XCHECK_WORK)/broken.log
	grep -q "^FAIL core_clk edge [0-9]*: dout_valid unknown" $(XCHECK_WORK)/broken.log
	grep -q "^XCHECK FAIL" $(XCHECK_WORK)/broken.log
	@echo "xcheck caught the unreset flop $(XCHECK_BROKEN_FLOP)"
