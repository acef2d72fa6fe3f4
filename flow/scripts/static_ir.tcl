# typical corner, as for the power figure of sign-off
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(LDPC_FLOW_DIR)/ldpc_slice.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance. The value is in kohm per um of minimum width, so
# 0.4 ohm a square, which sign-off takes for both.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 0
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 0

# cells from a vectorless estimate at the SDC's clock periods
report_power

# SRAMs at full activity
set sram_watts {fakeram7_64x256 0.003 fakeram_256x128 0.004}
set block [ord::get_db_block]
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_watts $master]
    set sram_total [expr {$sram_total + [dict get $sram_watts $master]}]
  }
}
puts "SRAM power: [format %.1f [expr {$sram_total * 1e3}]] mW"

# The pad footprint lets every M9 strap under a pad take current, not a single point.
source [file join [file dirname [info script]] bumps.tcl]
set supply $::env(TC_VOLTAGE)
file mkdir $::env(IR_DIR)

set limit_pct 2.0
set failed 0
set summary [open $::env(IR_DIR)/summary.txt w]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set sources $::env(IR_DIR)/$net.bumps
  set stream [open $sources w]
  set count 0
  foreach site [bump_sites $block $net] {
    lassign $site x y
    puts $stream [format "%.3f,%.3f,%.1f,%.3f" $x $y $pad_size $voltage]
    incr count
  }
  close $stream

  set_pdnsim_net_voltage -net $net -voltage $supply
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(IR_DIR)/$net.voltage

  # worst drop from the node voltages
  set worst 0.0
  set stream [open $::env(IR_DIR)/$net.voltage]
  while {[gets $stream line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    set node_voltage [lindex $fields end]
    if {![string is double -strict $node_voltage]} continue
    set drop [expr {$net eq "VSS" ? $node_voltage : $supply - $node_voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  set line [format "%s: %d bumps, worst drop %.2f mV, %.2f%% of %.2f V, limit %.1f%%: %s" \
    $net $count [expr {$worst * 1e3}] $percent $supply $limit_pct $verdict]
  puts $line
  puts $summary $line
}
close $summary
if {$failed} {
  exit 1
}
