source flow/setup.tcl

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/$::env(STAGE).timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -scenes ss -digits 1 >> $report
report_design_area >> $report

flow_check_macros
flow_check_supplies
flow_check_constrained
flow_save $::env(STAGE)
