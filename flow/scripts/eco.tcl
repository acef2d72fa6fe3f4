# Change order on the detailed route of ECO_SOURCE, first round. Against its extracted
# parasitics: port registers clocked late get a clock buffer above their leaf, tree nets with
# slow loads a buffer amid them, then slew, capacitance, setup and hold are repaired. New and
# resized cells are legalized with every other cell locked and the global route is brought up
# to date. The result is 5_2_eco_first.odb, with the estimated parasitics of the nets that
# changed; eco_second.tcl repairs again with them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LDPC_FLOW_DIR)/scripts/eco_common.tcl
load_design ../$::env(ECO_SOURCE)/5_2_route.odb ../$::env(ECO_SOURCE)/5_1_grt.sdc
set_propagated_clock [all_clocks]
# each of the flow's stage scripts sets the dont-use list itself; the first run of this script
# did not, and repair took the barred delay cells for long wires (runs/17)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# nets of the routed database, to find those that the change order touches
source $::env(LDPC_FLOW_DIR)/scripts/eco_nets.tcl
write_net_signatures $::env(RESULTS_DIR)/eco_nets_routed.txt

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}
eco_report "routed, extracted"

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Registers on port paths must be clocked within 47.5 ps of the mean of all core_clk registers.
# The fast corner spreads the tree most, and its early arrival is the least of all corners.
proc port_registers {} {
  set skip [get_ports {core_clk fabric_clk scan_en test_mode scan_in*}]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skip $port] < 0} { lappend inputs $port }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                  -endpoint_path_count 100] {
    lappend pins [get_property $path startpoint]
  }
  set regs [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[get_pins -quiet $inst/CLK] ne ""} {
      dict set regs $inst 1
    }
  }
  return [dict keys $regs]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  return $names
}

proc clock_arrival {name} {
  return [get_property [get_pins $name/CLK] arrival_min_rise]
}

set sum 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ *DF*"] -filter "lib_pin_name == CLK"] {
  if {[clock_names $pin] ne "core_clk"} continue
  set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  incr count
}
set mean [expr {$sum / $count}]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Each leaf buffer's late port registers get a clock buffer of their own beside it, driven from
# the leaf's input net. Hung on that net directly, at the far end of the leaf's wire, they saw a
# clock slew of 245 ps against 60 ps (runs/18).
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set late [dict create]
set regs [port_registers]
foreach name $regs {
  if {[clock_names [get_pins $name/CLK]] ne "core_clk"} continue
  set skew [expr {[clock_arrival $name] - $mean}]
  if {$skew <= $::env(ECO_PORT_SKEW)} continue
  set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
  set leaf [driver_inst [$iterm getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  dict lappend late [$leaf getName] [list $name $iterm $skew]
}
set moved 0
dict for {leaf_name entries} $late {
  set leaf [$block findInst $leaf_name]
  set buffer [odb::dbInst_create $block $port_master eco_port_clkbuf_$leaf_name]
  set net [odb::dbNet_create $block eco_port_clk_$leaf_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    lassign $entry name iterm skew
    $iterm disconnect
    $iterm connect $net
    puts [format "port register %s: clock %.1f ps after the mean, moved to %s above %s, now %.1f ps" \
      $name $skew [$buffer getName] $leaf_name [expr {[clock_arrival $name] - $mean}]]
    incr moved
  }
}
puts [format "%d port registers, mean register clock %.1f ps at the fast corner, %d moved to %d buffers" \
  [llength $regs] $mean $moved [dict size $late]]

global_route -start_incremental

# A tree net whose load sees more clock slew than ECO_CLOCK_SLEW at the slow corner gets a buffer
# amid its slow loads, which it then drives. The router took one level-5 net of the register
# tree 327.6 um over a span of 129 um, and its two leaf buffers saw 522 ps (runs/20).
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set split 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* $name]} continue
    set slow {}
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend slow [sta::sta_to_db_pin $pin]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $slow] == 0} continue
    set x 0
    set y 0
    foreach iterm $slow {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set buffer [odb::dbInst_create $block $master eco_clk_split_$split]
    set out [odb::dbNet_create $block eco_clk_split_net_$split]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$x / [llength $slow]}] [expr {$y / [llength $slow]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $out
    }
    puts [format "clock net %s: %d loads over %.1f ps, worst %.1f ps, moved to %s" $name \
      [llength $slow] $limit $worst [$buffer getName]]
    incr split
  }
  puts "clock nets split: $split"
}
split_slow_clock_nets $::env(ECO_CLOCK_SLEW)
eco_report "after clock net split"

# new nets are judged without wire in this round (EST-0027)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "after slew and capacitance repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
eco_report "after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
eco_report "after hold repair"
eco_place $cells_before
global_route -end_incremental

# nets that this round changed, estimated from the global route, a file for each corner
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/eco_estimated.spef
write_db $::env(RESULTS_DIR)/5_2_eco_first.odb
