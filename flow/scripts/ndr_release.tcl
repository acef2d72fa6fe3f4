# The tree builder gives each tree's upper nets a rule of double spacing, one rule a tree: 7,582
# nets under 3,783 rules here. In the detailed router those nets took most of the markers of a
# routing worker and most of its time (runs/16), so the clock nets are routed at default rules.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"
