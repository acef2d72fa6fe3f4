# The M2 to M3 vias of one rail taken off over 20 um in the middle of the core, written to
# BROKEN_ODB for the rail check's own test.
source [file join [file dirname [info script]] rail_vias.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set x_low [expr {([$core xMin] + [$core xMax]) / 2}]
set x_high [expr {$x_low + [ord::microns_to_dbu 20]}]
set rail_y [[lindex [$block getRows] [expr {[llength [$block getRows]] / 2}]] getBBox]
set rail_y [$rail_y yMin]
set doomed {}
foreach box [rail_vias $block] {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($y - $rail_y) <= 10 && $x >= $x_low && $x <= $x_high} {
    lappend doomed $box
  }
}
foreach box $doomed {
  odb::dbSBox_destroy $box
}
puts [format "%d vias taken off the rail at y %.3f from %.3f to %.3f um" [llength $doomed] \
  [ord::dbu_to_microns $rail_y] [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
write_db $::env(BROKEN_ODB)
