TB_TOP := ldpc_slice_tb
TB_DIR ?= build/tb
TB_BIN := $(TB_DIR)/obj/V$(TB_TOP)
TB_PERIOD_NS := 0.95
TB_EXTRA ?=

# packages first, so that every unit sees them
TB_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/models/*.sv)
TB_SOURCES := $(TB_RTL) tb/ldpc_slice_tb.sv

# one run per entry, plusargs separated by commas
TB_RUNS := \
	test=workload \
	test=rotations \
	test=sparse,seed=3 \
	test=backpressure,seed=5 \
	test=framing,seed=2 \
	test=core_reset,seed=4 \
	test=fabric_reset,seed=6 \
	test=both_resets,seed=7 \
	test=undecodable \
	test=registers,seed=8 \
	test=reset_sweep,seed=9 \
	test=random,seed=10 \
	test=stale_status,seed=11

.PHONY: test tb-build copies-assert-test stale-status-test hd-count-reset-test reset-timing reset-timing-test

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_SOURCES)
	@mkdir -p $(TB_DIR)/obj
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
		--top-module $(TB_TOP) --Mdir $(TB_DIR)/obj \
		$(TB_SOURCES)

test: $(TB_BIN)
	@mkdir -p $(TB_DIR)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
		args="+$${run//,/ +} $(TB_EXTRA) +period_ns=$(TB_PERIOD_NS)"; \
		log=$(TB_DIR)/logs/$${run//[=,]/_}.log; \
		start=$$(date +%s.%N); \
		$(TB_BIN) $$args > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			printf '%-28s pass  %6.2f s\n' "$$run" $$seconds; \
		else \
			printf '%-28s FAIL  %6.2f s  (%s)\n' "$$run" $$seconds $$log; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# A lane group's copy of advance held at 1 must stop the workload run at the copies' assertion.
TB_BROKEN_DIR := $(TB_DIR)/broken_copy
copies-assert-test:
	@mkdir -p $(TB_BROKEN_DIR)/obj
	sed 's/lane_advance <= {8{advance_ahead}};/lane_advance <= {{7{advance_ahead}}, 1'"'"'b1};/' \
		rtl/ldpc_scheduler.sv > $(TB_BROKEN_DIR)/ldpc_scheduler.sv
	! cmp -s rtl/ldpc_scheduler.sv $(TB_BROKEN_DIR)/ldpc_scheduler.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
		--top-module $(TB_TOP) --Mdir $(TB_BROKEN_DIR)/obj \
		$(filter-out rtl/ldpc_scheduler.sv,$(TB_RTL)) $(TB_BROKEN_DIR)/ldpc_scheduler.sv tb/ldpc_slice_tb.sv
	! $(TB_BROKEN_DIR)/obj/V$(TB_TOP) +test=workload +period_ns=$(TB_PERIOD_NS) > $(TB_BROKEN_DIR)/workload.log 2>&1
	grep -q "ldpc_scheduler.sv:[0-9]*: Assertion failed" $(TB_BROKEN_DIR)/workload.log
	@echo "the copies' assertion stopped the broken copy"

# A status receiver that captures a request already up when it leaves reset
# shows a snapshot from before a fabric reset, which the stale_status run must catch.
TB_STALE_DIR := $(TB_DIR)/stale_capture
stale-status-test:
	@mkdir -p $(TB_STALE_DIR)/obj
	sed 's/assign capture = armed & req_synced & ~ack;/assign capture = req_synced \& ~ack;/' \
		rtl/ldpc_handshake_rx.sv > $(TB_STALE_DIR)/ldpc_handshake_rx.sv
	! cmp -s rtl/ldpc_handshake_rx.sv $(TB_STALE_DIR)/ldpc_handshake_rx.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
		--top-module $(TB_TOP) --Mdir $(TB_STALE_DIR)/obj \
		$(filter-out rtl/ldpc_handshake_rx.sv,$(TB_RTL)) $(TB_STALE_DIR)/ldpc_handshake_rx.sv tb/ldpc_slice_tb.sv
	$(TB_STALE_DIR)/obj/V$(TB_TOP) +test=stale_status +seed=11 +period_ns=$(TB_PERIOD_NS) > $(TB_STALE_DIR)/stale_status.log 2>&1 || true
	grep -q "BENCH FAIL" $(TB_STALE_DIR)/stale_status.log
	! grep -qx "BENCH PASS" $(TB_STALE_DIR)/stale_status.log
	grep -q "stale status: CW_COUNT read [0-9]* at fabric edge [0-9]*" $(TB_STALE_DIR)/stale_status.log
	@echo "the stale_status run caught the receiver that captures at reset release"

# A hard-decision stage whose word count keeps its value through a core reset
# writes shifted words after a reset in the last rotation, which core_reset must catch.
TB_HD_DIR := $(TB_DIR)/hd_count_reset
hd-count-reset-test:
	@mkdir -p $(TB_HD_DIR)/obj
	sed "s/count_q <= '0;/;/" rtl/ldpc_xbar_hd_stage.sv > $(TB_HD_DIR)/ldpc_xbar_hd_stage.sv
	! cmp -s rtl/ldpc_xbar_hd_stage.sv $(TB_HD_DIR)/ldpc_xbar_hd_stage.sv
	$(TB_VERILATE) --Mdir $(TB_HD_DIR)/obj \
		$(filter-out rtl/ldpc_xbar_hd_stage.sv,$(TB_RTL)) $(TB_HD_DIR)/ldpc_xbar_hd_stage.sv tb/ldpc_slice_tb.sv
	$(TB_HD_DIR)/obj/V$(TB_TOP) +test=core_reset +seed=4 +period_ns=$(TB_PERIOD_NS) > $(TB_HD_DIR)/core_reset.log 2>&1 || true
	! grep -qx "BENCH PASS" $(TB_HD_DIR)/core_reset.log
	grep -q "BENCH FAIL .*: codeword [0-9]* (seq 0) beat [0-9]*: dout_data" $(TB_HD_DIR)/core_reset.log
	@echo "core_reset caught the hard-decision stage whose count has no reset"

# Reset and crossing times, measured with the core copy of CTRL and the core
# framing error count, which tb/ldpc_crossing_probe.sv brings out of the slice.
TB_PROBE_DIR := $(TB_DIR)/probe
TB_VERILATE = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY --top-module $(TB_TOP)

$(TB_PROBE_DIR)/obj/V$(TB_TOP): $(TB_SOURCES) tb/ldpc_crossing_probe.sv
	@mkdir -p $(TB_PROBE_DIR)/obj
	$(TB_VERILATE) --Mdir $(TB_PROBE_DIR)/obj $(TB_SOURCES) tb/ldpc_crossing_probe.sv

reset-timing: $(TB_PROBE_DIR)/obj/V$(TB_TOP)
	$< +test=reset_timing +seed=12 +period_ns=$(TB_PERIOD_NS) > $(TB_PROBE_DIR)/reset_timing.log 2>&1
	grep '^FIGURE' $(TB_PROBE_DIR)/reset_timing.log
	! grep -q 'BENCH FAIL\|%Error' $(TB_PROBE_DIR)/reset_timing.log
	test "$$(grep -v '^- ' $(TB_PROBE_DIR)/reset_timing.log | tail -n 1)" = "BENCH PASS"

# A configuration sender that settles for 12 fabric cycles in place of 8 brings
# the defaults to the core later than 14 fabric cycles after fabric_rst_n.
TB_SETTLE_DIR := $(TB_DIR)/long_settle
reset-timing-test:
	@mkdir -p $(TB_SETTLE_DIR)/obj
	sed 's/\.SETTLE_CYCLES (8)/.SETTLE_CYCLES (12)/' rtl/ldpc_reg_block.sv > $(TB_SETTLE_DIR)/ldpc_reg_block.sv
	! cmp -s rtl/ldpc_reg_block.sv $(TB_SETTLE_DIR)/ldpc_reg_block.sv
	$(TB_VERILATE) --Mdir $(TB_SETTLE_DIR)/obj \
		$(filter-out rtl/ldpc_reg_block.sv,$(TB_SOURCES)) $(TB_SETTLE_DIR)/ldpc_reg_block.sv tb/ldpc_crossing_probe.sv
	$(TB_SETTLE_DIR)/obj/V$(TB_TOP) +test=reset_timing +seed=12 +period_ns=$(TB_PERIOD_NS) > $(TB_SETTLE_DIR)/reset_timing.log 2>&1 || true
	! grep -qx "BENCH PASS" $(TB_SETTLE_DIR)/reset_timing.log
	grep -q "core copy of CTRL at the default [0-9.]* ns after the release, bound 35.00 ns" $(TB_SETTLE_DIR)/reset_timing.log
	@echo "reset_timing rejected the configuration sender with the longer settle time"
