# Every stretch of a standard cell row's supply rails reaches the grid's straps: along each rail,
# the gap between M2 to M3 vias, and from a row end to the first via, is at most RAIL_MAX_GAP um.
# Parts of rows under a placement blockage are left out. A rail that the grid skipped is fed along
# M1 and M2 from its neighbours only, and sign-off's drop analysis puts the worst cell there.
source [file join [file dirname [info script]] rail_vias.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set max_gap [ord::microns_to_dbu $::env(RAIL_MAX_GAP)]

# via centres by rail height
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    puts "FAIL: no net $net_name"
    exit 1
  }
}
set vias [dict create]
foreach box [rail_vias $block] {
  dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {![dict size $vias]} {
  puts "FAIL: no M2 to M3 via on VDD or VSS"
  exit 1
}

proc blocked_spans {y_low y_high} {
  set spans {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box yMin] <= $y_low && [$box yMax] >= $y_high} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

# stretches of a row outside blocked spans
proc free_spans {x_low x_high blocked} {
  set spans [list [list $x_low $x_high]]
  foreach cut $blocked {
    lassign $cut cut_low cut_high
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend kept $span
        continue
      }
      if {$cut_low > $low} { lappend kept [list $low $cut_low] }
      if {$cut_high < $high} { lappend kept [list $cut_high $high] }
    }
    set spans $kept
  }
  return $spans
}

set rows 0
set failed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows
  foreach rail_y [list [$box yMin] [$box yMax]] {
    set xs {}
    foreach y [dict keys $vias] {
      if {abs($y - $rail_y) <= 10} { lappend xs {*}[dict get $vias $y] }
    }
    set xs [lsort -integer $xs]
    foreach span [free_spans [$box xMin] [$box xMax] [blocked_spans [$box yMin] [$box yMax]]] {
      lassign $span low high
      set last $low
      foreach x [concat [lmap x $xs { expr {$x > $low && $x < $high ? $x : [continue]} }] $high] {
        if {$x - $last > $max_gap} {
          puts [format "FAIL: row %s rail at y %.3f: no via from %.3f to %.3f um" [$row getName] \
            [ord::dbu_to_microns $rail_y] [ord::dbu_to_microns $last] [ord::dbu_to_microns $x]]
          incr failed
        }
        set last $x
      }
    }
  }
}
if {$failed} {
  puts "FAIL: $failed rail gaps over $::env(RAIL_MAX_GAP) um in $rows rows"
  exit 1
}
puts "RAIL CHECK PASSED: $rows rows, no rail gap over $::env(RAIL_MAX_GAP) um"
