# Route fix of the register tree's upper nets, on the detailed route of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_fix_source.odb 5_1_grt.sdc

# M4 and M5 are rectangle-only and allow widths of 24, 120, 216 nm and up, and the deck forbids
# even multiples of the minimum width on M4 to M7. The tree's double width rule (48 nm) broke
# both: all 156 router markers left after its last iteration were Rect Only on these nets. The
# nets keep double spacing on M4 to M7 at single width, and are routed again.
set block [ord::get_db_block]
create_ndr -name clock_upper -spacing {M1:M3 *1 M4:M7 *2} -width {M1:M7 *1}
set rule [$block findNonDefaultRule clock_upper]
set old [$block findNonDefaultRule clock_double]
if {$rule eq "NULL" || $old eq "NULL"} {
  error "route fix: rule clock_upper or clock_double not found"
}

set nets {}
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL" && [$ndr getName] eq "clock_double"} { lappend nets $net }
}
if {[llength $nets] == 0} {
  error "route fix: no net carries clock_double"
}

set removed 0
foreach net $nets {
  if {[llength [$net getGuides]] == 0} {
    error "route fix: [$net getName] has no global route guide"
  }
  $net setNonDefaultRule $rule
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route fix: [llength $nets] nets moved to clock_upper, wires of $removed taken off"
puts "route fix: [join [lsort [lmap net $nets {$net getName}]] { }]"

# pins that stopped earlier tries are freed from the start
source $::env(LDPC_FLOW_DIR)/scripts/eco_nets.tcl
route_with_retries [expr {[info exists ::env(ROUTE_FIX_PINS)] ? $::env(ROUTE_FIX_PINS) : {}}]
