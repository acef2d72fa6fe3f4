# Clock nets are routed on M4 to M7 (the platform's MIN_CLK_ROUTING_LAYER), so the tree is
# built against M5's resistance, not the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder would put the memories on a macro tree of their own, clocked well ahead of
# the registers. Their clock pins are taken off here and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"

# Synthesis maps every gate to ICGx1, whose output reaches 116 ps of slew at SS over 5 to 8
# registers (ICGx5: about 60 ps over 24). Each gate becomes an ICGx5 before it is cloned.
foreach gate [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] {
  replace_cell $gate ICGx5_ASAP7_75t_L
}

source $::env(LDPC_FLOW_DIR)/scripts/clone_gates.tcl
source $::env(LDPC_FLOW_DIR)/scripts/tree_plan.tcl
