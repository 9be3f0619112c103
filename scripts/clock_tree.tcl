source [file join [file dirname [info script]] kit.tcl]

set insertion_limit_ps 350.0
set skew_limit_ps 80.0

# CORNERS
# Each corner is read in a session of its own, so that no delay of another corner mixes in.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  foreach corner {SS TT FF} {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -exit -no_init -no_splash [info script] 2>@1} output]} {
      set failed 1
    }
    set result [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|clock_tree)}]
    if {![llength $result]} {
      set result [list "FAIL clock_tree $corner: the session ended without a result" {*}[lrange [split $output "\n"] end-5 end]]
      set failed 1
    }
    puts [join $result "\n"]
  }
  puts [expr {$failed ? "FAIL clock_tree: a corner failed" : "PASS clock_tree: every corner"}]
  exit $failed
}

set corner $::env(CLOCK_CORNER)
if {[catch {
  set def_file [existing [setting_or FINAL_DEF build/final/huanuco_ipr.def]]
  set spef_file [corner_spef $corner]
  set sdc_file [existing [setting_or SDC_FUNC constraints/func.sdc]]
  read_kit_lefs
  read_kit_libs $corner
  read_def $def_file
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # The tree is judged at the corner's own delays, without the derates for variation.
  unset_timing_derate
  set_propagated_clock [all_clocks]

  # ARRIVALS
  # Arrivals count from the core_clk port, after its driver. Every register and macro clock pin
  # counts, and clock gates are part of the tree, not its ends.
  set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
  set source [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
  if {$source eq "" || ![string is double $source]} {
    error "the core_clk port has no clock arrival"
  }
  set arrivals {}
  set missing {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend arrivals [list [expr {($arrival - $source) * $ps}] [get_full_name $pin]]
  }
  if {[llength $missing]} {
    error "[llength $missing] clock pins have no clock arrival, such as [lindex $missing 0]"
  }
  if {![llength $arrivals]} {
    error "no register or macro clock pin found"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
} message]} {
  puts "FAIL clock_tree $corner: $message"
  exit 1
}

# RESULT
set skew [expr {$latest - $earliest}]
puts [format "clock_tree %s: %d clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
  $corner [llength $arrivals] $earliest $earliest_pin $latest $latest_pin]
set verdict [expr {$latest <= $insertion_limit_ps && $skew <= $skew_limit_ps ? "PASS" : "FAIL"}]
puts [format "%s clock_tree %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $verdict $corner $latest $insertion_limit_ps $skew $skew_limit_ps]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
