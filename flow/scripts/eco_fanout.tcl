# Nets of the test_mode fanout cone (clock gate test enables and what else the cone drives
# through buffers and inverters), rebuilt as buffer trees by length. Each net with more than eight
# loads or a span over 40 um is split in halves along its longer side until each part has at most
# eight loads within 40 um; every part gets a buffer at its centre, driven by its parent's net.
# Extracted, such nets slewed at up to 419 ps against 320 ps (runs/17); those that also drove an
# inverter, left out of the first rebuild, still did at up to 334 ps (runs/18). test_mode is held
# in both sign-off modes, and the flow gives it the whole period. Only the new buffers move.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LDPC_FLOW_DIR)/scripts/eco_common.tcl
load_design 5_2_eco_repaired.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::leaf_loads 8
set ::leaf_span [ord::microns_to_dbu 40]
set ::leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::node_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set ::buffers 0

# nets that test_mode reaches through buffers and inverters, and the loads of each
proc cone_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
        dict set seen [$out getName] 1
        lappend queue $out
      }
    }
    if {[llength $loads]} { lappend nets [list $net $loads] }
  }
  return $nets
}

proc span {loads} {
  set xs [lmap l $loads { lindex $l 0 }]
  set ys [lmap l $loads { lindex $l 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

proc halves {loads} {
  lassign [span $loads] dx dy
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc is_leaf {loads} {
  lassign [span $loads] dx dy
  return [expr {[llength $loads] <= $::leaf_loads && $dx + $dy <= $::leaf_span}]
}

# a buffer at the centre of loads, driven from net, its loads moved to its own net
proc add_buffer {net loads master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master eco_test_buf_$::buffers]
  set out [odb::dbNet_create $block eco_test_net_$::buffers]
  incr ::buffers
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set sx 0
  set sy 0
  foreach load $loads {
    lassign $load x y iterm
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $out
  }
  set n [llength $loads]
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  set pin [$buffer findITerm A]
  lassign [$pin getAvgXY] ok px py
  return [list $px $py $pin]
}

# part of a net: a leaf buffers its loads, a node buffers the buffers of its halves
proc build {net loads} {
  if {[is_leaf $loads]} {
    return [add_buffer $net $loads $::leaf_master]
  }
  set children {}
  foreach half [halves $loads] {
    lappend children [build $net $half]
  }
  return [add_buffer $net $children $::node_master]
}

set nets {}
foreach entry [cone_nets test_mode] {
  lassign $entry net loads
  if {![is_leaf $loads]} { lappend nets $entry }
}

global_route -start_incremental
foreach entry $nets {
  lassign $entry net loads
  set before $::buffers
  foreach half [halves $loads] {
    build $net $half
  }
  lassign [span $loads] dx dy
  puts [format "%s: %d loads over %.1f um, %d buffers" [$net getName] [llength $loads] \
    [ord::dbu_to_microns [expr {$dx + $dy}]] [expr {$::buffers - $before}]]
}
puts "eco fanout: [llength $nets] nets, $::buffers buffers"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_test_buf_* [$inst getName]]} {
    lappend locked $inst
  }
}
eco_legalize $locked
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fanout.rpt
write_db $::env(RESULTS_DIR)/5_2_eco_fanout.odb
