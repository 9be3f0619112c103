source [file join [file dirname [info script]] kit.tcl]

set load [setting_or POWER_LOAD ""]
if {[catch {
  set vcd_file [setting_or POWER_VCD ""]
  if {$load eq "" || $vcd_file eq ""} {
    error "POWER_LOAD and POWER_VCD must name the load and its VCD"
  }
  existing $vcd_file
  set def_file [existing [setting_or FINAL_DEF build/final/huanuco_ipr.def]]
  set sdc_file [existing [setting_or SDC_FUNC constraints/func.sdc]]
  read_kit_lefs
  read_kit_libs TT
  read_def $def_file

  # PARASITICS
  # A routed design reads its extracted wires. A placed one, before the clock tree, gets wires
  # estimated from the placement and an ideal clock, so its figures are placement estimates.
  set routed [expr {[setting_or POWER_PARASITICS extracted] ne "placement"}]
  if {$routed} {
    read_spef [corner_spef TT]
    set ::clock_tree_built 1
  } else {
    source [existing [kit_setting RC_SCRIPT]]
    set ::clock_tree_built 0
  }
  read_sdc $sdc_file
  if {!$routed} {
    estimate_parasitics -placement
  }

  # ACTIVITY
  read_vcd -scope [setting_or POWER_SCOPE power_dump/bench/dut] $vcd_file
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "unreadable activity report: $annotation"
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$coverage < 95.0} {
    error [format "the VCD gives the activity of only %.1f%% of the pins" $coverage]
  }

  # POWER
  # The groups come in the order total, sequential, combinational, clock, macro, pad, four figures
  # each (internal, switching, leakage, total), in watts.
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    error "unexpected power groups: $groups"
  }
  set total_mw [expr {1e3 * [lindex $groups 3]}]
  set macro_mw [expr {1e3 * ([lindex $groups 19] + [lindex $groups 23])}]
  set cells_mw [expr {$total_mw - $macro_mw}]
} message]} {
  puts "FAIL power $load: $message"
  exit 1
}

set basis [expr {$routed ? "extracted wires" : "placement estimate"}]
puts [format "POWER %s %.4f mW (%s; macros %.4f mW left out, %.1f%% of pins annotated)" $load $cells_mw $basis $macro_mw $coverage]

# INSTANCES
# On request, the power of every instance for scripts/power_split.py, in watts: internal,
# switching and leakage, then for a register the internal power of its clock pin and that pin's
# transition density. The clock pin's share is what the register's internal power loses when the
# pin is set still. A clock gate gives the same two figures for its gated clock output, so what
# is left of its internal power is paid on every edge of its input clock, open or closed.
set instances_file [setting_or POWER_INSTANCES ""]
if {$instances_file ne ""} {
  set scene [sta::cmd_scene]
  set clock_pins {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set figures($name) [lrange [sta::instance_power $inst $scene] 0 2]
    set masters($name) $master
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
      set still_pin [expr {[string match ICG* $master] ? "GCLK" : "CLK"}]
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $still_pin} {
          set clock_pin($name) $pin
          set clock_density($name) [lindex [get_property $pin activity] 0]
          lappend clock_pins $pin
        }
      }
    }
  }

  # Pins on the clock before any gate keep the clock's own activity whatever is set, so their
  # registers get no still figure and are left for the split to estimate.
  set_power_activity -pins $clock_pins -activity 0 -duty 0
  set out [open $instances_file w]
  foreach name [lsort [array names figures]] {
    set line "$name $masters($name) $figures($name)"
    if {[info exists clock_pin($name)]} {
      set still [lindex [sta::instance_power [get_cells -of_objects $clock_pin($name)] $scene] 0]
      set origin [lindex [get_property $clock_pin($name) activity] 2]
      set clock_internal [expr {$origin eq "user" ? [lindex $figures($name) 0] - $still : "-"}]
      append line " $clock_internal $clock_density($name)"
    }
    puts $out $line
  }
  close $out
}
