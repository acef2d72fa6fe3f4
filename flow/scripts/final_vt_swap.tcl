# Setup repair on the extracted route by threshold swap. An LVT cell and its SLVT twin share
# footprint and pins, so the swap leaves every wire as it is and the extraction stays true.
# Cells on paths under 5 ps of setup slack go to SLVT, round by round; then the
# launch registers of the paths still short, and the drivers of nets over the slew limit. A swap
# that takes any pin's hold slack under zero is undone, and SLVT cells on paths under zero hold
# slack go back to LVT where setup keeps the margin. Clock tree cells and clock gates stay.
set ::vt_margin 5
set ::vt_rounds 12

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set vt_spef $::env(RESULTS_DIR)/6_vt_swap.spef
write_spef $vt_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_spef
}
set_propagated_clock [all_clocks]

proc vt_report {tag} {
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1]
    set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
    lappend figures $worst [llength $ends]
  }
  puts [format "vt swap %s: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints" $tag {*}$figures]
}

# a cell of the clock tree
proc drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# SLVT twin of a swappable LVT cell, or nothing
proc vt_twin {inst sequential} {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_L $master]} { return "" }
  if {[regexp {^(ICG|DLL|DHL)} $master]} { return "" }
  if {!$sequential && [regexp {^(DFF|SDF)} $master]} { return "" }
  if {[drives_clock $inst]} { return "" }
  set twin [get_lib_cells -quiet */[string range $master 0 end-1]SL]
  return [lindex $twin 0]
}

# worst slack of the cell's outputs, min or max
# LVT twin of an SLVT cell, or nothing
proc lvt_twin {inst} {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_SL $master]} { return "" }
  if {[regexp {^(ICG|DLL|DHL)} $master]} { return "" }
  if {[drives_clock $inst]} { return "" }
  return [lindex [get_lib_cells -quiet */[string range $master 0 end-1]] 0]
}

proc cell_slack {inst delay} {
  set worst 1e6
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# swap the cells, then undo each swap that took the cell's slack of the other check under the floor
proc vt_swap {cells delay floor} {
  set swapped {}
  dict for {name twin} $cells {
    set inst [get_cells $name]
    set master [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
    lappend swapped [list $inst [cell_slack $inst $delay] $master]
    replace_cell $inst $twin
  }
  set kept 0
  foreach entry $swapped {
    lassign $entry inst before master
    if {[cell_slack $inst $delay] < min($floor, $before)} {
      replace_cell $inst $master
    } else {
      incr kept
    }
  }
  return $kept
}

# cells of the paths under the margin, and their launch registers
proc vt_candidates {sequential} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::vt_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set twin [vt_twin $inst $sequential]
      if {$twin ne ""} { dict set cells [get_full_name $inst] $twin }
    }
  }
  return $cells
}

# SLVT cells of the paths under zero hold slack
proc hold_candidates {} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set twin [lvt_twin $inst]
      if {$twin ne ""} { dict set cells [get_full_name $inst] $twin }
    }
  }
  return $cells
}

# drivers of the nets whose pins see more than the slew limit
proc slew_candidates {} {
  set file $::env(RESULTS_DIR)/6_vt_swap_slew.rpt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  file delete $file
  set cells [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line all name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set twin [vt_twin $inst 1]
      if {$twin ne ""} { dict set cells [get_full_name $inst] $twin }
    }
  }
  return $cells
}

vt_report "before"
set vt_total 0
foreach sequential {0 1} {
  for {set round 1} {$round <= $::vt_rounds} {incr round} {
    set kept [vt_swap [vt_candidates $sequential] min 0.0]
    incr vt_total $kept
    vt_report "[expr {$sequential ? {registers} : {logic}}] round $round, $kept cells"
    if {$kept == 0} break
  }
}
set kept [vt_swap [slew_candidates] min 0.0]
incr vt_total $kept
vt_report "slew drivers, $kept cells"
for {set round 1} {$round <= $::vt_rounds} {incr round} {
  set kept [vt_swap [hold_candidates] max $::vt_margin]
  vt_report "hold round $round, $kept cells to LVT"
  if {$kept == 0} break
}
report_check_types -max_slew -max_capacitance -violators
puts "vt swap: $vt_total cells to SLVT"
report_checks -path_delay max -format end -group_path_count 20
file delete $vt_spef
