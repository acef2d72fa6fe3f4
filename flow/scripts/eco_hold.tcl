# Hold and slew repair on the detailed route of ECO_SOURCE. The threshold swap of the final
# report runs first, on the extracted route, so that hold repair sees the setup slack that the
# final layout will have; then slew and capacitance, then hold with buffers. Only the new and
# resized cells move, and the global route is brought up to date for the nets that changed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LDPC_FLOW_DIR)/scripts/eco_common.tcl
load_design ../$::env(ECO_SOURCE)/5_2_route.odb ../$::env(ECO_SOURCE)/5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the swap keeps every pin in place, so the nets' signatures are taken after it
source $::env(LDPC_FLOW_DIR)/scripts/final_vt_swap.tcl
eco_report "routed, extracted, threshold swap"
source $::env(LDPC_FLOW_DIR)/scripts/eco_nets.tcl
write_net_signatures $::env(RESULTS_DIR)/eco_nets_routed.txt

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "after slew and capacitance repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
eco_report "after hold repair"
eco_place $cells_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_2_eco_hold.odb
