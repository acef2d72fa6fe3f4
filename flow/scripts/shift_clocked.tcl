source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(CHECK_SDC)

# scan flop inputs without a timed path
# A held test enable on an ICG stops the clock edge in OpenSTA, so the flops behind it show up
# here as unconstrained endpoints.
set flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {![llength $flops]} {
  puts "FAIL: no scan flops in $::env(CHECK_ODB)"
  exit 1
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set untimed {}
foreach line [split $report \n] {
  if {[regexp {^\s+(\S+)/(SI|D|SE)$} $line -> inst pin] && [llength [get_cells -quiet -filter "ref_name =~ SDFH*" $inst]]} {
    lappend untimed $inst
  }
}
set untimed [lsort -unique $untimed]
puts "scan flops: [llength $flops], with an untimed input in this mode: [llength $untimed]"
if {[llength $untimed]} {
  puts "FAIL: [llength $untimed] scan flops have an untimed input, such as [lindex $untimed 0]"
  exit 1
}
puts "shift_clocked: passed"
