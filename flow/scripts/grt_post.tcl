# Timing repair at global route is skipped (SKIP_INCREMENTAL_REPAIR), but the long nets still
# need their slew and capacitance repaired against global route parasitics.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source $::env(LDPC_FLOW_DIR)/scripts/ndr_release.tcl
