# Clock gates are cloned until each drives one cluster of registers, so that every gated register
# sits one stage below its gate, as an ungated register sits below its leaf buffer. The enables'
# fanout to the clones is repaired after the tree (cts_post.tcl). A repair here would leave the
# resizer with cached pins of the scan buffers that the tree stage later removes.
set block [ord::get_db_block]
set cluster_size 24
set gates_before 0
set gates_added 0

source $::env(LDPC_FLOW_DIR)/scripts/tree_clusters.tcl
set max_extent [ord::microns_to_dbu 40]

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
  if {![llength $sinks]} continue
  set groups [bisect [lmap sink $sinks {list $sink {*}[iterm_location $sink]}] $cluster_size $max_extent]
  if {[llength $groups] < 2} continue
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
    foreach entry $group {
      set sink [lindex $entry 0]
      $sink disconnect
      $sink connect $clone_net
    }
    $clone setLocation {*}[centroid $group]
    $clone setPlacementStatus PLACED
  }

  # the original gate moves to the middle of the group it keeps
  $gate setLocation {*}[centroid [lindex $groups 0]]
}
puts "clock gates: $gates_before, clones added: $gates_added, at most $cluster_size registers and [ord::dbu_to_microns $max_extent] um each"
global_connect
detailed_placement
