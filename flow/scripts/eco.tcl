# Change order on the detailed route of ECO_SOURCE. Against its extracted parasitics: port
# registers clocked late are moved up their clock branch, then slew, capacitance, setup and hold
# are repaired. New and resized cells are legalized with every other cell locked, the global
# route is brought up to date, and the result is 5_2_eco_repaired.odb; eco_route.tcl routes it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LDPC_FLOW_DIR)/scripts/eco_place.tcl
load_design ../$::env(ECO_SOURCE)/5_2_route.odb ../$::env(ECO_SOURCE)/5_1_grt.sdc
set_propagated_clock [all_clocks]
# each of the flow's stage scripts sets the dont-use list itself; the first run of this script
# did not, and repair took the barred delay cells for long wires (runs/17)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_report {tag} {
  puts "== $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1]
    puts "$delay: [llength $ends] endpoints under 0 ps"
  }
  report_check_types -max_slew -max_capacitance -violators
}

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
set moved 0
set regs [port_registers]
foreach name $regs {
  if {[clock_names [get_pins $name/CLK]] ne "core_clk"} continue
  if {[clock_arrival $name] - $mean <= $::env(ECO_PORT_SKEW)} continue
  set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
  set leaf [driver_inst [$iterm getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set before [clock_arrival $name]
  $iterm disconnect
  $iterm connect [[$leaf findITerm A] getNet]
  puts [format "port register %s: clock %.1f ps after the mean, moved above %s, now %.1f ps" \
    $name [expr {$before - $mean}] [$leaf getName] [expr {[clock_arrival $name] - $mean}]]
  incr moved
}
puts [format "%d port registers, mean register clock %.1f ps at the fast corner, %d moved" \
  [llength $regs] $mean $moved]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# changed nets are estimated from placement, the rest keep their extracted parasitics
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "after slew and capacitance repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
eco_report "after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
eco_report "after hold repair"

# only new and resized cells move
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $cells_before $name] ne [[$inst getMaster] getName]} continue
  lappend locked $inst
}
eco_legalize $locked
puts "eco: $new_cells new cells"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_2_eco_repaired.odb
