proc flow_fail {message} {
  puts "FLOW ERROR: $message"
  error $message
}

proc flow_um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc flow_dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# CONSTRAINTS
# Queries that match nothing stop the run, so that a constraint cannot silently lose its objects.
proc flow_read_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-filter" ni $args && "-of_objects" ni $args} {
        flow_fail "QUERY $args matches nothing in [info script]"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$status} {
    flow_fail "reading $file: $message"
  }
}

# QUERIES
proc flow_macros {{master_name *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_name [$master getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc flow_std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    }
  }
  return $area
}

# Routing settings live in the session only, so every stage that has tracks sets them again.
proc flow_routing_layers {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
}

# DATABASE
proc flow_save {name} {
  set base $::env(LAYOUT_DIR)/$name
  write_def $base.def
  write_verilog $base.v
  write_db $base.odb
}

# STAGE CHECKS
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [flow_macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      flow_fail "macro $name is turned to [$inst getOrient], where only R0 and MY keep its pins on a vertical edge"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

# Before legalization the cells are off their rails, so only the grid itself is traced.
proc flow_check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$legal ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
        flow_fail "supply net [$net getName] is not one connected grid: $message"
      }
    }
  }
}

proc flow_check_constrained {} {
  set report $::env(LAYOUT_DIR)/$::env(STAGE).unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -loops > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    flow_fail "the constraints leave gaps, see $report"
  }
}

# SCAN ENABLE TREE
# The nets of the scan enable, from its port to the enable pins. Repair may put buffers and inverters
# of any kind into the tree, clock inverters among them (run 029), so it is traced through every cell
# with a single input.
proc flow_single_input_output {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  return [expr {$inputs == 1 ? $output : "NULL"}]
}

proc flow_scan_enable_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set found {}
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [flow_single_input_output [$iterm getInst]]
        if {$output ne "NULL"} {
          lappend further $output
        }
      }
    }
    set nets $further
  }
  return $found
}

# TIMING REPAIR
# The scan enable's tree is held while timing is repaired. scan_en has no setup check in the flow,
# yet the setup repair after the clock tree removed tree buffers and hung their loads on leaf nets,
# which then drove up to 32 pins against the tree's 25 (run 018). Design repair still sizes and
# splits the tree for slew.
proc flow_repair_timing {args} {
  set held [flow_scan_enable_nets]
  foreach net $held {
    $net setDoNotTouch 1
  }
  if {"-hold" in $args} {
    lappend args {*}$::env(TOOL_HOLD_OPTIONS)
  }
  repair_timing {*}$args
  foreach net $held {
    $net setDoNotTouch 0
  }
  set after [flow_scan_enable_nets]
  set changed [expr {[llength $after] != [llength $held] || [lsort $after] ne [lsort $held]}]
  puts "Scan enable: [llength $held] nets held through timing repair, [llength $after] after it"
  if {$changed} {
    flow_fail "timing repair changed the scan enable's tree"
  }
}

# REPAIR ON A ROUTED DESIGN
# One round of slew, setup and hold repair on the parasitics that the timer holds. Cells that the round
# does not touch are locked during legalization, and nets on new, resized or moved cells are routed
# again. An edits file, if given, changes the design by hand ahead of the repair. Hold is repaired
# to hold_margin ps.
proc flow_repair_routed {drc_report hold_margin {edits ""}} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$edits ne ""} {
    uplevel #0 [list source $edits]
  }
  repair_design
  flow_repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
  flow_repair_timing -hold -hold_margin $hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Repair: [dict size $touched] nets routed again"
  global_route -end_incremental
  flow_detailed_route $drc_report
}

# DETAILED ROUTING
# The router stops after a fixed number of passes, and once stopped with 71 violations crowded at the
# mouth of the line channel, which a further call from the routed state cleared. It is called again
# while its report lists violations, three times at most. A missing report stops the run.
proc flow_detailed_route {drc_report} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  for {set call 1} {$call <= 3} {incr call} {
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top
    if {![file exists $drc_report]} {
      flow_fail "detailed routing wrote no report $drc_report"
    }
    set file [open $drc_report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
      flow_fail "detailed routing report $drc_report lists no violation in a form this flow reads"
    }
    puts "Routing: call $call left $violations violations"
    if {$violations == 0} break
  }
}
