source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en selects the chains. test_mode stays free, because OpenSTA passes no clock edge through an
# ICG whose test enable is held, and the registers behind every gate would go untimed. The SRAM
# paths it would hold off are timed at the shift period instead.
set_case_analysis 1 [get_ports scan_en]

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

# core_clk ports and chains 0 to 6
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {llr_valid llr_start llr_data[*] dout_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {llr_ready dout_valid dout_last dout_data[*] status_unsat[*] status_seq[*] status_pass scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric_clk ports and chain 7
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]
set_input_delay {*}$fabric_outside -max 2500 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2500 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# clock crossings
# The clocks stay asynchronous in shift. Functional crossings still end on synchronizer D pins,
# so they keep the functional bound without clock latency and have no hold relation.
set_max_delay 950 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 950 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks has no meaning, see the bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# asynchronous resets
# core_rst_n and fabric_rst_n only reach the first stage of their reset synchronizer.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
# A zero delay gives the bound below its start point. It is not a budget.
set_input_delay 0 -clock [get_clocks core_clk] [get_ports core_rst_n]
set_input_delay 0 -clock [get_clocks fabric_clk] [get_ports fabric_rst_n]
set_max_delay 950 -ignore_clock_latency -from $reset_inputs
# the reset inputs are asynchronous, see the bound above
set_false_path -hold -from $reset_inputs
