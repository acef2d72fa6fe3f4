# setup and hold of the final database with its extracted parasitics, read for each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 940 "final timing: no parasitics at $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# endpoints under 0 ps, grouped by pin and start
proc slack_groups {delay} {
  set groups [dict create]
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max 0]
  foreach path $paths {
    set start [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path startpoint]] {[*]}]
    dict incr groups "[get_property [get_property $path endpoint] lib_pin_name] from $start"
  }
  puts "$delay: [llength $paths] endpoints under 0 ps"
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    if {$count >= 10} { puts "  $count  $group" }
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
slack_groups max
slack_groups min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
