read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Each M9 strap under a pad gets a feed point at the pad's centre line.
source [file join [file dirname [info script]] bumps.tcl]

set stream [open $::env(POWER_TOML) w]
puts $stream "# written by flow/scripts/power_sources.tcl from the floorplan database"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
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
  set half [expr {$pad_size / 2}]
  foreach site [bump_sites $block $net_name] {
    lassign $site x y
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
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
  puts $stream "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 961 "$net_name: [llength $points] feed points on M9"
}
close $stream
