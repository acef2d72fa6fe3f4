# cell area and signal pins in tiles of 10 by 10 um, by cell centre
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {10.0 * $dbu}]
set area [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set key [expr {int(([$box xMin] + [$box xMax]) / 2 / $tile)}],[expr {int(([$box yMin] + [$box yMax]) / 2 / $tile)}]
  dict incr pins $key 0
  if {![dict exists $area $key]} { dict set area $key 0.0 }
  dict set area $key [expr {[dict get $area $key] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} { incr count }
  }
  dict incr pins $key $count
}
set total 0.0
foreach value [dict values $area] { set total [expr {$total + $value}] }
puts [format "cell area %.0f um2 in %d tiles" $total [dict size $area]]
foreach bar {70 80 90} {
  set n 0
  foreach value [dict values $area] { if {$value >= $bar} { incr n } }
  puts "tiles at $bar% and more: $n"
}
puts "most signal pins in a tile: [tcl::mathfunc::max {*}[dict values $pins]]"
