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

# legalize the cells that are new or resized since cells_before (name to master)
proc eco_place {cells_before} {
  set locked {}
  set new_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr new_cells
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $cells_before $name] ne [[$inst getMaster] getName]} continue
    lappend locked $inst
  }
  eco_legalize $locked
  puts "eco: $new_cells new cells"
}

proc eco_report {tag} {
  puts "== $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1]
    puts "$delay: [llength $ends] endpoints under 0 ps"
  }
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -violators
}
