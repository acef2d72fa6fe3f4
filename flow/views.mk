VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_OUT := $(CURDIR)/build/views/$(FLOW_VARIANT)
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
OPENROAD_VIEWS = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEWS_ODB := $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF := $(VIEWS_RESULTS)/6_final.spef
VIEWS_SDC := $(VIEWS_OUT)/ldpc_slice.views.sdc

# Liberty of a corner as the platform lists it (cells of both flavours, then the SRAMs' typical view)
views_platform_corner = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))
views_libs = $(shell $(ORFS) CORNER=$(call views_platform_corner,$(1)) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')
views_env = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_CORNERS='$(1)' \
	$(foreach corner,$(1),VIEWS_LIBS_$(corner)='$(call views_libs,$(corner))')

# The flow's own lists add the RVT buffer that the mode SDCs name as the ports' driving cell.
views_flow_libs = $(shell $(ORFS) print-$(call views_platform_corner,$(1))_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')
views_flow_env = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_CORNERS='$(1)' \
	$(foreach corner,$(1),VIEWS_LIBS_$(corner)='$(call views_flow_libs,$(corner))')

# the session's log is kept, and shown when it fails
views_run = $(OPENROAD_VIEWS) $(strip $(1)) > $(VIEWS_LOGS)/$(strip $(2)).log 2>&1 || { tail -30 $(VIEWS_LOGS)/$(strip $(2)).log; exit 1; }

VIEWS_FILES := ldpc_slice.gds ldpc_slice.v ldpc_slice.spef ldpc_slice.lef \
	$(foreach corner,$(VIEWS_CORNERS),ldpc_slice_$(corner).lib) ldpc_slice.func.sdc ldpc_slice.shift.sdc

.PHONY: views views-check views-check-test views-update

views: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))
	@echo "views of $(VIEWS_RESULTS) in $(VIEWS_OUT)"

$(VIEWS_LOGS):
	mkdir -p $@

# layout, netlist and parasitics as the flow wrote them
$(VIEWS_OUT)/ldpc_slice.gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_OUT)/ldpc_slice.v: $(VIEWS_RESULTS)/6_final.v | $(VIEWS_LOGS)
	cp $< $@

# ASAP7 has one set of extraction rules, so this SPEF serves every corner.
$(VIEWS_OUT)/ldpc_slice.spef: $(VIEWS_SPEF) | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_OUT)/ldpc_slice.lef: $(VIEWS_ODB) flow/scripts/views_lef.tcl | $(VIEWS_LOGS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ $(call views_run, flow/scripts/views_lef.tcl, lef)

$(VIEWS_SDC): flow/ldpc_slice.func.sdc flow/scripts/views_sdc.py | $(VIEWS_LOGS)
	$(PYTHON) flow/scripts/views_sdc.py $< $@

$(VIEWS_OUT)/ldpc_slice_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) flow/scripts/views_liberty.tcl flow/scripts/views_load.tcl | $(VIEWS_LOGS)
	$(call views_env,$*) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_LIB=$@ \
		$(call views_run, flow/scripts/views_liberty.tcl, liberty_$*)

# Each mode's SDC as the timer reads it on the final layout at SS and FF, with the helper's mean
# clock arrival resolved to the register pin that it chose.
$(VIEWS_OUT)/ldpc_slice.%.sdc: flow/ldpc_slice.%.sdc $(VIEWS_ODB) $(VIEWS_SPEF) flow/scripts/views_mode_sdc.tcl flow/scripts/views_load.tcl | $(VIEWS_LOGS)
	$(call views_flow_env,SS FF) VIEWS_MODE_SDC=$< VIEWS_OUT_SDC=$@ $(call views_run, flow/scripts/views_mode_sdc.tcl, sdc_$*)

# committed copies for the rebuilt check of sign-off
views-update: $(VIEWS_OUT)/ldpc_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/ldpc_slice_$(corner).lib)
	cp $^ views/

# The check reads the block's own timing at each corner in a session of its own, then holds the
# LEF to the database and each Liberty view to that timing, at the SDC's output load of 5 fF.
# write_timing_model lumps the wire from an output's last buffer to its pin into the pin's
# capacitance and so leaves out that wire's resistance. A clock-to-output arc may therefore read
# up to 16 ps early (14.7 ps at most on base_eco); every other difference must stay within 1 ps.
VIEWS_CHECK := $(VIEWS_OUT)/check
VIEWS_LIB_CHECK = $(PYTHON) flow/scripts/views_lib_check.py --bound 1 --output-early 16 --load 5
VIEWS_LEF_CHECK = openroad -python -exit -no_splash flow/scripts/views_lef_check.py --odb $(VIEWS_ODB)

$(VIEWS_CHECK)/figures_%.json: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) flow/scripts/views_figures.tcl | $(VIEWS_LOGS)
	mkdir -p $(VIEWS_CHECK)
	$(call views_env,$*) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_FIGURES=$@ \
		$(call views_run, flow/scripts/views_figures.tcl, figures_$*)

views-check: $(VIEWS_OUT)/ldpc_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/ldpc_slice_$(corner).lib $(VIEWS_CHECK)/figures_$(corner).json)
	$(VIEWS_LEF_CHECK) --lef $(VIEWS_OUT)/ldpc_slice.lef
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_LIB_CHECK) --lib $(VIEWS_OUT)/ldpc_slice_$$corner.lib --figures $(VIEWS_CHECK)/figures_$$corner.json || status=1; \
	done; \
	exit $$status

# The check must reject a view written with the func SDC's driving cell, a fast view written with
# the slow corner loaded too, and a LEF with one pin moved by 1 um.
VIEWS_BAD := $(VIEWS_OUT)/bad

$(VIEWS_BAD)/driving_cell.sdc: $(VIEWS_SDC) flow/ldpc_slice.func.sdc
	mkdir -p $(VIEWS_BAD)
	{ cat $(VIEWS_SDC); grep '^set_driving_cell' flow/ldpc_slice.func.sdc; } > $@

$(VIEWS_BAD)/ldpc_slice_SS_driving_cell.lib: $(VIEWS_BAD)/driving_cell.sdc $(VIEWS_ODB) $(VIEWS_SPEF) flow/scripts/views_liberty.tcl | $(VIEWS_LOGS)
	$(call views_flow_env,SS) VIEWS_CORNER=SS VIEWS_SDC=$< VIEWS_LIB=$@ \
		$(call views_run, flow/scripts/views_liberty.tcl, liberty_SS_driving_cell)

$(VIEWS_BAD)/ldpc_slice_FF_two_corners.lib: $(VIEWS_SDC) $(VIEWS_ODB) $(VIEWS_SPEF) flow/scripts/views_liberty.tcl | $(VIEWS_LOGS)
	mkdir -p $(VIEWS_BAD)
	$(call views_env,SS FF) VIEWS_CORNER=FF VIEWS_SDC=$(VIEWS_SDC) VIEWS_LIB=$@ \
		$(call views_run, flow/scripts/views_liberty.tcl, liberty_FF_two_corners)

views-check-test: $(VIEWS_BAD)/ldpc_slice_SS_driving_cell.lib $(VIEWS_BAD)/ldpc_slice_FF_two_corners.lib \
		$(VIEWS_CHECK)/figures_SS.json $(VIEWS_CHECK)/figures_FF.json $(VIEWS_OUT)/ldpc_slice.lef
	! $(VIEWS_LIB_CHECK) --lib $(VIEWS_BAD)/ldpc_slice_SS_driving_cell.lib --figures $(VIEWS_CHECK)/figures_SS.json \
		> $(VIEWS_BAD)/driving_cell.log
	grep -q "^FAIL: llr_valid: setup .* in the view" $(VIEWS_BAD)/driving_cell.log
	! $(VIEWS_LIB_CHECK) --lib $(VIEWS_BAD)/ldpc_slice_FF_two_corners.lib --figures $(VIEWS_CHECK)/figures_FF.json \
		> $(VIEWS_BAD)/two_corners.log
	grep -q "^FAIL: dout_valid: clock_to_output .* in the view" $(VIEWS_BAD)/two_corners.log
	awk '/^  PIN llr_valid$$/ {pin = 1} pin && /^ *RECT/ {$$3 = sprintf("%.3f", $$3 + 1); $$5 = sprintf("%.3f", $$5 + 1); pin = 0} {print}' \
		$(VIEWS_OUT)/ldpc_slice.lef > $(VIEWS_BAD)/moved_pin.lef
	! $(VIEWS_LEF_CHECK) --lef $(VIEWS_BAD)/moved_pin.lef > $(VIEWS_BAD)/moved_pin.log
	grep -q "^FAIL: pin llr_valid is .* in the LEF" $(VIEWS_BAD)/moved_pin.log
	@echo "views-check rejected the driving cell view, the two-corner view and the moved pin"
