source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cells and area
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set all_area [expr {$all_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "placed cells %d (taps left out), cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts [format "utilization %.1f%% of %.0f um2 (cells, taps and macros)" [expr {100.0 * $all_area / $core_area}] $core_area]
puts [format "SLVT cells %d, %.1f%% of the placed cells" $slvt [expr {100.0 * $slvt / $cells}]]

# timing, with the slow corner first
report_tns -max -digits 1
report_wns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes WC -group_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes WC -group_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes BC -group_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
