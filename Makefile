# ldpc_slice: top-level targets
SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all model cases test

all: model

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/views.mk
-include tests/scan/scan.mk
-include tests/xcheck/xcheck.mk
-include tests/signoff.mk

.PHONY: ci ci-early ci-check-floorplan

ci:
	bash tests/run_ci.sh

# on the global placement that ci-flow leaves
ci-early:
	signoff run signoff/ldpc_slice.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j 8 -D variant=$(FLOW_VARIANT)

ci-check-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb MOVED_ODB=$(FLOW_WORK)/floorplan_faults.odb openroad -no_init -exit flow/scripts/floorplan_faults.tcl
	! $(CHECK_FLOORPLAN) $(FLOW_WORK)/floorplan_faults.odb > $(FLOW_WORK)/check_floorplan_test.log
	grep -q "FAIL: pin llr_valid is on the north edge, not the west edge" $(FLOW_WORK)/check_floorplan_test.log
	grep -q "FAIL: 1 scan flops are on no chain" $(FLOW_WORK)/check_floorplan_test.log
	@echo "check-floorplan rejected the moved pin and the flop off its chain"
