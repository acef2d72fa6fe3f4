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

# The router can stop with DRT-1231 on a pin of a net that it did not touch, whose access the
# kept wires block. That net loses its wires too and the route starts again, up to eight times.
proc blocked_pins {} {
  set f [open $::env(LOG_DIR)/5_2_route.log]
  set text [read $f]
  close $f
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# net of a pin, named as the router prints it or plain
proc pin_net {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set plain [string map {\\ {}} $inst_name]
  foreach name [list $inst_name [string map {/ \\/ [ \\[ ] \\]} $plain]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    }
  }
  error "route fix: no instance for pin $pin"
}

proc free_nets {pins} {
  set new {}
  foreach pin $pins {
    set net [pin_net $pin]
    if {[lsearch -exact $::freed [$net getName]] >= 0} continue
    lappend ::freed [$net getName]
    lappend new [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $new
}

# pins that stopped earlier tries are freed from the start
set freed {}
free_nets [expr {[info exists ::env(ROUTE_FIX_PINS)] ? $::env(ROUTE_FIX_PINS) : {}}]
for {set try 1} {1} {incr try} {
  if {![catch {source $::env(SCRIPTS_DIR)/detail_route.tcl} err]} break
  set new [free_nets [blocked_pins]]
  if {[llength $new] == 0 || $try == 8} {
    error "route fix: detailed route failed after $try tries: $err"
  }
  puts "route fix: try $try stopped at a pin without access, wires of [join $new { }] taken off"
}
puts "route fix: [llength $freed] nets freed for pin access: [join $freed { }]"
