source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# parasitics
# The extracted SPEF is read ahead of the SDC, because the port budgets are set against the
# clock arrival of the built tree.
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL: parasitics '$::env(CHECK_SPEF)' not found"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)

  # Unloaded nets (dummy clock loads, unused SRAM outputs and inputs) carry no parasitics, about
  # 1% of the nets. A SPEF of another database leaves most of them bare.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
    puts "FAIL: no annotation summary after reading $::env(CHECK_SPEF)"
    exit 1
  }
  set nets [llength [[ord::get_db_block] getNets]]
  puts "drivers without parasitics: $bare, partly without: $partial, nets: $nets"
  if {$bare + $partial > 0.05 * $nets} {
    puts "FAIL: $::env(CHECK_SPEF) leaves [expr {$bare + $partial}] drivers without parasitics, over 5% of $nets nets"
    exit 1
  }
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The SDC's path exceptions are recorded instead of applied, so that the loop endpoints are first
# timed without them. They are applied further down.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command {}
  proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
}
read_sdc $::env(CHECK_SDC)

# two-minimum loop registers: min1 and min2 (loop_state bits 7 to 0) and the index of min1
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {u_proc_[01]\\?/g_lane\\?\[\d+\\?\]\.u_lane(?:\\?/|\.)(loop_state\\?\[[0-7]\\?\]|index\\?\[[0-3]\\?\])_reg$} $name]} {
    lappend endpoints $name
  }
}
set expected [expr {2 * 32 * 12}]
if {[llength $endpoints] != $expected} {
  puts "FAIL: found [llength $endpoints] two-minimum loop registers, expected $expected"
  exit 1
}

# find_pin takes the escaped names of the database as they are, with no pattern matching.
set pins {}
set loop_pins {}
foreach name $endpoints {
  set pin [sta::find_pin "$name/D"]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "FAIL: no D pin on $name"
    exit 1
  }
  lappend pins $pin
  dict set loop_pins [get_full_name $pin] $pin
}

# an argument as the SDC would name it
proc object_names {words} {
  set names [lmap word $words {
    if {![regexp {_p_(Clock|Pin|Port|Instance|Net)$} $word]} {
      return $words
    }
    if {[catch {get_full_name $word} name]} { set name [get_name $word] }
    set name
  }]
  return [expr {[llength $names] == 1 ? [lindex $names 0] : "{[join $names]}"}]
}

# exceptions against the loop endpoints
# Each exception's own -from, -through and -to lists select the paths that it would cover.
set failed 0
puts "path exceptions in the SDC: [llength $exceptions]"
foreach exception $exceptions {
  lassign $exception command arguments
  set query {}
  set has_to 0
  set delay [dict get {set_false_path min_max set_multicycle_path min_max set_max_delay max set_min_delay min} $command]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -through - -rise_through - -fall_through {
        lappend query $word [lindex $arguments [incr index]]
      }
      -to - -rise_to - -fall_to {
        lappend query $word [lindex $arguments [incr index]]
        set has_to 1
      }
      -setup { set delay max }
      -hold { set delay min }
      -comment { incr index }
    }
  }
  if {!$has_to} {
    lappend query -to $pins
  }
  set covered {}
  foreach end [find_timing_paths {*}$query -path_delay $delay -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    if {[dict exists $loop_pins $pin]} {
      dict set covered $pin 1
    }
  }
  set text "$command [join [lmap words $arguments {object_names $words}]]"
  if {[dict size $covered]} {
    puts "FAIL: $text covers [dict size $covered] loop endpoints, such as [lindex [dict keys $covered] 0]"
    incr failed
  } else {
    puts "  $text: no loop endpoint"
  }
}

# setup slack at the slow corner, without the exceptions
set plain {}
dict for {name pin} $loop_pins {
  set path [find_timing_paths -to $pin -path_delay max -scenes WC -group_path_count 1]
  if {[llength $path]} {
    dict set plain $name [get_property [lindex $path 0] slack]
  }
}

# the same with the exceptions, which must give the same figures
foreach exception $exceptions {
  lassign $exception command arguments
  uplevel #0 [list ::sta::$command {*}$arguments]
}
set report [open $::env(REPORT_FILE) w]
puts $report "endpoint slack_ps"
set worst 1e9
foreach name [lsort -dictionary [dict keys $loop_pins]] {
  set pin [dict get $loop_pins $name]
  set path [find_timing_paths -to $pin -path_delay max -scenes WC -group_path_count 1]
  if {![llength $path]} {
    puts "FAIL: $name has no constrained path"
    incr failed
    continue
  }
  set path [lindex $path 0]
  set slack [get_property $path slack]
  puts $report "$name $slack"
  if {$slack < $worst} { set worst $slack }
  if {$slack < 0} {
    puts "FAIL: $name has setup slack [format %.1f $slack] ps"
    incr failed
  }
  if {[$path is_path_delay]} {
    puts "FAIL: $name is timed by a path delay exception"
    incr failed
  } elseif {![dict exists $plain $name] || abs($slack - [dict get $plain $name]) > 0.01} {
    puts "FAIL: $name has [format %.1f $slack] ps with the exceptions and [expr {[dict exists $plain $name] ? [format %.1f [dict get $plain $name]] : "no path"}] without"
    incr failed
  }
}
close $report

puts "two-minimum loop: [llength $endpoints] endpoints, worst setup slack [format %.1f $worst] ps at SS"
if {$failed} {
  puts "FAIL: $failed failures at the two-minimum loop endpoints"
  exit 1
}
puts "PASS: every two-minimum loop endpoint has positive setup slack, and no exception covers one"
