source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 950 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The top level holds the chain inputs while scan_en is low, so they start no path here.
set_case_analysis 0 [get_ports {scan_in[*]}]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays take 10% either way at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# llr interface
set core_outside [at_mean_arrival core_clk]
set llr_inputs [get_ports {llr_valid llr_start llr_data[*]}]
set_input_delay {*}$core_outside -max 350 $llr_inputs
set_input_delay {*}$core_outside -min 0 $llr_inputs
set_output_delay {*}$core_outside -max 350 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports llr_ready]

# dout interface
set_input_delay {*}$core_outside -max 380 [get_ports dout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dout_ready]
set dout_outputs [get_ports {dout_valid dout_last dout_data[*]}]
set_output_delay {*}$core_outside -max 380 $dout_outputs
set_output_delay {*}$core_outside -min 0 $dout_outputs

# status
set status_outputs [get_ports {status_unsat[*] status_seq[*] status_pass}]
set_output_delay {*}$core_outside -max 475 $status_outputs
set_output_delay {*}$core_outside -min 0 $status_outputs

# ahb interface
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# chain outputs
# The last flop of each chain also serves the function, so scan_out toggles in this mode. It takes
# the budget of the status outputs.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 475 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$fabric_outside -max 475 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]

# clock crossings
# core_clk and fabric_clk are asynchronous. Every crossing goes through a two-flop synchronizer
# or is held stable under a synchronized handshake, so it is bounded to one core period of wire
# and logic, without clock latency, and has no hold relation.
set_max_delay 950 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 950 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks has no meaning, see the bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# asynchronous resets
# core_rst_n and fabric_rst_n are asynchronous inputs that only reach the first stage of their
# reset synchronizer. They are bounded like a crossing and have no hold relation.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
# A zero delay gives the bound below its start point. It is not a budget.
set_input_delay 0 -clock [get_clocks core_clk] [get_ports core_rst_n]
set_input_delay 0 -clock [get_clocks fabric_clk] [get_ports fabric_rst_n]
set_max_delay 950 -ignore_clock_latency -from $reset_inputs
# the reset inputs are asynchronous, see the bound above
set_false_path -hold -from $reset_inputs
