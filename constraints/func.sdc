# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# MODE
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  # scan_en is low in functional operation. The layout flow leaves it free instead, so that the
  # chains are timed at this clock too and their hold is repaired at the fast corner.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n cmd_in_valid cmd_in_data[*] res_in_valid res_in_data[*] rec_out_ready scan_en scan_in[*]}]
set_load 5 [get_ports {cmd_in_ready res_in_ready scan_out[*]}]
set_load 8 [get_ports {rec_out_valid rec_out_data[*]}]

source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival core_clk]

# COMMAND PORT
set_input_delay {*}$boundary -max 450 [get_ports {cmd_in_valid cmd_in_data[*]}]
set_input_delay {*}$boundary -min 0 [get_ports {cmd_in_valid cmd_in_data[*]}]
set_output_delay {*}$boundary -max 450 [get_ports cmd_in_ready]
set_output_delay {*}$boundary -min 0 [get_ports cmd_in_ready]

# RESIDUAL PORT
set_input_delay {*}$boundary -max 400 [get_ports {res_in_valid res_in_data[*]}]
set_input_delay {*}$boundary -min 0 [get_ports {res_in_valid res_in_data[*]}]
set_output_delay {*}$boundary -max 400 [get_ports res_in_ready]
set_output_delay {*}$boundary -min 0 [get_ports res_in_ready]

# RECONSTRUCTION PORT
set_input_delay {*}$boundary -max 500 [get_ports rec_out_ready]
set_input_delay {*}$boundary -min 0 [get_ports rec_out_ready]
set_output_delay {*}$boundary -max 500 [get_ports {rec_out_valid rec_out_data[*]}]
set_output_delay {*}$boundary -min 0 [get_ports {rec_out_valid rec_out_data[*]}]

# RESET AND SCAN
set_input_delay {*}$boundary -max 450 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$boundary -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$boundary -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$boundary -min 0 [get_ports {scan_out[*]}]
