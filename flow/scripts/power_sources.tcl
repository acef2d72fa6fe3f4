read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Bumps of the top level, as in static_ir.tcl: 16 um pads on a 50 um pitch for each rail, the VSS
# bumps half a pitch off the VDD bumps in both directions. Each M9 strap under a pad gets a feed
# point at the pad's centre line.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

set stream [open $::env(POWER_TOML) w]
puts $stream "# written by flow/scripts/power_sources.tcl from the floorplan database"
puts $stream "\[power\]"
foreach {net_name offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
    }
  }
  if {![llength $straps]} {
    utl::error FLW 960 "$net_name has no M9 straps"
  }

  set points {}
  set start_x [expr {$centre_x + $offset - ceil(($centre_x + $offset) / $bump_pitch) * $bump_pitch}]
  set start_y [expr {$centre_y + $offset - ceil(($centre_y + $offset) / $bump_pitch) * $bump_pitch}]
  for {set x $start_x} {$x <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start_y} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x < 0 || $y < 0} continue
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set half [expr {$pad_size / 2}]
        if {$x1 < $x - $half || $x0 > $x + $half || $y1 < $y - $half || $y0 > $y + $half} continue
        # on the strap's centre line, as near the pad centre as the strap allows
        if {$y1 - $y0 > $x1 - $x0} {
          set px [expr {($x0 + $x1) / 2}]
          set py [expr {min(max($y, $y0), $y1)}]
        } else {
          set px [expr {min(max($x, $x0), $x1)}]
          set py [expr {($y0 + $y1) / 2}]
        }
        lappend points [format {["M9", %.3f, %.3f]} $px $py]
      }
    }
  }
  puts $stream "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 961 "$net_name: [llength $points] feed points on M9"
}
close $stream
