# the M2 to M3 vias of the supply nets, the first of each stack from a rail to the straps
proc rail_vias {block} {
  set vias {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "M2"} { lappend vias $box }
      }
    }
  }
  return $vias
}
