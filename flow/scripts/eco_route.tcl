# Detailed route of the change order. Every signal wire is taken off and the design is routed
# again on its global route guides: routed over the wires it had, the router's first iteration
# took 77 GB at 20% against 45 GB for a fresh route (runs/17).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_fanout.odb 5_1_grt.sdc
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco route: wires of $removed nets taken off"
source $::env(SCRIPTS_DIR)/detail_route.tcl
