source flow/setup.tcl

# PARASITICS
set corner $::env(SESSION_CORNER)
file mkdir $::env(FINAL_DIR)/spef
set spef $::env(FINAL_DIR)/spef/$corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# REPORTS
set report $::env(FINAL_DIR)/spef/$corner.timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_latency -digits 1 >> $report
