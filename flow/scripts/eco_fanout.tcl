# Scan enable nets at clock gates, rebuilt as buffer trees by length. Each net whose loads are
# clock gate SE pins and buffer inputs, and which has more than eight loads or spans more than
# 40 um, is split in halves along its longer side until each part has at most eight loads within
# 40 um; every part gets a buffer at its centre, driven by its parent's net. Extracted, such nets
# with up to 53 loads over 90 um slewed at up to 419 ps against 320 ps after repair_design, which
# estimates new nets from placement (runs/17). Scan enable is held by case analysis in both
# sign-off modes, so the trees touch no timed path. Only the new buffers are legalized.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LDPC_FLOW_DIR)/scripts/eco_place.tcl
load_design 5_2_eco_repaired.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::leaf_loads 8
set ::leaf_span [ord::microns_to_dbu 40]
set ::leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::node_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set ::buffers 0

# loads of a scan enable net at clock gates, or none where it drives anything else
proc se_loads {net} {
  set loads {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE" && [string match ICG* $master]} {
      incr gates
    } elseif {$pin ne "A" || ![string match BUF* $master]} {
      return {}
    }
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $x $y $iterm]
  }
  if {$gates == 0} { return {} }
  return $loads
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
  set buffer [odb::dbInst_create $block $master eco_se_buf_$::buffers]
  set out [odb::dbNet_create $block eco_se_net_$::buffers]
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
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads [se_loads $net]
  if {$loads eq "" || [is_leaf $loads]} continue
  lappend nets [list $net $loads]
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
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_se_buf_* [$inst getName]]} {
    lappend locked $inst
  }
}
eco_legalize $locked
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fanout.rpt
write_db $::env(RESULTS_DIR)/5_2_eco_fanout.odb
