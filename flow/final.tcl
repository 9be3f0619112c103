source flow/setup.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
flow_check_macros
flow_check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
flow_save $::env(STAGE)

# TIMING ON EXTRACTED WIRES
set reports $::env(LAYOUT_DIR)/$::env(STAGE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports.spef
read_spef $reports.spef
report_clock_skew -scenes ss -digits 1 > $reports.timing.rpt
report_clock_skew -scenes ff -digits 1 >> $reports.timing.rpt
report_clock_latency -scenes ss -digits 1 >> $reports.timing.rpt
report_clock_latency -scenes ff -digits 1 >> $reports.timing.rpt
report_tns -digits 1 >> $reports.timing.rpt
report_wns -digits 1 >> $reports.timing.rpt
report_worst_slack -min -digits 1 >> $reports.timing.rpt
report_checks -path_delay max -group_path_count 5 -scenes ss -digits 1 >> $reports.timing.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff -digits 1 >> $reports.timing.rpt
report_design_area >> $reports.timing.rpt
