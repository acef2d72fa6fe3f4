source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# two-minimum loop registers: min1 and min2 (loop_state bits 7 to 0) and the index of min1
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {u_proc_[01]\\?/g_lane\\?\[\d+\\?\]\.u_lane(?:\\?/|\.)(loop_state\\?\[[0-7]\\?\]|index\\?\[[0-3]\\?\])_reg$} $name]} {
    lappend endpoints $name
  }
}
set expected [expr {2 * 32 * 12}]
if {[llength $endpoints] != $expected} {
  puts "FAIL: found [llength $endpoints] two-minimum loop registers, expected $expected"
  exit 1
}

set report [open $::env(REPORT_FILE) w]
puts $report "endpoint slack_ps"
set worst 1e9
set failed 0
foreach name [lsort -dictionary $endpoints] {
  set pin [get_pins -quiet "$name/D"]
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {![llength $path]} {
    puts "FAIL: $name has no constrained path"
    incr failed
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  puts $report "$name $slack"
  if {$slack < $worst} { set worst $slack }
  if {$slack < 0} { incr failed }
}
close $report

puts "two-minimum loop: [llength $endpoints] endpoints, worst setup slack [format %.1f $worst] ps at SS"
if {$failed} {
  puts "FAIL: $failed endpoints with negative slack or no path"
  exit 1
}
puts "PASS: every two-minimum loop endpoint has positive setup slack"
