# Change order, second round. Nets that the first round changed take their global route estimate
# and the rest keep their extracted parasitics (spef_merge.py). The first round alone judged new
# nets as having no wire (EST-0027): it read +10.2 ps of setup slack, and -155.0 ps once routed
# and extracted, its worst path through a buffer that it had put on a long wire (runs/18).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LDPC_FLOW_DIR)/scripts/eco_common.tcl
load_design 5_2_eco_first.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  exec python3 $::env(LDPC_FLOW_DIR)/scripts/spef_merge.py \
    --extracted $::env(RESULTS_DIR)/eco_before.spef \
    --estimated $::env(RESULTS_DIR)/eco_estimated_$corner.spef \
    --out $::env(RESULTS_DIR)/eco_merged_$corner.spef >@ stdout
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_merged_$corner.spef
}
eco_report "first round, changed nets estimated"

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
eco_report "second round"
eco_place $cells_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_2_eco_repaired.odb
