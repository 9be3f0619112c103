source flow/setup.tcl
source flow/scan.tcl

scan_swap_flops
flow_save $::env(STAGE)
