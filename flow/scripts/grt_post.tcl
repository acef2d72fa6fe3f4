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

# Hold against global route parasitics: the routed clock nets move the skew (runs/14), so a
# tree that met hold with placement parasitics misses it here. 12 ps is about one buffer at the
# slow corner; 10 ps is kept for extraction.
source $::env(LDPC_FLOW_DIR)/scripts/hold_fix.tcl
foreach pass {1 2 3} {
  global_route -start_incremental
  set inserted [hold_fix_pass $pass 10 12 30 BUFx2_ASAP7_75t_L]
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fix_$pass.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  if {$inserted == 0} break
}
