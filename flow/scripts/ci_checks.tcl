source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# constraints that match nothing
# Every object query of the SDC is watched while it is read. An empty result is a failure unless
# the query asked for -quiet.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::watched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [::watched_QUERY {*}$args]
    if {![llength $result] && "-quiet" ni $args} {
      fail "SDC query 'QUERY $args' matches nothing"
    }
    return $result
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "read_sdc: $message"
}
foreach query $queries {
  rename ::$query {}
  rename ::watched_$query ::$query
}

# unconstrained endpoints and ports
if {![check_setup -verbose]} {
  fail "check_setup is not clean"
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, ten expected"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {[llength $failures]} {
  puts "CI FLOW CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "CI FLOW CHECKS PASSED"
