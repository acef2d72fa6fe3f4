# Detailed route of the change order, on the global route guides of every net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) 5_1_grt.sdc

# nets with pins but no guide
proc unguided_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]] > 0} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend nets $net }
  }
  return $nets
}

# The router needs a guide on every net. The incremental global route leaves out some nets that
# the change order made (two port clock nets in runs/20, a few um across); each gets guides on M1
# to M3 over the gcells that its pins span.
proc guide_net {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set xs [[$block getGCellGrid] getGridX]
  set ys [[$block getGCellGrid] getGridY]
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  set x0 [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
  set gx0 [lindex $xs 0]; set gx1 [lindex $xs end]
  set gy0 [lindex $ys 0]; set gy1 [lindex $ys end]
  foreach x $xs { if {$x <= $x0} { set gx0 $x }; if {$x >= $x1} { set gx1 $x; break } }
  foreach y $ys { if {$y <= $y0} { set gy0 $y }; if {$y >= $y1} { set gy1 $y; break } }
  set box [odb::new_Rect $gx0 $gy0 $gx1 $gy1]
  foreach {layer via} {M1 M2 M2 M3 M3 M3} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
    if {$layer eq "M1"} { $guide setIsConnectedToTerm 1 }
  }
  puts [format "eco route: %s guided over %.2f x %.2f um" [$net getName] \
    [ord::dbu_to_microns [expr {$gx1 - $gx0}]] [ord::dbu_to_microns [expr {$gy1 - $gy0}]]]
}

set unguided [unguided_nets]
foreach net $unguided { guide_net $net }
set left [unguided_nets]
puts "eco route: [llength $unguided] nets without guides, [llength $left] left"
if {[llength $left] > 0 || ![grt::have_routes]} {
  error "eco route: nets without global route guides: [lmap net $left {$net getName}]"
}

# Only the nets that the change order touched lose their wires, and the router routes them
# among the wires that the rest keep. ECO_ROUTE_ALL=1 takes every signal wire off instead.
source $::env(LDPC_FLOW_DIR)/scripts/eco_nets.tcl
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set nets [lmap net [[ord::get_db_block] getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
} else {
  set nets [changed_nets $::env(RESULTS_DIR)/eco_nets_routed.txt]
}
set removed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco route: [llength $nets] nets to route, wires of $removed taken off"
route_with_retries {}
