source flow/setup.tcl

# HOLD_DERATE, if set, replaces the constraints' derates for variation, to show what they cost.
if {[info exists ::env(HOLD_DERATE)]} {
  set_timing_derate -early [expr {1.0 - $::env(HOLD_DERATE)}]
  set_timing_derate -late [expr {1.0 + $::env(HOLD_DERATE)}]
}
set tables $::env(HOLD_TABLES)
file mkdir [file dirname $tables]

# ENDPOINTS
proc endpoint_kind {pin} {
  if {![regexp {^(.*)/([^/]+)$} [get_full_name $pin] whole inst_name name]} {
    return port
  }
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match SDF* $master] && $name in {SI SE D}} {
    return $name
  }
  if {[string match fakeram* $master]} {
    return macro
  }
  return other
}

set endpoints {}
foreach pin [all_registers -data_pins] {
  lappend endpoints $pin [endpoint_kind $pin]
}
foreach port [all_outputs] {
  lappend endpoints [sta::get_port_pin $port] port
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# CLOCK LEAVES AND GATES
# A flop's leaf is the net on its clock pin. Its gate is the nearest clock gate above that net,
# reached through clock buffers, or the port for an ungated flop.
set block [ord::get_db_block]
proc clock_gate {net} {
  global gate_of
  set name [$net getName]
  if {[info exists gate_of($name)]} {
    return $gate_of($name)
  }
  set gate root
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } else {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set gate [clock_gate [$input getNet]]
      }
    }
  }
  set gate_of($name) $gate
  return $gate
}

proc flop_clock {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return {port port}
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {none none}
  }
  set net [$clock getNet]
  list [$net getName] [clock_gate $net]
}

set file [open $tables.leaves.tsv w]
puts $file "# written by scripts/hold_census.tcl from $::env(PREVIOUS)"
puts $file "flop\tleaf\tgate"
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[string match SDF* $master]} {
    puts $file "[$inst getName]\t[join [flop_clock [$inst getName]] \t]"
  }
}
close $file
puts "Census: $gates clock gates"

# SLACK BY PARASITIC SOURCE
# Each source is placement, global_routing or a SPEF file. A later source replaces the parasitics of
# the one before it.
foreach source $::env(HOLD_PARASITICS) {
  if {$source eq "placement"} {
    estimate_parasitics -placement
    set label placement
  } elseif {$source eq "global_routing"} {
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "Census: no global routing estimate: $message"
      continue
    }
    set label global_routing
  } else {
    read_spef $source
    set label spef
  }

  set file [open $tables.$label.slack.tsv w]
  puts $file "# written by scripts/hold_census.tcl from $::env(PREVIOUS), parasitics $source"
  puts $file "endpoint\tkind\tslack_ps"
  set timed 0
  foreach {pin kind} $endpoints {
    set slack [get_property $pin slack_min]
    if {![finite $slack]} continue
    puts $file "[get_full_name $pin]\t$kind\t[format %.3f [expr {$slack * 1.0}]]"
    incr timed
  }
  close $file

  set file [open $tables.$label.clock.tsv w]
  puts $file "# written by scripts/hold_census.tcl from $::env(PREVIOUS), parasitics $source"
  puts $file "clock_pin\tearly_ps\tlate_ps"
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    puts $file "[get_full_name $pin]\t[format %.3f $early]\t[format %.3f $late]"
  }
  close $file
  puts "Census: $label, $timed endpoints timed"

  # SCAN PATHS TAKEN APART
  if {![info exists ::env(HOLD_PATHS)] || $label ne "placement"} continue
  set inputs {}
  foreach {pin kind} $endpoints {
    if {$kind eq "SI"} {
      lappend inputs $pin
    }
  }
  set file [open $tables.$label.scan_paths.tsv w]
  puts $file "# written by scripts/hold_census.tcl from $::env(PREVIOUS), parasitics $source"
  puts $file "endpoint\tslack_ps\thold_time_ps\tcommon_credit_ps\tcapture_clock_ps\tlaunch_clock_ps\tclock_to_output_ps\tdata_arrival_ps\tstartpoint\tlaunch_leaf\tlaunch_gate\tcapture_leaf\tcapture_gate"
  foreach pin $inputs {
    set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path_end eq ""} continue
    set start [get_property $path_end startpoint]
    set start_name [get_full_name $start]
    set points [get_property $path_end points]
    set output_arrival [get_property [lindex $points 0] arrival]
    if {![regexp {^(.*)/[^/]+$} $start_name whole launch_inst]} {
      set launch_clock 0.0
      set launch {port port}
    } else {
      set launch_clock [get_property [get_pins $launch_inst/CLK] arrival_min_rise]
      set launch [flop_clock $launch_inst]
    }
    regexp {^(.*)/[^/]+$} [get_full_name $pin] whole capture_inst
    set capture [flop_clock $capture_inst]
    puts $file [join [list [get_full_name $pin] \
      [format %.3f [expr {[$path_end slack] * 1e12}]] \
      [format %.3f [expr {[$path_end margin] * 1e12}]] \
      [format %.3f [expr {-[$path_end check_crpr] * 1e12}]] \
      [format %.3f [expr {[$path_end target_clk_arrival] * 1e12}]] \
      [format %.3f $launch_clock] \
      [format %.3f [expr {$output_arrival - $launch_clock}]] \
      [format %.3f [expr {[$path_end data_arrival_time] * 1e12}]] \
      $start_name {*}$launch {*}$capture] \t]
  }
  close $file
  puts "Census: [llength $inputs] scan paths taken apart"
}
