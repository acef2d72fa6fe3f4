# Clock gates are cloned until each drives one leaf cluster of registers. The tree builder
# balances the gates against the ungated registers as if the gated registers sat at the gate,
# so a gate with a tree of its own below it leaves its registers that tree's latency late.
set block [ord::get_db_block]
set cluster_size 24
set gates_before 0
set gates_added 0

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# sinks in columns, then rows within a column, so each group is compact
proc clusters {sinks count size} {
  set columns [expr {int(ceil(sqrt($count)))}]
  set by_x [lsort -integer -index 1 [lmap sink $sinks {list $sink {*}[location $sink]}]]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set groups {}
  for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
    set rows [expr {int(ceil(double([llength $column]) / $size))}]
    set per_row [expr {int(ceil(double([llength $column]) / $rows))}]
    for {set row 0} {$row < [llength $column]} {incr row $per_row} {
      lappend groups [lmap entry [lrange $column $row [expr {$row + $per_row - 1}]] {lindex $entry 0}]
    }
  }
  return $groups
}

foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  incr gates_before
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set count [expr {int(ceil(double([llength $sinks]) / $cluster_size))}]
  if {$count < 2} continue

  set groups [clusters $sinks $count $cluster_size]
  foreach group [lrange $groups 1 end] {
    incr gates_added
    set name "[$gate getName]_clone$gates_added"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$gates_added"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
      lassign [location $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }

  # the original gate moves to the middle of the group it keeps
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $groups 0] {
    lassign [location $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set kept [llength [lindex $groups 0]]
  $gate setLocation [expr {$sum_x / $kept}] [expr {$sum_y / $kept}]
}
puts "clock gates: $gates_before, clones added: $gates_added, at most $cluster_size registers each"
global_connect
detailed_placement

# the enables now fan out to the clones
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
