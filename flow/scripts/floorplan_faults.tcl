# Writes a copy of the database with two faults for the negative test of check_floorplan.py:
# llr_valid moved from the west edge to the north edge, and one flop taken off chain 0 with its
# SI on its own D net.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# pin off its edge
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

# flop off its chain
set chain_net [[$block findBTerm {scan_in[0]}] getNet]
set flop ""
while {$flop eq ""} {
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    foreach iterm [$chain_net getITerms] {
      if {[$iterm isInputSignal]} {
        set chain_net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  }
}
set next_net [[$flop findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $chain_net
  }
}
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm D] getNet]
puts "took [$flop getName] off chain 0"

write_db $::env(MOVED_ODB)
