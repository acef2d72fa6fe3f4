source $::env(LDPC_FLOW_DIR)/scripts/tree_macro_side.tcl
move_tree_buffers_off_macro_sides 4.0 10.0

# sram clock pins onto the register tree
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# A leaf is a tree buffer that drives register clock pins and reaches the root port through
# buffers only, so that no clock gate stands in between.
proc leaf_root {net} {
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
    }
  }
  if {!$drives_register} { return "" }
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver_inst $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set root [leaf_root $net]
  if {$root ne ""} {
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list $x $y $net]
  }
}

# Each memory gets a clock buffer of its own, fed from the first net up its nearest leaf's branch
# that arrives at least sram_lead ahead of the leaf, so that the memory is clocked ahead of its
# registers. That covers most of its 50 ps input hold without delay cells, and gives the read paths
# the lead. The feed gets a repeater every sram_feed_step: unbuffered, the longest feeds took 148 ps
# with global route parasitics against far less in the placement estimate (runs/14), and the
# branch is chosen with the repeaters' delay counted. A lead of 150 ps came out at up to 250 ps
# against the gated registers that capture the read data, which then missed hold by 31.7 ps at
# global route (runs/15); 100 ps still covers the 50 ps input hold.
set sram_lead 100
set sram_feed_step [ord::microns_to_dbu 40]
# delay of one repeater stage at SS, as measured on the trees of runs/15
set sram_stage_delay 25.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_location {net} {
  set inst [driver_inst $net]
  if {$inst ne ""} { return [$inst getLocation] }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_feeds {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root
  set iterm [[$block findInst $inst_name] findITerm clk]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set macro_box [[$block findInst $inst_name] getBBox]
  set side [expr {$px - [$macro_box xMin] < [$macro_box xMax] - $px ? -3000 : 3000}]
  set bx [expr {$px + $side}]

  # climb until the branch, with its repeaters, still leads the leaf by sram_lead
  set buffer [driver_inst $best]
  set target [expr {[arrival $buffer Y] - $sram_lead}]
  while {1} {
    set net [[$buffer findITerm A] getNet]
    lassign [driver_location $net] dx dy
    set stages [expr {(abs($bx - $dx) + abs($py - $dy)) / $sram_feed_step + 1}]
    if {[arrival $buffer A] + $stages * $sram_stage_delay <= $target} break
    set upper [driver_inst $net]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} break
    set buffer $upper
  }
  set branch [[$buffer findITerm A] getNet]

  set name [string map {"\\/" _} $inst_name]
  set clock_buffer [odb::dbInst_create $block $sram_master "clkbuf_sram_$name"]
  set clock_net [odb::dbNet_create $block "clknet_sram_$name"]
  $clock_net setSigType CLOCK
  [$clock_buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $clock_buffer setLocation $bx $py
  $clock_buffer setPlacementStatus PLACED

  # repeaters on the straight line from the branch's driver
  lassign [driver_location $branch] dx dy
  set count [expr {(abs($bx - $dx) + abs($py - $dy)) / $sram_feed_step}]
  set net $branch
  for {set k 1} {$k <= $count} {incr k} {
    set f [expr {double($k) / ($count + 1)}]
    set repeater [odb::dbInst_create $block $sram_master "clkbuf_sram_${name}_$k"]
    set repeater_net [odb::dbNet_create $block "clknet_sram_${name}_$k"]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    $repeater setLocation [expr {int($dx + $f * ($bx - $dx))}] [expr {int($dy + $f * ($py - $dy))}]
    $repeater setPlacementStatus PLACED
    set net $repeater_net
  }
  [$clock_buffer findITerm A] connect $net
  lappend sram_feeds [list $inst_name [driver_inst $best]]
  puts [format "%s/clk from %s through %d repeaters and its own buffer, leaf %s %.1f um away" \
    $inst_name [$branch getName] $count [$best getName] [ord::dbu_to_microns $best_distance]]
}
source $::env(LDPC_FLOW_DIR)/scripts/scan_reorder.tcl
global_connect
detailed_placement
estimate_parasitics -placement
foreach feed $sram_feeds {
  lassign $feed inst_name leaf_buffer
  set lead [expr {[arrival $leaf_buffer Y] - [arrival [$block findInst $inst_name] clk]}]
  puts [format "%s/clk clocked %.1f ps ahead of its nearest leaf" $inst_name $lead]
}

# The tree builder delays the ungated register tree by a chain of delay buffers at its root to
# meet the gated branches, and overshoots. The chain is cut back until the mean clock arrival of
# the ungated core registers meets that of the gated ones. This comes last, since the memory
# clock buffers load the register tree's upper nets.
proc tree_of {net} {
  set delays {}
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver_inst $net]
    if {$inst eq ""} { return [list none {}] }
    if {[string match ICG* [[$inst getMaster] getName]]} { return [list gated {}] }
    if {[string match delaybuf* [$inst getName]]} { set delays [linsert $delays 0 $inst] }
    set net [[$inst findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "core_clk"} { return [list none {}] }
  return [list free $delays]
}

proc register_arrivals {} {
  set trees {}
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    if {![dict exists $trees $key]} { dict set trees $key [tree_of $net] }
    lassign [dict get $trees $key] kind delays
    if {$kind eq "none"} continue
    if {$kind eq "free" && [llength $delays] > [llength $chain]} { set chain $delays }
    dict set sums $kind [expr {[dict get $sums $kind] + [arrival $inst CLK]}]
    dict incr counts $kind
  }
  foreach kind {free gated} {
    set mean($kind) [expr {[dict get $sums $kind] / max(1, [dict get $counts $kind])}]
  }
  puts [format "register clock arrival: %d ungated, mean %.1f ps; %d gated, mean %.1f ps" \
    [dict get $counts free] $mean(free) [dict get $counts gated] $mean(gated)]
  return [list [expr {$mean(free) - $mean(gated)}] $chain]
}

estimate_parasitics -placement
lassign [register_arrivals] difference chain
set removed 0
while {[llength $chain]} {
  set step [expr {([arrival [lindex $chain end] Y] - [arrival [lindex $chain 0] A]) / [llength $chain]}]
  if {$difference < $step / 2} break
  remove_buffers [[lindex $chain 0] getName]
  incr removed
  estimate_parasitics -placement
  lassign [register_arrivals] difference chain
}
puts "root chain: $removed delay buffers removed, [llength $chain] left"

source $::env(LDPC_FLOW_DIR)/scripts/enable_clone.tcl
clone_enables [dict get $leaves core_clk] 24 60
global_connect
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement


# port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LDPC_FLOW_DIR)/ldpc_slice.sdc

# Both sign-off modes hold scan_en and test_mode by case analysis, so their fanout trees are never
# timed there. From the tree on, the flow bounds them by the fabric period, in place of the
# crossing bound into the fabric domain and the core period, so that repair does not chase them.
set_max_delay 2500 -from [get_ports {scan_en test_mode}]

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set hold_before [llength [get_cells -quiet hold*]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "hold buffers added after the tree: [expr {[llength [get_cells -quiet hold*]] - $hold_before}]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
