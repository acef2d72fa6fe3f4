# Hold repair against global route parasitics. repair_timing took about a minute for 18 endpoints
# here (runs/13); this pass inserts a chain of buffers in front of each failing endpoint, sized from
# its slack, and leaves the endpoint alone unless its setup slack covers the added delay.

proc hold_fix_endpoints { target } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

# one pass; returns the number of buffers inserted
proc hold_fix_pass { pass target step setup_reserve cell } {
  set block [ord::get_db_block]
  set inserted 0
  set skipped 0
  set pins [hold_fix_endpoints $target]
  set plan {}
  foreach pin $pins {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set need [expr {$target - $hold}]
    if {$need <= 0} continue
    if {$setup < $need + $setup_reserve} {
      incr skipped
      continue
    }
    lappend plan [list $pin [expr {int(ceil($need / $step))}]]
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master == "NULL"} {
    utl::error FLW 921 "hold fix: no master $cell"
  }
  foreach item $plan {
    lassign $item pin count
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm == "NULL"} {
      utl::error FLW 920 "hold fix: no database pin for [get_full_name $pin]"
    }
    set loc [[$iterm getInst] getLocation]
    # chain from the load back towards the driver
    for {set i 0} {$i < $count} {incr i} {
      set net [$iterm getNet]
      set buf [odb::dbInst_create $block $master hold_grt_${pass}_${inserted}]
      set new_net [odb::dbNet_create $block hold_grt_net_${pass}_${inserted}]
      $iterm disconnect
      $iterm connect $new_net
      [$buf findITerm A] connect $net
      [$buf findITerm Y] connect $new_net
      $buf setLocation [lindex $loc 0] [lindex $loc 1]
      $buf setPlacementStatus PLACED
      set iterm [$buf findITerm A]
      incr inserted
    }
  }
  puts "hold fix pass $pass: [llength $pins] endpoints under $target ps, [llength $plan] repaired\
    with $inserted buffers, $skipped left for want of setup slack"
  return $inserted
}
