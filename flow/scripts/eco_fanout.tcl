# Nets that fan out to many clock gate SE pins, on the scan_en tree, span a memory bank's
# gates. Extracted, their far pins slewed at up to 416 ps against 320 ps, and repair_design, which
# estimates them from placement, left them (runs/17). Their loads are split in groups along x,
# each behind a buffer at its centre; only the new buffers are legalized.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LDPC_FLOW_DIR)/scripts/eco_place.tcl
load_design 5_2_eco_repaired.odb 5_1_grt.sdc
set block [ord::get_db_block]
set group_size 8
set limit 16

proc se_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "SE" || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads [se_loads $net]
  if {[llength $loads] >= $limit} { lappend nets [list $net $loads] }
}

global_route -start_incremental
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffers 0
foreach entry $nets {
  lassign $entry net loads
  set sorted [lsort -integer -index 0 [lmap iterm $loads {
    list [lindex [$iterm getAvgXY] 1] $iterm
  }]]
  set count [llength $sorted]
  for {set first 0} {$first < $count} {incr first $group_size} {
    set group [lrange $sorted $first [expr {$first + $group_size - 1}]]
    set buffer [odb::dbInst_create $block $master eco_se_buf_$buffers]
    set group_net [odb::dbNet_create $block eco_se_net_$buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set sx 0
    set sy 0
    foreach item $group {
      set iterm [lindex $item 1]
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
      $iterm disconnect
      $iterm connect $group_net
    }
    set n [llength $group]
    $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  puts "[$net getName]: $count SE pins in [expr {($count + $group_size - 1) / $group_size}] groups"
}
puts "eco fanout: [llength $nets] nets, $buffers buffers"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_se_buf_* [$inst getName]]} {
    lappend locked $inst
  }
}
eco_legalize $locked
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fanout.rpt
write_db $::env(RESULTS_DIR)/5_2_eco_fanout.odb
