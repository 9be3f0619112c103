source [file join [file dirname [info script]] kit.tcl]

set database [existing [setting_or FINAL_ODB build/final/huanuco_ipr.odb]]
set mode [setting_or HOLD_MODE func]
set source $::env(HOLD_PARASITICS)
set table $::env(HOLD_TABLE)
file mkdir [file dirname $table]
set_thread_count [setting_or HOLD_THREADS 1]

# PARASITICS
# The database keeps only the detailed wires, so the global routing estimate routes it again in the
# session. Nothing is written back.
proc load_parasitics {source} {
  if {$source eq "placement"} {
    estimate_parasitics -placement
  } elseif {$source eq "global_routing"} {
    global_route -verbose
    estimate_parasitics -global_routing
  } else {
    read_spef [existing $source]
  }
}

if {[setting_or HOLD_VIEW signoff] eq "flow"} {
  # REPAIR SESSION
  # As a repair stage loads the design: three corners unless SESSION_CORNER names one, scan_en
  # free, and the constraints read before the parasitics. Slack is taken at FF.
  foreach name {LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS RC_SCRIPT SIGNAL_LAYERS CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT DONT_USE} {
    set ::env($name) [kit_setting $name]
  }
  set ::env(PREVIOUS) $database
  set ::env(SDC_FUNC) [setting_or SDC_FUNC constraints/func.sdc]
  set mode func
  source flow/setup.tcl
  load_parasitics $source
  set scene [list -scenes ff]
} else {
  # SIGN-OFF SESSION
  # FF alone, scan_en held as the mode holds it, and the constraints read after the parasitics,
  # so that the port budgets count from a register chosen on the same wires.
  read_kit_libs FF
  read_db $database
  source [kit_setting RC_SCRIPT]
  set_routing_layers -signal [kit_setting SIGNAL_LAYERS] -clock [kit_setting CLOCK_LAYERS]
  set_global_routing_layer_adjustment [kit_setting SIGNAL_LAYERS] [kit_setting ROUTE_LAYER_ADJUSTMENT]
  load_parasitics $source
  set ::clock_tree_built 1
  set ::flow_scan_free 0
  read_sdc [existing [setting_or SDC_[string toupper $mode] constraints/$mode.sdc]]
  set_propagated_clock [all_clocks]
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set scene {}
}

# HOLD SLACK BY ENDPOINT
set file [open $table w]
puts $file "endpoint\tkind\tslack_ps\tstartpoint"
set timed 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$scene] {
  set pin [get_full_name [$path_end pin]]
  set kind port
  if {[regexp {/([^/]+)$} $pin whole pin_name]} {
    set kind $pin_name
  }
  set start [get_full_name [get_property $path_end startpoint]]
  puts $file [join [list $pin $kind [format %.3f [expr {[$path_end slack] * 1e12}]] $start] \t]
  incr timed
}
close $file
puts [format "Hold estimates: %s, %s, %s, %d endpoints, worst %.3f ps" $mode [setting_or HOLD_VIEW signoff] $source $timed \
  [expr {[worst_slack -min {*}[string map {-scenes -scene} $scene]] * 1.0}]]
