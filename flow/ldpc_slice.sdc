# ORFS reads a copy of this file from its results folder, so the mode file is found from the
# flow's own folder when the flow names it.
if {[info exists ::env(LDPC_FLOW_DIR)]} {
  source $::env(LDPC_FLOW_DIR)/ldpc_slice.func.sdc
} else {
  source [file join [file dirname [file normalize [info script]]] ldpc_slice.func.sdc]
}

# The flow leaves the test inputs free. OpenSTA passes no clock edge through an ICG whose test
# enable is held, so shift paths would get no hold repair before sign-off.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports {scan_in[*]}]

# test inputs at the functional clocks
# Half a core period stands in for the shift budget, which has 7 ns of setup to spare at 10 ns,
# so that the chain starts get their shift hold repaired.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 475 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$fabric_outside -max 475 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]

# scan_en and test_mode change only between test phases, many cycles ahead of any capture. A zero
# delay leaves their fanout trees (every scan flop, every clock gate) the whole period.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 0 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
