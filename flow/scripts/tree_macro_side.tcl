# The tree builder sets a buffer at the centre of its branch, which can fall on a memory; the
# legalizer then moves it to the nearest row, often on the memory's far side from its loads
# (runs/21: six register tree buffers stacked on the right edge of u_post_ram_2, their loads on
# its left). A tree buffer at a memory's edge goes to the edge point nearest the centre of its
# loads, when that is at least min_gain nearer. Lower levels go first, so that an upper buffer
# sees where its loads went.

proc load_centre {net} {
  set sx 0
  set sy 0
  set n 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    incr n
  }
  if {$n == 0} { return {} }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc clamp {v lo hi} {
  return [expr {$v < $lo ? $lo : ($v > $hi ? $hi : $v)}]
}

proc move_tree_buffers_off_macro_sides {gap_um min_gain_um} {
  set block [ord::get_db_block]
  set gap [ord::microns_to_dbu $gap_um]
  set min_gain [ord::microns_to_dbu $min_gain_um]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # leaves first, then level by level towards the root
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_leaf_* $name]} {
      lappend buffers [list 1000 $inst]
    } elseif {[regexp {^clkbuf_([0-9]+)_} $name -> level]} {
      lappend buffers [list $level $inst]
    }
  }

  set moved 0
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set inst [lindex $entry 1]
    set centre [load_centre [[$inst findITerm Y] getNet]]
    if {$centre eq ""} continue
    lassign $centre cx cy
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 - $gap || $x > $x1 + $gap || $y < $y0 - $gap || $y > $y1 + $gap} continue
      set best [list $x $y]
      set best_distance [expr {abs($x - $cx) + abs($y - $cy)}]
      set now $best_distance
      foreach point [list \
          [list [expr {$x0 - $gap}] [clamp $cy $y0 $y1]] \
          [list [expr {$x1 + $gap}] [clamp $cy $y0 $y1]] \
          [list [clamp $cx $x0 $x1] [expr {$y0 - $gap}]] \
          [list [clamp $cx $x0 $x1] [expr {$y1 + $gap}]]] {
        lassign $point px py
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      if {$now - $best_distance >= $min_gain} {
        lassign $best px py
        puts [format "tree buffer %s moved from %.2f %.2f to %.2f %.2f, %.1f um nearer its loads" \
          [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
          [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] [ord::dbu_to_microns [expr {$now - $best_distance}]]]
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        incr moved
      }
      break
    }
  }
  puts "tree buffers moved to the side of their loads: $moved"
}
