FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ldpc_slice/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/ldpc_slice/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/ldpc_slice/$(FLOW_VARIANT)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

FLOW_VERILOG ?= $(shell $(PYTHON) -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("design.json"))["files"]))' 2>/dev/null)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(FLOW_VERILOG)'

CHECK_FLOORPLAN = openroad -python -exit flow/scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb

# scripts that need the flow's libraries and corners run inside ORFS
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(strip $(1)) RUN_LOG_NAME_STEM=$(strip $(2))

.PHONY: synth floorplan place cts grt route final ci-flow early check-floorplan check-floorplan-test ir flow-clean layout-picture \
	layout-picture-test congestion-map congestion-map-test \
	rail-check rail-check-test shift-sdc-check shift-sdc-check-test shift-timing \
	tile-density final-timing flow-tools-test

# A stage is rebuilt when the content of its inputs changes: each source file gets back the time
# at which the build first saw its content, whatever the checkout's dates.
synth:
	@test -n "$(FLOW_VERILOG)" || { echo "design.json lists no files"; exit 1; }
	$(PYTHON) flow/scripts/source_times.py $(FLOW_WORK)/source_times.json
	$(ORFS) synth
	$(PYTHON) flow/scripts/unit_cells.py $(FLOW_REPORTS)/synth_units.txt > $(FLOW_REPORTS)/synth_units.rst
	@cat $(FLOW_REPORTS)/synth_units.rst

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	test $(FLOW_LOGS)/3_place_summary.log -nt $(PLACED_ODB) || \
		CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(FLOW_RESULTS)/3_place.sdc $(call ORFS_RUN, flow/scripts/place_summary.tcl, 3_place_summary)

cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory tree-report STAGE=cts

grt: cts
	$(ORFS) grt
	$(MAKE) --no-print-directory tree-report STAGE=grt

# The detailed router holds every worker of a batch until the batch ends, about 40 GB in the
# first iteration at this size (runs/15), so memory and swap together must cover it.
ROUTE_MEMORY_GB ?= 56
route: grt
	@awk -v need=$(ROUTE_MEMORY_GB) '/^(MemTotal|SwapTotal):/ {kb += $$2} END {gb = kb / 1048576; \
		if (gb < need) {printf "detailed route needs %d GB of memory and swap, this machine has %.0f\n", need, gb; exit 1}}' /proc/meminfo
	$(ORFS) route

# The flow's make does not track the final report's hook, which swaps cells on the extracted
# route (flow/scripts/final_vt_swap.tcl): a newer hook redoes the report.
FINAL_HOOKS = flow/scripts/final_pre.tcl flow/scripts/final_vt_swap.tcl
final: route
	@for hook in $(FINAL_HOOKS); do \
		if [ $$hook -nt $(FLOW_LOGS)/6_report.log ]; then rm -f $(FLOW_LOGS)/6_report.log; fi; \
	done
	$(ORFS) finish

ci-flow: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/flow/ldpc_slice.sdc \
		$(call ORFS_RUN, flow/scripts/ci_checks.tcl, ci_flow)
	CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb $(call ORFS_RUN, flow/scripts/grid_check.tcl, ci_grid)
	$(CHECK_FLOORPLAN) --global-placement $(FLOW_RESULTS)/3_3_place_gp.odb

early: place
	signoff run signoff/ldpc_slice.toml --early $(PLACED_ODB)

check-floorplan: place
	$(CHECK_FLOORPLAN) $(PLACED_ODB)

# The check must reject a database in which one pin has left its edge and one flop its chain.
check-floorplan-test: place
	CHECK_ODB=$(PLACED_ODB) MOVED_ODB=$(FLOW_WORK)/floorplan_faults.odb openroad -no_init -exit flow/scripts/floorplan_faults.tcl
	! $(CHECK_FLOORPLAN) $(FLOW_WORK)/floorplan_faults.odb > $(FLOW_LOGS)/check_floorplan_test.log
	grep -q "FAIL: pin llr_valid is on the north edge, not the west edge" $(FLOW_LOGS)/check_floorplan_test.log
	grep -q "FAIL: 1 scan flops are on no chain" $(FLOW_LOGS)/check_floorplan_test.log
	@echo "check-floorplan rejected the moved pin and the flop off its chain"

# every scan flop is timed in the shift mode
SHIFT_ODB ?= $(PLACED_ODB)
SHIFT_BAD_SDC := $(FLOW_WORK)/shift_test_mode_held.sdc
shift-sdc-check:
	CHECK_ODB=$(SHIFT_ODB) CHECK_SDC=$(CURDIR)/flow/ldpc_slice.shift.sdc $(call ORFS_RUN, flow/scripts/shift_clocked.tcl, shift_clocked)

# setup and hold of the shift mode at SS and FF, with global route parasitics
SHIFT_TIMING_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
shift-timing:
	CHECK_ODB=$(SHIFT_TIMING_ODB) CHECK_SDC=$(CURDIR)/flow/ldpc_slice.shift.sdc $(call ORFS_RUN, flow/scripts/shift_timing.tcl, shift_timing)

# The check must fail on the shift SDC with test_mode held at 1.
shift-sdc-check-test:
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]$$/&\nset_case_analysis 1 [get_ports test_mode]/' \
		flow/ldpc_slice.shift.sdc > $(SHIFT_BAD_SDC)
	grep -q "^set_case_analysis 1 \[get_ports test_mode\]" $(SHIFT_BAD_SDC)
	! CHECK_ODB=$(SHIFT_ODB) CHECK_SDC=$(SHIFT_BAD_SDC) $(call ORFS_RUN, flow/scripts/shift_clocked.tcl, shift_clocked_test) \
		> $(FLOW_LOGS)/shift_clocked_test.out 2>&1
	grep -q "^FAIL: [0-9]* scan flops have an untimed input" $(FLOW_LOGS)/shift_clocked_test.out
	@echo "the shift SDC check rejected test_mode held at 1"

# every row's rails reach the straps within 6 um (a strap pitch is 5.4 um)
RAIL_CHECK = RAIL_MAX_GAP=6.0 openroad -no_init -exit flow/scripts/rail_check.tcl
rail-check: floorplan
	CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb $(RAIL_CHECK)

# The check must find the rail whose vias were taken off over 20 um.
rail-check-test: floorplan
	CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb BROKEN_ODB=$(FLOW_WORK)/broken_rail.odb \
		openroad -no_init -exit flow/scripts/rail_break.tcl
	! CHECK_ODB=$(FLOW_WORK)/broken_rail.odb $(RAIL_CHECK) > $(FLOW_LOGS)/rail_check_test.log
	grep -q "^FAIL: row .* rail at y .*: no via from" $(FLOW_LOGS)/rail_check_test.log
	rm -f $(FLOW_WORK)/broken_rail.odb
	@echo "rail-check found the broken rail"

ir: place
	CHECK_ODB=$(PLACED_ODB) IR_DIR=$(FLOW_REPORTS)/ir $(call ORFS_RUN, flow/scripts/static_ir.tcl, 3_ir)

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/ldpc_slice/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/ldpc_slice/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/ldpc_slice/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/ldpc_slice/$(FLOW_VARIANT)

# setup slack of the 768 two-minimum loop registers on the placed database
two-min-report: place
	CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(CURDIR)/flow/ldpc_slice.sdc REPORT_FILE=$(FLOW_REPORTS)/two_min_slack.txt \
		$(call ORFS_RUN, flow/scripts/two_min_report.tcl, 3_two_min)

# registers coloured by unit, macros in grey
picture: place
	CHECK_ODB=$(PLACED_ODB) DUMP_FILE=$(FLOW_REPORTS)/placement.txt openroad -no_init -exit flow/scripts/dump_placement.tcl
	$(PYTHON) flow/scripts/placement_picture.py $(FLOW_REPORTS)/placement.txt doc/images/placement.png

# setup and hold of the final database with its extracted parasitics
final-timing:
	$(call ORFS_RUN, flow/scripts/final_timing.tcl, 6_final_timing)

# Register clock tree of one stage (STAGE=cts, grt or final) at each corner, one corner to a
# session: insertion delay by region and gating, port register spread, clock slew, hold buffers
# and tree structure. TREE_RESULTS may name another build's results, which are only read.
STAGE ?= cts
TREE_RESULTS ?= $(FLOW_RESULTS)
TREE_ODB_cts = 4_cts.odb
TREE_ODB_grt = 5_1_grt.odb
TREE_ODB_final = 6_final.odb
TREE_ODB ?= $(TREE_RESULTS)/$(TREE_ODB_$(STAGE))
TREE_SPEF ?= $(TREE_RESULTS)/6_final.spef
TREE_CORNERS ?= $(if $(filter final,$(STAGE)),WC BC TC,WC BC)
TREE_CORES ?= 2
# regions along each side of the die, and sign-off's clock pin slew bar for ASAP7 in ps
TREE_GRID ?= 4
TREE_SLEW_BAR ?= 60
TREE_ENV = TREE_STAGE=$(STAGE) TREE_ODB=$(TREE_ODB) TREE_SPEF=$(TREE_SPEF) TREE_SDC=$(CURDIR)/flow/ldpc_slice.sdc \
	TREE_GRID=$(TREE_GRID) TREE_SLEW_BAR=$(TREE_SLEW_BAR)

.PHONY: tree-report tree-report-test $(addprefix tree-report-,WC BC TC)
tree-report: $(addprefix tree-report-,$(TREE_CORNERS))

$(addprefix tree-report-,WC BC TC): tree-report-%:
	$(TREE_ENV) TREE_REPORT=$(FLOW_REPORTS)/tree/$(STAGE)_$*.txt \
		$(call ORFS_RUN, flow/scripts/tree_report.tcl, tree_$(STAGE)_$*) CORNERS=$* NUM_CORES=$(TREE_CORES)

# The report must stop on a final stage whose SPEF is missing and on a placed database, which has
# no tree yet.
TREE_TEST_ODB ?= $(TREE_RESULTS)/3_place.odb
tree-report-test:
	mkdir -p $(FLOW_LOGS)
	! $(MAKE) --no-print-directory tree-report-WC STAGE=final TREE_ODB=$(TREE_TEST_ODB) \
		TREE_SPEF=$(FLOW_WORK)/missing.spef > $(FLOW_LOGS)/tree_report_test_spef.log 2>&1
	grep -q "tree report: $(FLOW_WORK)/missing.spef does not exist" $(FLOW_LOGS)/tree_report_test_spef.log
	! $(MAKE) --no-print-directory tree-report-WC STAGE=cts TREE_ODB=$(TREE_TEST_ODB) \
		> $(FLOW_LOGS)/tree_report_test_place.log 2>&1
	grep -q "tree report: no clock tree below core_clk" $(FLOW_LOGS)/tree_report_test_place.log
	@echo "tree-report stopped on the missing SPEF and on the placed database"

# cell area and pins in tiles of 10 um on the tree database
tile-density:
	CHECK_ODB=$(FLOW_RESULTS)/4_cts.odb openroad -no_init -exit flow/scripts/tile_density.tcl

# cell density, macros, keep-out and clock tree of a routed database
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_PNG ?= doc/images/layout.png
layout-picture:
	openroad -python -exit flow/scripts/layout_picture.py --odb $(LAYOUT_ODB) --out $(LAYOUT_PNG)

# The picture must stop on a database that is not there.
layout-picture-test:
	mkdir -p $(CURDIR)/build/layout_picture_test
	! openroad -python -exit flow/scripts/layout_picture.py --odb $(CURDIR)/build/layout_picture_test/none.odb \
		--out $(CURDIR)/build/layout_picture_test/none.png > $(CURDIR)/build/layout_picture_test/missing.log 2>&1
	grep -q "^FAIL: layout_picture: missing input .*none.odb" $(CURDIR)/build/layout_picture_test/missing.log
	@echo "layout-picture rejected the missing database"

# Detailed route markers of FLOW_VARIANT by tile and type over the global route overflow of the
# variant that it was routed from, since a change order has no global route of its own.
MAP_ODB ?= $(FLOW_RESULTS)/5_route.odb
MAP_DRC ?= $(FLOW_REPORTS)/5_route_drc.rpt
MAP_GRT_VARIANT ?= $(FLOW_VARIANT:%_eco=%)
MAP_GRT_REPORTS = $(FLOW_WORK)/reports/asap7/ldpc_slice/$(MAP_GRT_VARIANT)
MAP_CONGESTION = $(wildcard $(MAP_GRT_REPORTS)/congestion.rpt $(MAP_GRT_REPORTS)/congestion-*.rpt)
MAP_PNG ?= doc/images/congestion.png
CONGESTION_MAP = openroad -python -exit flow/scripts/congestion_map.py
congestion-map:
	$(CONGESTION_MAP) --odb $(MAP_ODB) --drc $(MAP_DRC) --congestion $(MAP_CONGESTION) --out $(MAP_PNG)

# The map must stop on a marker report with a line it cannot read and on a missing report.
MAP_TEST = $(CURDIR)/build/congestion_map_test
congestion-map-test:
	mkdir -p $(MAP_TEST)
	sed '2s/srcs:/sources:/' $(MAP_DRC) > $(MAP_TEST)/bad_drc.rpt
	! $(CONGESTION_MAP) --odb $(MAP_ODB) --drc $(MAP_TEST)/bad_drc.rpt --congestion $(MAP_CONGESTION) \
		--out $(MAP_TEST)/bad.png > $(MAP_TEST)/bad_line.log 2>&1
	grep -q "^FAIL: congestion_map: .*bad_drc.rpt:2: cannot parse: .*sources:" $(MAP_TEST)/bad_line.log
	! $(CONGESTION_MAP) --odb $(MAP_ODB) --drc $(MAP_DRC) --congestion $(MAP_TEST)/congestion.rpt \
		--out $(MAP_TEST)/bad.png > $(MAP_TEST)/missing.log 2>&1
	grep -q "^FAIL: congestion_map: missing input .*congestion.rpt" $(MAP_TEST)/missing.log
	test ! -e $(MAP_TEST)/bad.png
	@echo "congestion-map rejected the unreadable marker line and the missing report"

# feed points of the top level's bumps for sign-off's drop analysis, from the floorplan's grid
power-sources: floorplan
	CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb POWER_TOML=$(CURDIR)/signoff/ldpc_slice.power.toml \
		openroad -no_init -exit flow/scripts/power_sources.tcl

# the change order's SPEF merge and the source times, each also on a bad input
flow-tools-test:
	$(PYTHON) tests/flow_tools_test.py

# Change order on the detailed route of FLOW_VARIANT in a variant of its own: two rounds of repair
# (flow/scripts/eco.tcl on the extracted route, eco_second.tcl with the changed nets estimated),
# test_mode trees (eco_fanout.tcl), detailed route (eco_route.tcl), then the flow's fill, final
# report and GDS there. Margins in ps; the port skew bound is the fast corner's, under sign-off's 47.5 ps.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/ldpc_slice/$(ECO_VARIANT)
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_ENV = ECO_SOURCE=$(FLOW_VARIANT) ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_SETUP_MARGIN=10 ECO_CLOCK_SLEW=150 \
	ECO_HOLD_MARGIN=5 ECO_PORT_SKEW=38

.PHONY: eco eco-repair eco-fanout eco-route eco-finish
eco: route
	$(MAKE) --no-print-directory eco-repair eco-fanout eco-route eco-finish

# each step runs again only when the content of its inputs or its command changes
ECO_STEP = flow/scripts/run_if_changed.sh
ECO_SCRIPTS = flow/scripts
ECO_SOURCE_FILES = $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/1_2_yosys.v

eco-repair:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(ECO_STEP) $(ECO_RESULTS)/5_2_eco_first.sha $(ECO_RESULTS)/5_2_eco_first.odb \
		$(ECO_SOURCE_FILES) $(ECO_SCRIPTS)/eco.tcl $(ECO_SCRIPTS)/eco_common.tcl $(ECO_SCRIPTS)/eco_nets.tcl -- \
		env $(ECO_ENV) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_repair
	$(ECO_STEP) $(ECO_RESULTS)/5_2_eco_repaired.sha $(ECO_RESULTS)/5_2_eco_repaired.odb \
		$(ECO_RESULTS)/5_2_eco_first.odb $(ECO_SCRIPTS)/eco_second.tcl $(ECO_SCRIPTS)/eco_common.tcl \
		$(ECO_SCRIPTS)/spef_merge.py -- \
		env $(ECO_ENV) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_second.tcl RUN_LOG_NAME_STEM=5_2_eco_second

eco-fanout:
	$(ECO_STEP) $(ECO_RESULTS)/5_2_eco_fanout.sha $(ECO_RESULTS)/5_2_eco_fanout.odb \
		$(ECO_RESULTS)/5_2_eco_repaired.odb $(ECO_SCRIPTS)/eco_fanout.tcl $(ECO_SCRIPTS)/eco_common.tcl -- \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fanout.tcl RUN_LOG_NAME_STEM=5_2_eco_fanout

# the flow's own detailed route, to its last iteration, of the nets that the change order touched
eco-route:
	$(ECO_STEP) $(ECO_RESULTS)/5_2_route.sha $(ECO_RESULTS)/5_2_route.odb \
		$(ECO_RESULTS)/5_2_eco_fanout.odb $(ECO_RESULTS)/eco_nets_routed.txt $(ECO_SCRIPTS)/eco_route.tcl \
		$(ECO_SCRIPTS)/eco_nets.tcl -- \
		env ECO_ROUTE_INPUT=5_2_eco_fanout.odb $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
		RUN_LOG_NAME_STEM=5_2_route

eco-finish:
	$(ECO_STEP) $(ECO_RESULTS)/6_final.sha $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/5_2_route.odb -- \
		$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Hold change order on the detailed route of FLOW_VARIANT in a variant of its own, FLOW_VARIANT_hold:
# threshold swap, slew and hold repair on the extracted route (flow/scripts/eco_hold.tcl), the
# detailed route of the nets that changed (eco_route.tcl), then the flow's fill, final report
# and GDS there. Margins in ps.
HOLD_VARIANT := $(FLOW_VARIANT)_hold
HOLD_RESULTS := $(FLOW_WORK)/results/asap7/ldpc_slice/$(HOLD_VARIANT)
ORFS_HOLD = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(HOLD_VARIANT),$(ORFS))
HOLD_ENV = ECO_SOURCE=$(FLOW_VARIANT) ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=8

.PHONY: eco-hold
eco-hold: route
	mkdir -p $(HOLD_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/clock_period.txt $(HOLD_RESULTS)/
	$(ECO_STEP) $(HOLD_RESULTS)/5_2_eco_hold.sha $(HOLD_RESULTS)/5_2_eco_hold.odb $(ECO_SOURCE_FILES) \
		$(ECO_SCRIPTS)/eco_hold.tcl $(ECO_SCRIPTS)/final_vt_swap.tcl $(ECO_SCRIPTS)/eco_common.tcl \
		$(ECO_SCRIPTS)/eco_nets.tcl -- \
		env $(HOLD_ENV) $(ORFS_HOLD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold
	$(ECO_STEP) $(HOLD_RESULTS)/5_2_route.sha $(HOLD_RESULTS)/5_2_route.odb \
		$(HOLD_RESULTS)/5_2_eco_hold.odb $(ECO_SCRIPTS)/eco_route.tcl $(ECO_SCRIPTS)/eco_nets.tcl -- \
		env ECO_ROUTE_INPUT=5_2_eco_hold.odb $(ORFS_HOLD) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
		RUN_LOG_NAME_STEM=5_2_route
	$(ECO_STEP) $(HOLD_RESULTS)/6_final.sha $(HOLD_RESULTS)/6_final.gds $(HOLD_RESULTS)/5_2_route.odb \
		$(FINAL_HOOKS) -- \
		$(ORFS_HOLD) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Route fix of FLOW_VARIANT in a variant of its own, FLOW_VARIANT_fix: the register tree's upper
# nets take single width with double spacing and are routed again among the other wires
# (flow/scripts/route_fix.tcl), then the flow's fill, final report and GDS there. Not part of
# make signoff: on the rebuild of 54160f0 its tries stopped on pins without access (runs/27).
FIX_VARIANT := $(FLOW_VARIANT)_fix
FIX_RESULTS := $(FLOW_WORK)/results/asap7/ldpc_slice/$(FIX_VARIANT)
ORFS_FIX = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(FIX_VARIANT),$(ORFS))

# pins that stopped a try of the route fix on the rebuild of 54160f0 (DRT-1231)
ROUTE_FIX_PINS ?= u_xbar/post_ram_wd[863]_reg/SE u_proc_1/u_q_buffer/g_entry[14].value[5]_reg/SE

.PHONY: route-fix
route-fix: route
	mkdir -p $(FIX_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/clock_period.txt $(FIX_RESULTS)/
	cp $(FLOW_RESULTS)/5_2_route.odb $(FIX_RESULTS)/5_2_fix_source.odb
	$(ECO_STEP) $(FIX_RESULTS)/5_2_route.sha $(FIX_RESULTS)/5_2_route.odb \
		$(FLOW_RESULTS)/5_2_route.odb $(ECO_SCRIPTS)/route_fix.tcl -- \
		env ROUTE_FIX_PINS='$(ROUTE_FIX_PINS)' $(ORFS_FIX) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route
	$(ECO_STEP) $(FIX_RESULTS)/6_final.sha $(FIX_RESULTS)/6_final.gds $(FIX_RESULTS)/5_2_route.odb -- \
		$(ORFS_FIX) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
