# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# scan_en is high for the whole shift, which selects the scan input of every flop and holds
# every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n cmd_in_valid cmd_in_data[*] res_in_valid res_in_data[*] rec_out_ready scan_en scan_in[*]}]
set_load 5 [get_ports {cmd_in_ready res_in_ready scan_out[*]}]
set_load 8 [get_ports {rec_out_valid rec_out_data[*]}]

source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival core_clk]

# EVERY PORT
set inputs [get_ports {rst_n cmd_in_valid cmd_in_data[*] res_in_valid res_in_data[*] rec_out_ready scan_en scan_in[*]}]
set outputs [get_ports {cmd_in_ready res_in_ready rec_out_valid rec_out_data[*] scan_out[*]}]
set_input_delay {*}$boundary -max 3000 $inputs
set_input_delay {*}$boundary -min 0 $inputs
set_output_delay {*}$boundary -max 3000 $outputs
set_output_delay {*}$boundary -min 0 $outputs
