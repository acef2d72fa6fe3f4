# Chains were stitched by location before the tree existed, so neighbours often sit on different
# leaves, and the shift paths then miss hold by the skew between them. Each chain is reordered
# here so that the flops of one clock net follow each other. The last flop stays in place, so the
# chain still ends where the stitching put it, off any synchronizer's first stage.
set block [ord::get_db_block]

# scan inputs below a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master] && ![string match clk* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

set moved 0
for {set chain 0} {$chain < 8} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set loads [scan_loads $start]
  while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    lappend members $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] > 1 || [llength $members] < 2} {
    utl::error FLW 950 "chain $chain could not be traced: [llength $members] flops, then [llength $loads] scan loads"
  }

  # flops grouped by clock net, groups in the order in which the chain first reaches them
  set groups [dict create]
  foreach flop [lrange $members 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  dict for {clock_net flops} $groups {
    lappend order {*}$flops
  }
  lappend order [lindex $members end]

  set first_net [[[lindex $members 0] findITerm SI] getNet]
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  [[lindex $order 0] findITerm SI] connect $first_net
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    [[lindex $order $index] findITerm SI] connect $previous
  }
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index] ne [lindex $members $index]} { incr moved }
  }
  utl::info FLW 951 "chain $chain: [llength $members] flops on [dict size $groups] clock nets"
}

# buffers and inverters left without loads on the old chain paths
set removed 1
set swept 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master] || [string match clk* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      incr swept
    }
  }
}
utl::info FLW 952 "scan chains reordered by clock net: $moved flops moved, $swept dangling buffers removed"
