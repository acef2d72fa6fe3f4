set start [clock seconds]
set corner $::env(VIEWS_CORNER)

# one corner, as for the view under check
define_corners $corner
foreach lib $::env(VIEWS_LIBS_$corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef -corner $corner $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model takes out every derate before it times the block, so this reading does too.
unset_timing_derate

proc report_json {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format json -digits 6
  set report [string trim [sta::redirect_string_end]]
  # a port under case analysis has no path, and the report then says so in plain text
  if {![string match "\{*" $report]} {
    return null
  }
  return $report
}

set stream [open $::env(VIEWS_FIGURES) w]
puts $stream "\{\"corner\": \"$corner\", \"ports\": \["
set entries {}

# input ports to every endpoint, and output ports from their worst start
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach delay {max min} {
    set report [report_json -from $port -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
    lappend entries "\{\"port\": \"$name\", \"direction\": \"input\", \"delay\": \"$delay\", \"report\": $report\}"
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach delay {max min} {
    set report [report_json -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    lappend entries "\{\"port\": \"$name\", \"direction\": \"output\", \"delay\": \"$delay\", \"report\": $report\}"
  }
}
puts $stream [join $entries ",\n"]
puts $stream "\],"

# clock arrival at every edge-triggered register, early and late, in ps
set clocks {}
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend pins "\[[get_property $pin arrival_min_rise], [get_property $pin arrival_max_rise]\]"
  }
  lappend clocks "\"[get_full_name $clock]\": \[[join $pins {, }]\]"
}
puts $stream "\"registers\": \{[join $clocks ",\n"]\}\}"
close $stream
puts "figures of corner $corner written in [expr {[clock seconds] - $start}] s"
