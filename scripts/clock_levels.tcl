source [file join [file dirname [info script]] kit.tcl]

set corner [setting_or CLOCK_CORNER SS]
if {[catch {
  set out_file [setting_or CLOCK_LEVELS ""]
  if {$out_file eq ""} {
    error "CLOCK_LEVELS must name the output file"
  }
  set def_file [existing [setting_or FINAL_DEF build/final/huanuco_ipr.def]]
  set spef_file [corner_spef $corner]
  set sdc_file [existing [setting_or SDC_FUNC constraints/func.sdc]]
  read_kit_lefs
  read_kit_libs $corner
  read_def $def_file
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_timing_derate
  set_propagated_clock [all_clocks]
  set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
  set source [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
} message]} {
  puts "FAIL clock_levels $corner: $message"
  exit 1
}

proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.2f [expr {($value - $::source) * $::ps}]]
}

proc slew_ps {pin} {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value]} {
    return "-"
  }
  return [format %.2f [expr {$value * $::ps}]]
}

# TREE WALK
# From the core_clk port down through buffers and clock gates. Every other load is a sink.
set out [open $out_file w]
puts $out "# corner $corner"
set frontier [list [list [get_nets core_clk] 0 root]]
set cells 0
set sinks 0
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level parent
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[regexp {^(BUF|INV|ICG)} $master] && [get_property $pin lib_pin_name] in {A CLK}} {
        set output [lindex [get_pins -of_objects $inst -filter "direction==output"] 0]
        set driven [get_nets -of_objects $output]
        puts $out [join [list cell $name $master [expr {$level + 1}] $parent [get_full_name $driven] \
          [picoseconds [get_property $pin arrival_max_rise]] [slew_ps $pin] \
          [picoseconds [get_property $output arrival_max_rise]] [slew_ps $output] \
          [llength [get_pins -of_objects $driven -filter "direction==input"]]] " "]
        lappend next [list $driven [expr {$level + 1}] $name]
        incr cells
      } else {
        puts $out [join [list sink $name $master [expr {$level + 1}] $parent [get_property $pin lib_pin_name] \
          [picoseconds [get_property $pin arrival_max_rise]] [slew_ps $pin]] " "]
        incr sinks
      }
    }
  }
  set frontier $next
}
close $out
puts "clock_levels $corner: $cells tree cells, $sinks sinks written to $out_file"
