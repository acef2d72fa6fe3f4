# The tree builder gives each tree's upper nets a rule of double spacing, one rule a tree: 7,582
# nets under 3,783 rules here. They drew 21 of the 30 markers of a routing worker, and without them
# the first iteration of the detailed route ran three times as fast (runs/16), so the clock nets
# are routed at the default width and spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"
