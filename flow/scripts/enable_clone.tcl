# Clock gate clones put the enable of one gate at every clone group, over the whole die
# (runs/14: u_scheduler/advance_reg reached 195 clone enables through 863 ps of buffers). A
# register that drives enables through buffers and inverters alone is copied once for each bin
# of its enable pins. A copy takes the original's D and SE nets and the nearest ungated leaf of
# the same clock, so it holds the original's value in the functional mode; its SI takes the D net,
# so that no chain forks.

proc enable_source {net} {
  set inverted 0
  set path {}
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq ""} { return {} }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { return [list $inst $inverted $path] }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return {}
    }
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc nearest_leaf {leaves x y} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc clone_enables {leaves min_sinks bin_um} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu $bin_um]
  set sinks [dict create]
  set paths [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set ena [$inst findITerm ENA]
    set source [enable_source [$ena getNet]]
    if {$source eq ""} continue
    lassign $source reg inverted path
    dict lappend sinks [$reg getName] [list $ena $inverted]
    foreach buffer $path { dict set paths [$buffer getName] $buffer }
  }

  set inv_master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
  set copies 0
  set sources 0
  dict for {name pins} $sinks {
    if {[llength $pins] < $min_sinks} continue
    set reg [$block findInst $name]
    set clock [[$reg findITerm CLK] getNet]
    if {[lsearch -exact [lmap leaf $leaves {lindex $leaf 2}] $clock] < 0} continue
    incr sources
    set bins [dict create]
    foreach member $pins {
      set box [[[lindex $member 0] getInst] getBBox]
      set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
      dict lappend bins $key $member
    }
    set k 0
    dict for {key members} $bins {
      set sx 0
      set sy 0
      foreach member $members {
        lassign $member pin inverted
        set box [[$pin getInst] getBBox]
        incr sx [$box xMin]
        incr sy [$box yMin]
      }
      set x [expr {$sx / [llength $members]}]
      set y [expr {$sy / [llength $members]}]
      set copy [odb::dbInst_create $block [$reg getMaster] "${name}_en$k"]
      # off the scan chains: in shift the copy takes its own D
      foreach term {D SE} {
        [$copy findITerm $term] connect [[$reg findITerm $term] getNet]
      }
      [$copy findITerm SI] connect [[$reg findITerm D] getNet]
      [$copy findITerm CLK] connect [nearest_leaf $leaves $x $y]
      set q [odb::dbNet_create $block "${name}_en${k}_q"]
      [$copy findITerm QN] connect $q
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set sink_net(0) $q
      set sink_net(1) ""
      foreach member $members {
        lassign $member pin inverted
        set polarity $inverted
        if {$polarity && $sink_net(1) eq ""} {
          set inv [odb::dbInst_create $block $inv_master "${name}_en${k}_inv"]
          set sink_net(1) [odb::dbNet_create $block "${name}_en${k}_n"]
          [$inv findITerm A] connect $q
          [$inv findITerm Y] connect $sink_net(1)
          $inv setLocation $x $y
          $inv setPlacementStatus PLACED
        }
        $pin disconnect
        $pin connect $sink_net($polarity)
      }
      incr k
      incr copies
    }
  }

  # buffers of the old enable trees that drive nothing now
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name buffer} $paths {
      set y_net [[$buffer findITerm Y] getNet]
      if {$y_net ne "NULL" && [llength [$y_net getITerms]] == 1 && [llength [$y_net getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $y_net
        dict unset paths $name
        incr removed
        set changed 1
        break
      }
    }
  }
  puts "enable copies: $copies of $sources registers, $removed buffers removed"
}
