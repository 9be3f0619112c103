source flow/setup.tcl

# GLOBAL ROUTE
set reports $::env(LAYOUT_DIR)/$::env(STAGE)
global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTES
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(ROUTE_SLEW_MARGIN_PCT)
flow_repair_timing -hold -hold_margin $::env(HOLD_MARGIN_ROUTE_PS)
flow_repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports.congestion.rpt

# DETAILED ROUTE
flow_detailed_route $reports.drc.rpt

# REPORTS
estimate_parasitics -global_routing
report_tns -digits 1 > $reports.timing.rpt
report_wns -digits 1 >> $reports.timing.rpt
report_worst_slack -min -digits 1 >> $reports.timing.rpt
report_checks -path_delay max -group_path_count 5 -scenes ss -digits 1 >> $reports.timing.rpt

flow_check_supplies
flow_save $::env(STAGE)
