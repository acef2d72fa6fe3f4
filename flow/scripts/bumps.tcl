# Bumps of the top level, modelled as 16 um pads on a 50 um pitch for each rail. The VSS bumps sit
# half a pitch off the VDD bumps in both directions, and the grid of each rail is centred on the die.
set bump_pitch 50.0
set pad_size 16.0

# bump centres of one rail, in um
proc bump_sites {block net} {
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set offset [expr {$net eq "VSS" ? $::bump_pitch / 2 : 0.0}]
  set start_x [expr {$width / 2 + $offset - ceil(($width / 2 + $offset) / $::bump_pitch) * $::bump_pitch}]
  set start_y [expr {$height / 2 + $offset - ceil(($height / 2 + $offset) / $::bump_pitch) * $::bump_pitch}]
  set sites {}
  for {set x $start_x} {$x <= $width} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $start_y} {$y <= $height} {set y [expr {$y + $::bump_pitch}]} {
      if {$x >= 0 && $y >= 0} { lappend sites [list $x $y] }
    }
  }
  return $sites
}
