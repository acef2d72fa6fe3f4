# Groups of pins are cut in two at the median of their longer side until each has at most size
# members, spans at most extent (half perimeter, dbu) and overlaps no macro, so that no cluster's
# net is routed across a memory.
set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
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

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# entries are {item x y}
proc bisect {entries size extent} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set count [llength $entries]
  if {$count <= 1 || ($count <= $size && $x1 - $x0 + $y1 - $y0 <= $extent && ![over_macro $x0 $y0 $x1 $y1])} {
    return [list $entries]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {$count / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
    [bisect [lrange $sorted $half end] $size $extent]]
}

proc centroid {entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    incr sx [lindex $entry 1]
    incr sy [lindex $entry 2]
  }
  return [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
}
