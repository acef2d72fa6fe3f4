source $::env(SCRIPTS_DIR)/util.tcl
set started [clock milliseconds]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "tree report: $name is not set"
  }
  return $::env($name)
}

# inputs
set stage [setting TREE_STAGE]
if {$stage ni {cts grt final}} {
  utl::error FLW 971 "tree report: stage '$stage' is not cts, grt or final"
}
# Latencies of several corners mix in one session, so each run loads exactly one.
set tree_corner [setting CORNERS]
set corner_names {WC SS BC FF TC TT}
if {[llength $tree_corner] != 1 || ![dict exists $corner_names $tree_corner]} {
  utl::error FLW 972 "tree report: CORNERS must name one of WC, BC or TC, not '$tree_corner'"
}
set odb [setting TREE_ODB]
set sdc [setting TREE_SDC]
set report_file [setting TREE_REPORT]
set grid [setting TREE_GRID]
if {![string is integer -strict $grid] || $grid < 1} {
  utl::error FLW 989 "tree report: TREE_GRID must be a count of regions, not '$grid'"
}
set slew_bar [setting TREE_SLEW_BAR]
if {![string is double -strict $slew_bar]} {
  utl::error FLW 990 "tree report: TREE_SLEW_BAR must be a slew in ps, not '$slew_bar'"
}
set inputs [list $odb $sdc]
if {$stage eq "final"} {
  set spef [setting TREE_SPEF]
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    utl::error FLW 973 "tree report: $file does not exist"
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return memory }
  switch -regexp -- [$master getName] {
    {^ICG} { return gate }
    {^(BUF|HB)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} { return register }
  }
  return logic
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tree walk from each clock port
# Depth counts the tree cells between the port and a pin. A buffer or inverter whose output drives
# nothing is a dummy load that the tree builder added for balance.
set roots {core_clk fabric_clk}
set tree_nets {}
set registers {}
set gate_pins {}
set memory_pins {}
set other_loads {}
foreach root $roots {
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 974 "tree report: no clock port $root"
  }
  set queue [list [list [$bterm getNet] 0 0 $root]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth gated driver
    lappend tree_nets [list $net $root $depth $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [cell_kind $inst]
      if {$kind eq "register" && $pin eq "CLK"} {
        dict set registers [$inst getName] [list $root $depth $gated $driver {*}[centre [$inst getBBox]]]
      } elseif {$kind eq "memory" && $pin eq "clk"} {
        lappend memory_pins [list [$inst getName]/clk $root $depth $driver]
        incr level($root,$depth,memory)
      } elseif {$kind eq "gate" && $pin eq "CLK"} {
        lappend gate_pins [list [$inst getName]/CLK $root $depth $driver]
        incr level($root,$depth,gate)
        set output [output_iterm $inst]
        lappend queue [list [$output getNet] [expr {$depth + 1}] 1 [$inst getName]/[[$output getMTerm] getName]]
      } elseif {$kind in {buffer inverter}} {
        set output [output_iterm $inst]
        if {[$output getNet] eq "NULL" || [load_count [$output getNet]] == 0} {
          incr level($root,$depth,dummy)
        } else {
          incr level($root,$depth,$kind)
          lappend queue [list [$output getNet] [expr {$depth + 1}] $gated [$inst getName]/[[$output getMTerm] getName]]
        }
      } else {
        lappend other_loads [$inst getName]/$pin
      }
    }
  }
  set buffers 0
  foreach name [array names level $root,*,buffer] { incr buffers $level($name) }
  foreach name [array names level $root,*,inverter] { incr buffers $level($name) }
  if {$buffers == 0} {
    utl::error FLW 975 "tree report: no clock tree below $root, its registers are driven without a tree buffer"
  }
}
if {[llength $other_loads]} {
  utl::error FLW 976 "tree report: [llength $other_loads] clock loads that are neither tree cells nor clock pins, such as [lindex $other_loads 0]"
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "register" && ![dict exists $registers [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}

# parasitics
if {$stage eq "final"} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare_count]} {
    utl::error FLW 977 "tree report: no annotation summary after reading $spef"
  }
  set bare {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} { dict set bare $driver 1 }
  }
  if {[dict size $bare] != $bare_count} {
    utl::error FLW 978 "tree report: $bare_count drivers without parasitics, [dict size $bare] of them read"
  }
  foreach entry $tree_nets {
    if {[dict exists $bare [lindex $entry 3]]} {
      utl::error FLW 979 "tree report: clock net [[lindex $entry 0] getName] has no parasitics in $spef"
    }
  }
  set parasitics "extracted, $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$stage eq "grt"} {
    if {![grt::have_routes]} {
      utl::error FLW 980 "tree report: $odb holds no global route"
    }
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

# constraints of the built tree
set ::clock_tree_built 1
source $sdc
foreach root $roots {
  set clock [sta::find_clock $root]
  if {$clock eq "NULL" || $clock eq ""} {
    utl::error FLW 981 "tree report: $sdc defines no clock $root"
  }
  if {![$clock is_propagated]} {
    utl::error FLW 982 "tree report: $root is not propagated after $sdc"
  }
}

# arrival and slew at every clock pin
proc pin_timing {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 983 "tree report: no pin $name in the timing graph"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  foreach value [list $early $late $slew] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      utl::error FLW 984 "tree report: no clock arrival at $name"
    }
  }
  return [list [expr {($early + $late) / 2.0}] $slew]
}

set arrival {}
set slews {}
dict for {name entry} $registers {
  lassign [pin_timing $name/CLK] time slew
  dict set arrival $name $time
  lappend slews [list $slew $name/CLK [lindex $entry 3] register]
}
foreach entry $gate_pins {
  lassign [pin_timing [lindex $entry 0]] time slew
  lappend slews [list $slew [lindex $entry 0] [lindex $entry 3] "clock gate"]
}
foreach entry $memory_pins {
  lassign [pin_timing [lindex $entry 0]] time slew
  lappend slews [list $slew [lindex $entry 0] [lindex $entry 3] memory]
}

proc figures {values} {
  if {![llength $values]} { return [format "%9d %8s %8s %8s %8s" 0 - - - -] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%9d %8.1f %8.1f %8.1f %8.1f" [llength $values] $low $mean $high [expr {$high - $low}]]
}

# arrivals by clock, region and gating
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $grid}]
set height [expr {double([$die yMax] - [$die yMin]) / $grid}]
dict for {name entry} $registers {
  lassign $entry root depth gated driver x y
  set time [dict get $arrival $name]
  lappend by_clock($root) $time
  set column [expr {min($grid - 1, int(($x - [$die xMin]) / $width))}]
  set row [expr {min($grid - 1, int(($y - [$die yMin]) / $height))}]
  lappend by_region($root,$column,$row) $time
  lappend by_gating($root,[expr {$gated ? "gated" : "ungated"}]) $time
}
foreach root $roots {
  set clock_mean($root) [expr {[tcl::mathop::+ {*}$by_clock($root)] / double([llength $by_clock($root)])}]
}

# port registers by interface
# Registers are found through the combinational cells from each port, so that a path counts
# whatever the mode. The test controls reach every scan flop and clock gate and are left out.
set interfaces {
  llr {llr_*}
  dout {dout_* status_*}
  ahb {ahb_*}
  scan {scan_in* scan_out*}
  reset {core_rst_n fabric_rst_n}
}
set unported {core_clk fabric_clk scan_en test_mode}

proc fanout_registers {net} {
  set found {}
  set seen [dict create $net 1]
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [cell_kind $inst] {
        register { dict set found [$inst getName] 1 }
        memory - gate {}
        default {
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[dict exists $seen $next]} continue
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc fanin_registers {net} {
  set found {}
  set seen [dict create $net 1]
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch [cell_kind $inst] {
        register { dict set found [$inst getName] 1 }
        memory - gate {}
        default {
          foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set next [$input getNet]
            if {[$next getSigType] in {POWER GROUND} || [dict exists $seen $next]} continue
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $port in $unported} continue
  set interface ""
  foreach {candidate patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set interface $candidate }
    }
  }
  if {$interface eq ""} {
    utl::error FLW 985 "tree report: port $port belongs to no interface"
  }
  if {[$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set found [fanout_registers [$bterm getNet]]
  } else {
    set found [fanin_registers [$bterm getNet]]
  }
  foreach name $found {
    if {![dict exists $registers $name]} {
      utl::error FLW 986 "tree report: port register $name of $port is on no clock tree"
    }
    dict set port_registers $interface $name 1
    if {$interface ne "reset" && ![string match scan_in* $port]} {
      dict set port_registers functional $name 1
    }
  }
}
foreach interface [dict keys $interfaces] {
  if {![dict exists $port_registers $interface]} {
    utl::error FLW 987 "tree report: no register found at the $interface ports"
  }
}

# hold buffers by what they feed
# A hold buffer is followed through any further buffers to the pins that it feeds, and back
# through buffers to its source. Shift chain ranks ahead of memory input.
proc is_buffer {inst} {
  return [expr {[cell_kind $inst] eq "buffer"}]
}

set hold_class [dict create shift 0 memory 0 functional 0 unloaded 0]
set hold_masters {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  dict incr hold_masters [[$inst getMaster] getName]
  set class ""
  set source ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set source [$iterm getNet] }
  }
  while {$source ne ""} {
    set next ""
    foreach bterm [$source getBTerms] {
      if {[string match scan_in* [$bterm getName]]} { set class shift }
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      }
    }
    set source [expr {$next eq "NULL" ? "" : $next}]
  }
  set sinks 0
  set queue [list [[output_iterm $inst] getNet]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      incr sinks
      if {[string match scan_out* [$bterm getName]]} { set class shift }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue [[output_iterm $load] getNet]
        continue
      }
      incr sinks
      set kind [cell_kind $load]
      if {$kind eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
        set class shift
      } elseif {$kind eq "memory" && $class eq ""} {
        set class memory
      }
    }
  }
  if {$class eq ""} { set class [expr {$sinks ? "functional" : "unloaded"}] }
  dict incr hold_class $class
}

# routed length of the tree nets
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [centre [$bterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set routed {}
if {$stage ne "cts"} {
  file mkdir [file dirname $report_file]
  set length_file [file rootname $report_file].lengths
  grt::create_wl_report_file $length_file 0
  foreach entry $tree_nets {
    grt::report_net_wire_length [lindex $entry 0] [expr {$stage eq "grt"}] [expr {$stage eq "final"}] 0 $length_file
  }
  set stream [open $length_file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  file delete $length_file
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(grt|drt): (\S+) ([0-9.]+) (\d+)$} $line -> tool name length pins]} {
      utl::error FLW 988 "tree report: unread line in the wire length report: $line"
    }
    dict set routed $name $length
  }
}
set net_rows {}
foreach entry $tree_nets {
  lassign $entry net root depth driver
  set name [$net getName]
  set span [expr {[half_perimeter $net] / double($dbu)}]
  if {[dict exists $routed $name] && [dict get $routed $name] > 0} {
    set length [dict get $routed $name]
    set how [dict get {grt "global route" final "detailed route"} $stage]
  } else {
    set length $span
    set how "half perimeter"
  }
  lappend net_rows [list $length $name $root $driver [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] $span $how]
}
set net_rows [lsort -real -decreasing -index 0 $net_rows]

# report
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Register clock tree of [$block getName], stage $stage, corner $tree_corner ([dict get $corner_names $tree_corner])"
puts $out ""
puts $out "database     $odb"
puts $out "parasitics   $parasitics"
puts $out "constraints  $sdc"
puts $out "arrival      midpoint of the early and late rising arrival at the clock pin, ps"
puts $out "registers    [dict size $registers] on the trees, [llength $unclocked] on none"
puts $out ""

puts $out "Insertion delay"
puts $out ""
puts $out [format "%-12s %-9s %9s %8s %8s %8s %8s" clock group registers min mean max spread]
foreach root $roots {
  puts $out [format "%-12s %-9s %s" $root all [figures $by_clock($root)]]
  foreach kind {gated ungated} {
    set values [expr {[info exists by_gating($root,$kind)] ? $by_gating($root,$kind) : {}}]
    puts $out [format "%-12s %-9s %s" $root $kind [figures $values]]
  }
}
puts $out ""

puts $out [format "Insertion delay by region, %d x %d regions of %.1f x %.1f um, column 0 west, row 0 south" \
  $grid $grid [expr {$width / $dbu}] [expr {$height / $dbu}]]
puts $out ""
puts $out [format "%-12s %-9s %9s %8s %8s %8s %8s" clock region registers min mean max spread]
foreach root $roots {
  for {set row [expr {$grid - 1}]} {$row >= 0} {incr row -1} {
    for {set column 0} {$column < $grid} {incr column} {
      set values [expr {[info exists by_region($root,$column,$row)] ? $by_region($root,$column,$row) : {}}]
      puts $out [format "%-12s %-9s %s" $root "$column,$row" [figures $values]]
      if {[llength $values]} {
        lappend region_means($root) [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      }
    }
  }
}
puts $out ""

puts $out "Port registers"
puts $out ""
puts $out "Registers that launch to or capture from the ports of each interface. Offset is the largest"
puts $out "distance of a port register from the mean arrival of all registers of its clock."
puts $out ""
puts $out [format "%-10s %-12s %9s %8s %8s %8s %8s  %s" interface clock registers min max spread offset "furthest register"]
set port_summary {}
set port_offsets {}
foreach interface [concat [dict keys $interfaces] functional] {
  set names [dict keys [dict get $port_registers $interface]]
  foreach root $roots {
    set values {}
    set furthest ""
    set offset -1
    foreach name $names {
      if {[lindex [dict get $registers $name] 0] ne $root} continue
      set time [dict get $arrival $name]
      lappend values $time
      if {abs($time - $clock_mean($root)) > $offset} {
        set offset [expr {abs($time - $clock_mean($root))}]
        set furthest $name
      }
    }
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-10s %-12s %9d %8.1f %8.1f %8.1f %8.1f  %s" $interface $root [llength $values] $low $high \
      [expr {$high - $low}] $offset $furthest]
    if {$interface ne "functional"} {
      lappend port_summary [format "%s %s %.1f" $interface $root [expr {$high - $low}]]
    } else {
      lappend port_offsets [format "%s %.1f (%s)" $root $offset $furthest]
    }
  }
}
puts $out "The functional rows join every port that the functional mode times: all but scan_in and the resets."
puts $out ""

puts $out "Clock slew"
puts $out ""
puts $out "Slowest transition at each clock pin. Sign-off holds register clock pins to $slew_bar ps at the"
puts $out "typical corner (clock_slew_ps for ASAP7)."
puts $out ""
puts $out [format "%-12s %9s %8s %8s" pins count max "over $slew_bar"]
set over_total 0
foreach kind {register "clock gate" memory} {
  set values {}
  foreach entry $slews {
    if {[lindex $entry 3] eq $kind} { lappend values [lindex $entry 0] }
  }
  set over 0
  foreach value $values {
    if {$value > $slew_bar} { incr over }
  }
  incr over_total $over
  puts $out [format "%-12s %9d %8.1f %8d" $kind [llength $values] [tcl::mathfunc::max 0 {*}$values] $over]
}
puts $out ""
puts $out [format "%-8s %-60s %s" slew pin "driving tree cell"]
set slews [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $slews 0 9] {
  lassign $entry slew pin driver
  puts $out [format "%-8.1f %-60s %s" $slew $pin $driver]
}
puts $out ""

puts $out "Hold buffers"
puts $out ""
puts $out "Instances named hold*, by what they feed through further buffers: shift chain (an SI pin,"
puts $out "scan_out, or a source at scan_in), memory input (a pin of a macro), functional (the rest)."
puts $out ""
set hold_total [tcl::mathop::+ {*}[dict values $hold_class]]
foreach {class label} {shift "shift chain" memory "memory input" functional functional unloaded "no load"} {
  puts $out [format "%-14s %7d" $label [dict get $hold_class $class]]
}
puts $out [format "%-14s %7d" total $hold_total]
dict for {master count} $hold_masters {
  puts $out [format "  %-22s %7d" $master $count]
}
puts $out ""

puts $out "Tree structure"
puts $out ""
puts $out "Depth is the number of tree cells between the clock port and the pin."
puts $out ""
puts $out [format "%-12s %5s %8s %9s %6s %6s %9s %8s" clock depth buffers inverters gates dummy registers memories]
foreach name [dict keys $registers] {
  lassign [dict get $registers $name] root depth
  incr level($root,$depth,register)
}
set structure_summary {}
foreach root $roots {
  set deepest 0
  foreach name [array names level $root,*] {
    set deepest [expr {max($deepest, [lindex [split $name ,] 1])}]
  }
  set totals {}
  for {set depth 0} {$depth <= $deepest} {incr depth} {
    set row {}
    foreach kind {buffer inverter gate dummy register memory} {
      set count [expr {[info exists level($root,$depth,$kind)] ? $level($root,$depth,$kind) : 0}]
      lappend row $count
      dict incr totals $kind $count
    }
    puts $out [format "%-12s %5d %8d %9d %6d %6d %9d %8d" $root $depth {*}$row]
  }
  puts $out [format "%-12s %5s %8d %9d %6d %6d %9d %8d" $root total {*}[dict values $totals]]
  lappend structure_summary [format "%s %d levels, %d buffers, %d inverters, %d clock gates" $root $deepest \
    [dict get $totals buffer] [dict get $totals inverter] [dict get $totals gate]]
}
puts $out ""
puts $out "Longest clock nets"
puts $out ""
puts $out [format "%-40s %-12s %9s %9s %6s %5s  %s" net clock "length" "half per." ratio pins "length from"]
foreach row [lrange $net_rows 0 4] {
  lassign $row length name root driver pins span how
  puts $out [format "%-40s %-12s %9.1f %9.1f %6.2f %5d  %s" $name $root $length $span \
    [expr {$span > 0 ? $length / $span : 0}] $pins $how]
}
puts $out ""

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $out [format "wall time %.0f s" $seconds]
close $out

# summary
set tag "tree $stage $tree_corner:"
set parts {}
foreach root $roots {
  lassign [figures $by_clock($root)] count low mean high spread
  lappend parts [format "%s %d registers %.1f to %.1f ps, mean %.1f, spread %.1f" $root $count $low $high $mean $spread]
}
puts "$tag insertion delay [join $parts {; }]"
set parts {}
foreach root $roots {
  set means $region_means($root)
  lappend parts [format "%s region means %.1f to %.1f ps" $root [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  foreach kind {gated ungated} {
    if {[info exists by_gating($root,$kind)]} {
      lassign [figures $by_gating($root,$kind)] count low mean
      lappend parts [format "%s %s mean %.1f" $root $kind $mean]
    }
  }
}
puts "$tag regions and gating [join $parts {; }]"
puts "$tag port register spread [join $port_summary {, }] ps; furthest from the clock mean [join $port_offsets {, }] ps"
lassign [lindex $slews 0] slew pin
puts [format "%s clock slew %d of %d pins over %s ps, worst %.1f ps at %s" $tag $over_total [llength $slews] $slew_bar $slew $pin]
puts [format "%s hold buffers %d: shift chain %d, memory input %d, functional %d, no load %d" $tag $hold_total \
  [dict get $hold_class shift] [dict get $hold_class memory] [dict get $hold_class functional] [dict get $hold_class unloaded]]
lassign [lindex $net_rows 0] length name root driver pins span how
puts [format "%s structure [join $structure_summary {; }]; longest net %s %.1f um (%s), half perimeter %.1f um" \
  $tag $name $length $how $span]
puts [format "%s report %s, wall time %.0f s" $tag $report_file $seconds]
