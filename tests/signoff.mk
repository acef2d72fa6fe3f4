FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FINAL_WORK ?= $(CURDIR)/build/final_checks
# the change order, hold and route fix variants keep the floorplan and scan stitch log of their source
SOURCE_VARIANT := $(patsubst %_hold,%,$(patsubst %_fix,%,$(patsubst %_eco,%,$(FLOW_VARIANT))))
SOURCE_RESULTS := $(FLOW_WORK)/results/asap7/ldpc_slice/$(SOURCE_VARIANT)
SOURCE_LOGS := $(FLOW_WORK)/logs/asap7/ldpc_slice/$(SOURCE_VARIANT)

SIGNOFF_STEPS ?= signoff-run final-scan-sim final-xcheck slvt-share final-two-min final-check-floorplan views-check \
	final-tree-report

.PHONY: signoff signoff-checks signoff-run final-scan-sim final-xcheck final-xcheck-broken \
	slvt-share slvt-share-test final-two-min two-min-exception-test final-check-floorplan final-tree-report

# The views come first, since sign-off compares the committed ones with them.
signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory signoff-checks

# Every step runs, side by side, each with its log under FINAL_WORK; the last line counts the
# failures.
signoff-checks:
	@mkdir -p $(FINAL_WORK)
	@for step in $(SIGNOFF_STEPS); do \
		( start=$$(date +%s); \
		  if $(MAKE) --no-print-directory $$step > $(FINAL_WORK)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
		  echo "$$result in $$(( $$(date +%s) - start )) s" > $(FINAL_WORK)/$$step.result ) & \
	done; \
	wait; \
	passed=0; failed=0; failed_steps=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		cat $(FINAL_WORK)/$$step.log; \
		result=$$(cat $(FINAL_WORK)/$$step.result 2>/dev/null || echo "FAIL: no result"); \
		echo "== $$step: $$result"; \
		case "$$result" in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1)); failed_steps="$$failed_steps $$step";; esac; \
	done; \
	echo "$$passed passed, $$failed failed$${failed_steps:+:$$failed_steps}"; \
	[ $$failed -eq 0 ]

# SIGNOFF OPEN exits 0 and SIGNOFF FAIL 1
signoff-run:
	signoff run signoff/ldpc_slice.toml --record -j 8 -D variant=$(FLOW_VARIANT)

final-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL_ODB) SCAN_WORK=$(FINAL_WORK)/scan \
		SCAN_STITCH_LOG=$(SOURCE_LOGS)/3_1_place_gp_skip_io.log

final-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL_NETLIST) XCHECK_WORK=$(FINAL_WORK)/xcheck

final-xcheck-broken:
	$(MAKE) --no-print-directory xcheck-broken XCHECK_NETLIST=$(FINAL_NETLIST) XCHECK_WORK=$(FINAL_WORK)/xcheck

slvt-share:
	CHECK_ODB=$(FINAL_ODB) openroad -no_init -no_splash -exit flow/scripts/slvt_share.tcl

# Every other LVT cell is swapped to SLVT, which takes the share well over the bar.
slvt-share-test:
	@mkdir -p $(FINAL_WORK)
	CHECK_ODB=$(FINAL_ODB) SWAPPED_ODB=$(FINAL_WORK)/swapped_slvt.odb \
		openroad -no_init -no_splash -exit flow/scripts/swap_to_slvt.tcl
	! CHECK_ODB=$(FINAL_WORK)/swapped_slvt.odb openroad -no_init -no_splash -exit flow/scripts/slvt_share.tcl \
		> $(FINAL_WORK)/slvt_share_test.log
	@cat $(FINAL_WORK)/slvt_share_test.log
	grep -q "^FAIL: SLVT share [0-9.]*% exceeds 35%" $(FINAL_WORK)/slvt_share_test.log
	rm -f $(FINAL_WORK)/swapped_slvt.odb
	@echo "slvt-share rejected the swapped cells"

# the extracted parasitics of the final layout, never placement estimates
final-two-min:
	@mkdir -p $(FINAL_WORK)
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(CURDIR)/flow/ldpc_slice.sdc \
		REPORT_FILE=$(FINAL_WORK)/two_min_slack.txt $(call ORFS_RUN, flow/scripts/two_min_report.tcl, 6_two_min)

# A multicycle path onto one loop register and a false path from the source of another must both
# be found, and so must a missing SPEF and one cut off after its first net.
two-min-exception-test:
	@mkdir -p $(FINAL_WORK)
	! CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(CURDIR)/tests/cases/two_min_exceptions.sdc \
		REPORT_FILE=$(FINAL_WORK)/two_min_exceptions.txt \
		$(call ORFS_RUN, flow/scripts/two_min_report.tcl, 6_two_min_exceptions) > $(FINAL_WORK)/two_min_exceptions.log
	grep -q "^FAIL: set_multicycle_path 2 -setup -to u_proc_1/g_lane\[7\].u_lane/index\[2\]_reg/D covers 1 loop endpoints" \
		$(FINAL_WORK)/two_min_exceptions.log
	grep -q "^FAIL: set_false_path -from u_proc_0/g_lane\[3\].u_lane/m\[2\]_reg covers [0-9]* loop endpoints" \
		$(FINAL_WORK)/two_min_exceptions.log
	grep -q "^FAIL: u_proc_1/g_lane\[7\].u_lane/index\[2\]_reg/D has [-0-9.]* ps with the exceptions" \
		$(FINAL_WORK)/two_min_exceptions.log
	! CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_WORK)/missing.spef CHECK_SDC=$(CURDIR)/flow/ldpc_slice.sdc \
		REPORT_FILE=$(FINAL_WORK)/two_min_missing.txt \
		$(call ORFS_RUN, flow/scripts/two_min_report.tcl, 6_two_min_missing) > $(FINAL_WORK)/two_min_missing.log
	grep -q "^FAIL: parasitics '$(FINAL_WORK)/missing.spef' not found" $(FINAL_WORK)/two_min_missing.log
	sed '/^\*END/q' $(FINAL_SPEF) > $(FINAL_WORK)/one_net.spef
	! CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_WORK)/one_net.spef CHECK_SDC=$(CURDIR)/flow/ldpc_slice.sdc \
		REPORT_FILE=$(FINAL_WORK)/two_min_one_net.txt \
		$(call ORFS_RUN, flow/scripts/two_min_report.tcl, 6_two_min_one_net) > $(FINAL_WORK)/two_min_one_net.log
	grep -q "^FAIL: $(FINAL_WORK)/one_net.spef leaves [0-9]* drivers without parasitics" \
		$(FINAL_WORK)/two_min_one_net.log
	rm -f $(FINAL_WORK)/one_net.spef
	@echo "two-min report rejected both exceptions, the missing SPEF and the SPEF of one net"

# the register clock tree of the final layout with its extracted parasitics, at SS, TT and FF
final-tree-report:
	$(MAKE) --no-print-directory tree-report STAGE=final

final-check-floorplan:
	openroad -python -exit flow/scripts/check_floorplan.py --floorplan $(SOURCE_RESULTS)/2_floorplan.odb $(FINAL_ODB)
