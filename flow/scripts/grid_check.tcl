# Every supply pin of the fixed cells (macros, taps and endcaps) reaches the grid. Standard cells
# join it by abutment once they are legal, and ci_checks.tcl holds their supply nets.
read_db $::env(CHECK_ODB)

# Tie cells that the floorplan step adds sit where their loads were before the macros moved, so
# only the fixed cells are judged here. The change stays in memory.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus NONE
  }
}

# The platform gives M8 and M9 no resistance, which the check needs. The value is in kohm per um
# of minimum width, so 0.4 ohm a square.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 0
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 0

set failed 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "FAIL: check_power_grid $net_name: $message"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "GRID CHECK PASSED"
