# Every other LVT cell takes its SLVT master, for the negative test of slvt_share.tcl.
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} slvt_name]} continue
  if {[incr index] % 2} continue
  set slvt [$db findMaster $slvt_name]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "cells swapped to SLVT: $swapped"
write_db $::env(SWAPPED_ODB)
