# A net's signature lists its pins with each cell's master, location and orientation. Nets whose
# signature differs from the routed database's are the ones a change order touched.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[join [$inst getLocation] ,]:[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "[$bterm getName]"
  }
  return [join [lsort $pins] " "]
}

proc write_net_signatures {path} {
  set file [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    puts $file "[$net getName]\t[net_signature $net]"
  }
  close $file
}

proc changed_nets {path} {
  set before [dict create]
  set file [open $path r]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2} {
      close $file
      error "eco: unreadable line in $path: $line"
    }
    dict set before {*}$fields
  }
  close $file
  if {[dict size $before] == 0} { error "eco: no nets in $path" }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# The router can stop with DRT-1231 on a pin of a net that it did not touch, whose access the
# kept wires block. That net loses its wires too and the route starts again, up to eight times.
proc blocked_pins {} {
  set f [open $::env(LOG_DIR)/5_2_route.log]
  set text [read $f]
  close $f
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# net of a pin, named as the router prints it or plain
proc pin_net {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set plain [string map {\\ {}} $inst_name]
  foreach name [list $inst_name [string map {/ \\/ [ \\[ ] \\]} $plain]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    }
  }
  error "eco route: no instance for pin $pin"
}

proc free_nets {pins} {
  set new {}
  foreach pin $pins {
    set net [pin_net $pin]
    if {[lsearch -exact $::freed [$net getName]] >= 0} continue
    lappend ::freed [$net getName]
    lappend new [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $new
}

# the flow's detailed route, with the nets of the given pins freed from the start
proc route_with_retries {pins} {
  set ::freed {}
  free_nets $pins
  for {set try 1} {1} {incr try} {
    if {![catch {uplevel #0 [list source $::env(SCRIPTS_DIR)/detail_route.tcl]} err]} break
    set new [free_nets [blocked_pins]]
    if {[llength $new] == 0 || $try == 8} {
      error "eco route: detailed route failed after $try tries: $err"
    }
    puts "eco route: try $try stopped at a pin without access, wires of [join $new { }] taken off"
  }
  puts "eco route: [llength $::freed] nets freed for pin access: [join $::freed { }]"
}
