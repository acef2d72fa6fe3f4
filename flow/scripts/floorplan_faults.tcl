# Moves llr_valid from the west edge to the north edge and writes the result, for the negative
# test of check_floorplan.py.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm llr_valid]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [[[ord::get_db] getTech] findLayer M5]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer [expr {$middle - 24}] [expr {[$die yMax] - 100}] [expr {$middle + 24}] [$die yMax]
  $moved setPlacementStatus PLACED
}
write_db $::env(MOVED_ODB)
