read_db $::env(CHECK_ODB)

set limit_pct 35.0

# placed standard cells by threshold
# Taps, fill, decaps and any other cell without a signal pin take no part in the share, nor do
# the macros.
set counts [dict create L 0 SL 0 R 0]
set physical 0
set macros 0
set unplaced 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal_pins [llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]]
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHRU|ENDCAP.*|COVER.*|RING|PAD_SPACER)$} [$master getType]] || !$signal_pins} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "placed standard cells %d: LVT %d, SLVT %d, RVT %d" $cells [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
puts "left out: $physical physical-only cells, $macros macros"
set failed 0
if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  incr failed
}
if {$unplaced} {
  puts "FAIL: $unplaced standard cells are not placed"
  incr failed
}
if {!$cells} {
  puts "FAIL: no placed standard cells in $::env(CHECK_ODB)"
  exit 1
}
set share_pct [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share_pct > $limit_pct} {
  puts [format "FAIL: SLVT share %.1f%% exceeds %.0f%%" $share_pct $limit_pct]
  exit 1
}
if {$failed} {
  exit 1
}
puts [format "PASS: SLVT share %.1f%% is within %.0f%%" $share_pct $limit_pct]
