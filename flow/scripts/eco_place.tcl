# legalize the unlocked cells of a change order, every cell in locked kept in place
proc eco_legalize {locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
