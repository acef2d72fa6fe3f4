# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021). The
# value is in kohm per um of minimum width, 0.4 ohm a square as in sign-off.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 0
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 0

source $::env(LDPC_FLOW_DIR)/scripts/final_vt_swap.tcl
