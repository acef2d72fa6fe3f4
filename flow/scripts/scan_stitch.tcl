set block [ord::get_db_block]

# clock root of a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A first synchronizer stage takes its D, through a few gates (the synchronous clear), from an
# asynchronous reset input or from a register of the other clock. Held data that a handshake
# qualifies looks the same and is avoided too.
proc first_stage {flop domain} {
  set pending [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {core_rst_n fabric_rst_n}} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
          if {[clock_root [$inst findITerm CLK]] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

# scan flops by clock domain
set flops [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    utl::error FLW 920 "[$inst getName] is clocked from '$domain', not from core_clk or fabric_clk"
  }
  dict lappend flops $domain $inst
}

# Chains 0 to 6 share the core_clk flops and chain 7 takes the fabric_clk flops. Each domain is
# ordered along horizontal bands from the north edge, where the scan pins are, and alternate
# bands run in opposite directions.
set band_height [ord::microns_to_dbu 10.8]
set die_top [[$block getDieArea] yMax]
proc serpentine {flops band_height die_top} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {($die_top - $y) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
set sorted_core [serpentine [dict get $flops core_clk] $band_height $die_top]

set chains {}
set core_count [llength $sorted_core]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [list core_clk [lrange $sorted_core $first $last]]
}
lappend chains [list fabric_clk [serpentine [dict get $flops fabric_clk] $band_height $die_top]]

# stitching
set chain 0
foreach entry $chains {
  lassign $entry domain members
  if {![llength $members]} {
    utl::error FLW 921 "chain $chain on $domain has no flops"
  }

  # A chain never ends on a first synchronizer stage: swap it with the nearest flop before it.
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0 && [first_stage [lindex $members $index] $domain]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 922 "chain $chain has only synchronizer flops"
  }
  if {$index != $end} {
    set swap [lindex $members $index]
    lset members $index [lindex $members $end]
    lset members $end $swap
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # scan_out leaves its tie cell for the last flop of the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }

  utl::info FLW 923 "chain $chain on $domain: [llength $members] flops, from scan_in\[$chain\] to scan_out\[$chain\]"
  incr chain
}
