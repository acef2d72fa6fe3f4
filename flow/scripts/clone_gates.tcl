# Clock gates are cloned until each drives one leaf cluster of registers. The tree builder
# balances the gates against the ungated registers as if the gated registers sat at the gate,
# so a gate with a tree of its own below it leaves its registers that tree's latency late.
set block [ord::get_db_block]
set cluster_size 24
set gates_before 0
set gates_added 0

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Groups are cut in two at the median of their longer side until each has at most cluster_size
# registers, spans at most max_extent (half perimeter) and overlaps no macro, so that no leaf
# net is routed across a memory.
set ::max_extent [expr {40 * [$block getDbUnitsPerMicron]}]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 1 }
  }
  return 0
}

proc bisect {entries size} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set count [llength $entries]
  if {$count <= 1 || ($count <= $size && $x1 - $x0 + $y1 - $y0 <= $::max_extent && ![over_macro $x0 $y0 $x1 $y1])} {
    return [list [lmap entry $entries {lindex $entry 0}]]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {$count / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

proc clusters {sinks size} {
  return [bisect [lmap sink $sinks {list $sink {*}[location $sink]}] $size]
}

foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  incr gates_before
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {![llength $sinks]} continue
  set groups [clusters $sinks $cluster_size]
  if {[llength $groups] < 2} continue
  foreach group [lrange $groups 1 end] {
    incr gates_added
    set name "[$gate getName]_clone$gates_added"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$gates_added"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
      lassign [location $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }

  # the original gate moves to the middle of the group it keeps
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $groups 0] {
    lassign [location $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set kept [llength [lindex $groups 0]]
  $gate setLocation [expr {$sum_x / $kept}] [expr {$sum_y / $kept}]
}
puts "clock gates: $gates_before, clones added: $gates_added, at most $cluster_size registers and [expr {$::max_extent / [$block getDbUnitsPerMicron]}] um each"
global_connect
detailed_placement

# the enables now fan out to the clones
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
