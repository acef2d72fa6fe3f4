source [file join [file dirname [file normalize [info script]]] .. .. flow ldpc_slice.sdc]

# two exceptions that reach two-minimum loop registers, for the negative test of two_min_report.tcl
set_multicycle_path 2 -setup -to [get_pins {u_proc_1/g_lane\[7\].u_lane/index\[2\]_reg/D}]
set_false_path -from [get_cells {u_proc_0/g_lane\[3\].u_lane/m\[2\]_reg}]
