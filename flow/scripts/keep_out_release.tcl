set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}
