# Planned register clock tree of core_clk. Every register sees the same stages: a root buffer
# below the pin, a trunk buffer down the centre channel, a centre buffer, four quadrant buffers
# beside the bank columns, sixteen tap buffers on a 4 x 4 grid whose points all fall in channels,
# branch and sub-tap buffers at the centres of their load clusters, then a clock gate or an
# ungated leaf buffer. The upper nets cross the memories on M5 to M7, which the memories leave
# free, while every buffer stands in a channel, and no cluster overlaps a memory.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(LDPC_FLOW_DIR)/scripts/tree_clusters.tcl

set core_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc um {value} { ord::microns_to_dbu $value }

proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {buffer iterms} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
}

# one buffer over each cluster of loads; entries are {iterm x y}
proc cluster_level {kind master entries size extent} {
  set level {}
  set k 0
  foreach group [bisect $entries $size [um $extent]] {
    set buffer [clock_buffer ${kind}_$k $master {*}[centroid $group]]
    drive $buffer [lmap entry $group {lindex $entry 0}]
    lappend level [list [$buffer findITerm A] {*}[centroid $group]]
    incr k
  }
  puts "tree: $k $kind buffers over [llength $entries] loads"
  return $level
}

# clock gates as clone_gates.tcl left them, ungated registers
set gates {}
set registers {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates [list $iterm {*}[iterm_location $iterm]]
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend registers [list $iterm {*}[iterm_location $iterm]]
  } else {
    utl::error FLW 940 "unexpected clock load [$inst getName]/[[$iterm getMTerm] getName]"
  }
}

set leaves [cluster_level leaf $::env(TREE_LEAF_BUFFER) $registers 24 40]
set subtaps [cluster_level sub BUFx12f_ASAP7_75t_L [concat $gates $leaves] \
  $::env(TREE_SUBTAP_LOADS) $::env(TREE_SUBTAP_EXTENT)]

# taps on a 4 x 4 grid, each over the branches of the sub-taps nearest to it
set die [$block getDieArea]
set pitch [expr {([$die xMax] - [$die xMin]) / 4}]
set ::tree_grid [list [$die xMin] [$die yMin] $pitch]
proc grid_key {x y} {
  lassign $::tree_grid x0 y0 pitch
  set column [expr {min(3, max(0, ($x - $x0) / $pitch))}]
  set row [expr {min(3, max(0, ($y - $y0) / $pitch))}]
  return "$column $row"
}
set by_tap [dict create]
foreach entry $subtaps {
  dict lappend by_tap [grid_key {*}[lrange $entry 1 2]] $entry
}

set quadrants [dict create]
dict for {key members} $by_tap {
  lassign $key column row
  set branches [cluster_level branch_${column}_$row BUFx16f_ASAP7_75t_L $members \
    $::env(TREE_BRANCH_LOADS) $::env(TREE_BRANCH_EXTENT)]
  set x [expr {[$die xMin] + $column * $pitch + $pitch / 2}]
  set y [expr {[$die yMin] + $row * $pitch + $pitch / 2}]
  set tap [clock_buffer tap_${column}_$row BUFx24_ASAP7_75t_L $x $y]
  drive $tap [lmap entry $branches {lindex $entry 0}]
  dict lappend quadrants "[expr {$column / 2}] [expr {$row / 2}]" [$tap findITerm A]
}

# quadrant buffers beside the bank columns, centre buffer in the middle of the centre channel
set quadrant_x [list [um $::env(TREE_QUADRANT_WEST)] [expr {[$die xMax] - [um $::env(TREE_QUADRANT_WEST)]}]]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set centre [clock_buffer centre BUFx24_ASAP7_75t_L $centre_x $centre_y]
dict for {key members} $quadrants {
  lassign $key side half
  set x [lindex $quadrant_x $side]
  set y [expr {[$die yMin] + $half * 2 * $pitch + $pitch}]
  set quadrant [clock_buffer quadrant_${side}_$half BUFx24_ASAP7_75t_L $x $y]
  drive $quadrant $members
  drive $centre [list [$quadrant findITerm A]]
}

# root below the pin, trunk halfway down to the centre
set root_y [expr {[$die yMax] - [um 10]}]
set trunk [clock_buffer trunk BUFx24_ASAP7_75t_L $centre_x [expr {($root_y + $centre_y) / 2}]]
drive $trunk [list [$centre findITerm A]]
set root [clock_buffer root BUFx24_ASAP7_75t_L $pin_x $root_y]
drive $root [list [$trunk findITerm A]]
[$root findITerm A] connect $core_net

# Each memory gets a buffer of its own at its clock pin, fed from the tap whose grid point is
# nearest, so that it is clocked about two stages ahead of its registers. That covers its 50 ps
# input hold without delay cells and gives the read paths the lead.
foreach entry $::sram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? [$box xMin] - [um 3] : [$box xMax] + [um 1]}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set feed [clock_buffer sram_[string map {"\\/" _} [$inst getName]] BUFx12f_ASAP7_75t_L $x $y]
  $iterm connect [[$feed findITerm Y] getNet]
  set tap [$block findInst "clkbuf_tap_[string map {" " _} [grid_key $x $y]]"]
  [$feed findITerm A] connect [[$tap findITerm Y] getNet]
  puts "tree: [$inst getName]/clk from [$tap getName]"
}

# The nets above the branches run at double width and spacing on M4 to M7, one rule for all.
create_ndr -name clock_double -spacing {M1:M3 *1 M4:M7 *2} -width {M1:M3 *1 M4:M7 *2}
set rule [$block findNonDefaultRule clock_double]
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^clknet_(root|trunk|centre|quadrant_|tap_)} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
puts "tree: $ruled upper nets on rule clock_double"

global_connect
