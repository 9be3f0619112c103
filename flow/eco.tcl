source flow/setup.tcl

# PARASITICS
# The stage before wrote its extraction beside its database. There is one set of extraction rules,
# so every corner reads the same file.
read_spef [file rootname $::env(PREVIOUS)].spef
set reports $::env(LAYOUT_DIR)/$::env(STAGE)
report_tns -digits 1 > $reports.timing.rpt
report_wns -digits 1 >> $reports.timing.rpt
report_worst_slack -min -digits 1 >> $reports.timing.rpt

# REPAIR AND ROUTING
# A file named by ECO_EDITS may edit the design by hand ahead of the repair.
set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
flow_repair_routed $reports.drc.rpt $edits

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
flow_check_supplies
flow_save $::env(STAGE)
