read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Taps, fill and decaps are left out, as in the flow's final netlist. A routed database holds
# far more of them than there are logic cells.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# Repair put buffers and inverters on the chain nets, so a stage is found through the
# buffer tree below a net, and inverters count towards the polarity. Hold repair put 23 buffers
# in a row on the chain into one late-clocked register of base_eco (runs/20).
proc stages {net chain {inverted 0} {depth 0}} {
  set found {}
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
    lappend found [list end $inverted]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {$depth < 64 && [regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set flip [expr {$inverted ^ [string match INV* $master]}]
        lappend found {*}[stages [$output getNet] $chain $flip [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Each chain is followed from scan_in to scan_out. The middle flop is kept for the broken-chain test.
set lengths [open $::env(SCAN_LENGTHS) w]
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 940 "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$scan_in getNet]
  set members {}
  set inverted 0
  while {1} {
    set next [stages $net $chain]
    if {[llength $next] != 1} {
      utl::error FLW 941 "chain $chain: net [$net getName] after [llength $members] flops leads to [llength $next] SI pins or ports"
    }
    lassign [lindex $next 0] flop flip
    set inverted [expr {$inverted ^ $flip}]
    if {$flop eq "end"} break
    lappend members $flop
    set inverted [expr {$inverted ^ 1}]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || [llength $members] > 100000} {
      utl::error FLW 942 "chain $chain: no path to scan_out\[$chain\] after [llength $members] flops"
    }
  }
  set count [llength $members]
  set middle [lindex $members [expr {$count / 2}]]
  puts $lengths "$chain $count $inverted [$middle getName]"
  utl::info FLW 943 "chain $chain: $count flops from scan_in\[$chain\] to scan_out\[$chain\], inverted $inverted"
}
close $lengths
