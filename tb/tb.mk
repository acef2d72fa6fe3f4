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
	test=random,seed=10

.PHONY: test tb-build copies-assert-test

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
