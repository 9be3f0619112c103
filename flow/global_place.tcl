source flow/setup.tcl
source flow/scan.tcl

# FIRST PLACEMENT
# A quick placement without timing gives the flops their places for the scan chains.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
scan_stitch_chains $::env(SCAN_CHAINS)
set scan_enable_leaves [scan_enable_tree $::env(MAX_FANOUT) $::env(SCAN_ENABLE_BUFFER)]

# PORT BUFFERS
# Every port but the clock meets one buffer of its own, so that the integrator's driver and load
# see a single known pin.
buffer_ports -inputs -outputs
global_connect

# Repair may neither rebuffer nor remove a port's own buffer, so each port net is held. Run 047's
# trial layout lost the buffer of res_in_valid to a rebuffer in placement that a later repair took out.
set block [ord::get_db_block]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  [[$block findBTerm [get_full_name $port]] getNet] setDoNotTouch 1
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Placement keeps the scan enable's lowest nets as built; later repair may split them for slew.
foreach net $scan_enable_leaves {
  $net setDoNotTouch 0
}

# CHECKS
estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/$::env(STAGE).timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -scenes ss -digits 1 >> $report
flow_check_macros
flow_check_supplies 0
flow_check_constrained
flow_save $::env(STAGE)
