proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(LDPC_FLOW_DIR)/scripts/scan_reorder.tcl
global_connect
detailed_placement
estimate_parasitics -placement
# mean clock arrival of gated and ungated registers of core_clk
proc arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

set kinds [dict create]
set sums {ICG 0.0 clkbuf_leaf 0.0}
set counts {ICG 0 clkbuf_leaf 0}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $kinds $net]} {
    set driver [driver_inst $net]
    set kind ""
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set kind ICG
    } elseif {$driver ne "" && [string match clkbuf_leaf_* [$driver getName]]} {
      set kind clkbuf_leaf
    }
    dict set kinds $net $kind
  }
  set kind [dict get $kinds $net]
  if {$kind eq ""} continue
  dict set sums $kind [expr {[dict get $sums $kind] + [arrival $inst CLK]}]
  dict incr counts $kind
}
puts [format "register clock arrival: %d ungated, mean %.1f ps; %d gated, mean %.1f ps" \
  [dict get $counts clkbuf_leaf] [expr {[dict get $sums clkbuf_leaf] / max(1, [dict get $counts clkbuf_leaf])}] \
  [dict get $counts ICG] [expr {[dict get $sums ICG] / max(1, [dict get $counts ICG])}]]

# the planned tree is kept out of design and timing repair
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} { $net setDoNotTouch 1 }
}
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
