source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# the port budgets take their reference pins from the propagated tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

puts "check_setup:"
check_setup -verbose -unconstrained_endpoints
puts "check_setup: end"

foreach corner {WC BC} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
  report_checks -path_delay max -corner $corner -fields {slew cap} -digits 1
  report_checks -path_delay min -corner $corner -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
