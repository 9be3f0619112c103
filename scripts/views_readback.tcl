source [file join [file dirname [info script]] kit.tcl]

set views [setting_or VIEWS_DIR build/views]
set out [setting_or READBACK_DIR build/readback]
set design huanuco_ipr
set corners {ss tt ff}

# The Liberty must follow the routed design within this many ps on every arc.
set arc_tolerance_ps 3.0

# SESSIONS
# Every view is read in a session of its own and one corner at a time, as the parent reads it. Each
# session writes its figures to a file, and this first session compares them.
if {![info exists ::env(READBACK_STEP)]} {
  file mkdir $out
  set steps [setting_or READBACK_STEPS "lef routed liberty netlist"]
  set failed 0
  foreach step $steps {
    foreach corner [expr {$step eq "lef" ? "ss" : [string match sdc_* $step] ? "ss ff" : $corners}] {
      set ::env(READBACK_STEP) $step
      set ::env(READBACK_CORNER) $corner
      set log $out/${step}_$corner.log
      if {[catch {exec openroad -exit -no_init -no_splash -threads 4 [info script] >& $log}]} {
        puts "FAIL readback $step $corner: the session failed, see $log"
        set failed 1
      }
      foreach line [split [read [set file [open $log]]] \n] {
        if {[regexp {^(PASS |FAIL )?readback} $line]} {
          puts $line
        }
      }
      close $file
    }
  }
  if {$failed} {
    exit 1
  }
  if {![llength [lsearch -all -regexp $steps {^(routed|liberty|netlist)$}]]} {
    exit 0
  }

  # LIBERTY AGAINST THE ROUTED DESIGN
  proc figures {file} {
    set found {}
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
      lassign $line port setup hold late early
      dict set found $port [list $setup $hold $late $early]
    }
    close $handle
    return $found
  }
  set groups {cmd_in_valid cmd_in_data* res_in_valid res_in_data* rec_out_ready rst_n scan_in* cmd_in_ready res_in_ready rec_out_valid rec_out_data* scan_out*}
  set worst_gap 0.0
  foreach corner $corners {
    set model [figures $out/liberty_$corner.figures]
    set routed [figures $out/routed_$corner.figures]
    set netlist [figures $out/netlist_$corner.figures]
    if {[dict size $model] != [dict size $routed]} {
      puts "FAIL readback compare $corner: [dict size $model] ports in the Liberty against [dict size $routed] in the routed design"
      exit 1
    }
    foreach group $groups {
      set ports [lsort -dictionary [lsearch -all -inline -glob [dict keys $routed] $group]]
      set range {}
      set gaps {0 0 0 0}
      set netlist_gap 0.0
      foreach port $ports {
        foreach index {0 1 2 3} {
          set value [lindex [dict get $model $port] $index]
          set reference [lindex [dict get $routed $port] $index]
          set again [lindex [dict get $netlist $port] $index]
          if {($value eq "-") != ($reference eq "-")} {
            puts "FAIL readback compare $corner: $port has an arc on one side only"
            exit 1
          }
          if {$value eq "-"} continue
          set gap [expr {$value - $reference}]
          if {abs($gap) > abs([lindex $gaps $index])} {
            lset gaps $index $gap
          }
          if {$again eq "-"} {
            puts "FAIL readback compare $corner: $port has no arc in the netlist with its SPEF"
            exit 1
          }
          set netlist_gap [expr {max($netlist_gap, abs($again - $reference))}]
          dict lappend range $index $reference
        }
      }
      set text {}
      foreach index {0 1 2 3} name {setup hold late early} {
        if {![dict exists $range $index]} continue
        set values [dict get $range $index]
        set worst [expr {$index == 3 ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
        lappend text [format "%s %.1f ps (Liberty %+.1f)" $name $worst [lindex $gaps $index]]
        set worst_gap [expr {max($worst_gap, abs([lindex $gaps $index]))}]
      }
      puts [format "readback arcs %s %-14s %3d ports: %s; netlist against DEF %.1f ps" \
        $corner $group [llength $ports] [join $text ", "] $netlist_gap]
    }
  }
  set verdict [expr {$worst_gap <= $arc_tolerance_ps ? "PASS" : "FAIL"}]
  puts [format "%s readback arcs: largest gap between Liberty and routed design %.1f ps (tolerance %.0f)" \
    $verdict $worst_gap $arc_tolerance_ps]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# PORT TIMING
# Every input gets a delay of 0 and a transition of 20 ps (a table index of the model), every output a
# delay of 0, from the clock at the port, so that slack gives each arc: setup = period - setup slack,
# hold = - hold slack, clock-to-output = the output's arrival. The loads, the case analysis and the
# derates are those of the hand-off constraints of func. A parent derates the model's delay arcs as it
# derates its own cells, but has none of the block's library cells to derate apart.
proc constrain_ports {sdc {parent 0}} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports core_clk]]
  set_input_delay 0 -clock core_clk $inputs
  set_output_delay 0 -clock core_clk [all_outputs]
  set_input_transition 20 [all_inputs]
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {$parent && [string match *get_lib_cells* $line]} continue
    if {[string match set_load* $line] || [string match set_case_analysis* $line]
        || [string match set_timing_derate* $line]} {
      eval $line
    }
  }
  close $handle
}

proc write_figures {file} {
  set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
  sta::find_requireds
  set handle [open $file w]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    if {$port eq "core_clk" || $direction ni {input output}} continue
    set pin [sta::get_port_pin [get_ports $port]]
    set row [list $port - - - -]
    if {$direction eq "input"} {
      set late [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        lset row 1 [format %.2f [expr {1000.0 - $late * $ps}]]
        lset row 2 [format %.2f [expr {-$early * $ps}]]
      }
    } else {
      set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        get_property $pin $property
      }]
      if {[llength [lsearch -all -not -regexp $arrivals {^-?[0-9.eE+-]+$|^-?INF$}]]} {
        error "$port has an arrival that is no number: $arrivals"
      }
      set late [tcl::mathfunc::max {*}[lrange $arrivals 0 1]]
      set early [tcl::mathfunc::min {*}[lrange $arrivals 2 3]]
      if {![string match *INF $late] && abs($late) < 1e6} {
        lset row 3 [format %.2f [expr {$late * $ps}]]
        lset row 4 [format %.2f [expr {$early * $ps}]]
      }
    }
    puts $handle $row
  }
  close $handle
}

set step $::env(READBACK_STEP)
set corner $::env(READBACK_CORNER)
set CORNER [string toupper $corner]
set func_sdc [existing $views/${design}_func.sdc]

switch $step {
  lef {
    # LEF ABSTRACT
    # Size against the die of the specification's floorplan, each pin's edge and layer against the
    # floorplan's pin plan.
    read_lef [kit_setting TECH_LEF]
    read_lef [existing $views/$design.lef]
    set master [[ord::get_db] findMaster $design]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    set size_ok [expr {abs($width - 249.10) < 0.01 && abs($height - 167.94) < 0.01}]
    puts [format "readback lef size %.3f x %.3f um, floorplan 249.10 x 167.94: %s" $width $height [expr {$size_ok ? "equal" : "OFF"}]]
    set plan {
      cmd_in_* west {M4} res_in_* west {M4} rec_out_* east {M4}
      core_clk south {M5} rst_n south {M5} scan_* south {M5}
      VDD any {M9} VSS any {M9}
    }
    set found {}
    set wrong {}
    foreach term [$master getMTerms] {
      set name [$term getName]
      set sides {}
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          set x0 [expr {double([$box xMin]) / $micron}]
          set x1 [expr {double([$box xMax]) / $micron}]
          set y0 [expr {double([$box yMin]) / $micron}]
          set y1 [expr {double([$box yMax]) / $micron}]
          lappend sides [expr {$x0 < 0.01 ? "west" : $x1 > $width - 0.01 ? "east" : $y0 < 0.01 ? "south" : $y1 > $height - 0.01 ? "north" : "inside"}]
        }
      }
      set sides [lsort -unique $sides]
      set layers [lsort -unique $layers]
      set expected ""
      foreach {pattern side layer} $plan {
        if {[string match $pattern $name]} {
          set expected [list $pattern $side $layer]
          break
        }
      }
      if {$expected eq ""} {
        lappend wrong "$name is not in the pin plan"
        continue
      }
      lassign $expected pattern side layer
      if {($side ne "any" && $sides ne $side) || $layers ne $layer} {
        lappend wrong "$name on $sides $layers"
      }
      dict lappend found [list $pattern $sides $layers [$term getSigType]] $name
    }
    dict for {key names} $found {
      lassign $key pattern sides layers type
      puts [format "readback lef %-10s %3d pins, %s, %s, %s" $pattern [llength $names] [join $sides /] [join $layers /] $type]
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    puts "readback lef obstructions on [join $obstructions {, }]"
    set lef_ok [expr {$size_ok && ![llength $wrong]}]
    puts [format "%s readback lef: %d pins, %s" [expr {$lef_ok ? "PASS" : "FAIL"}] [llength [$master getMTerms]] \
      [expr {[llength $wrong] ? "off the plan: [lrange $wrong 0 5]" : "every pin on its planned edge and layer"}]]
    if {!$lef_ok} {
      exit 1
    }
  }

  routed {
    # ROUTED DESIGN
    read_kit_lefs
    read_kit_libs $CORNER
    read_def [existing [setting_or FINAL_DEF build/final/$design.def]]
    read_spef [corner_spef $CORNER]
    constrain_ports $func_sdc
    write_figures $out/routed_$corner.figures
    report_checks -from [get_ports cmd_in_data*] -path_delay max -format full_clock_expanded -digits 1
    report_checks -to [get_ports rec_out_data*] -path_delay max -format full_clock_expanded -digits 1
    unset_timing_derate
    write_figures $out/routed_${corner}_underated.figures
    puts "readback routed $corner: [existing [setting_or FINAL_DEF build/final/$design.def]] with [corner_spef $CORNER]"
  }

  liberty {
    # TIMING MODEL IN A PARENT
    # The parent instantiates the block by the ports of the hand-off netlist, and links it to the
    # abstract and the timing model.
    set netlist [open [existing $views/$design.v]]
    set header {}
    while {[gets $netlist line] >= 0 && ![string match *wire* $line]} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend header "  $direction $range$name"
        lappend connections ".$name\($name\)"
      }
    }
    close $netlist
    set parent $out/parent_$corner.v
    set handle [open $parent w]
    puts $handle "module parent ([join [lmap line $header {lindex $line end}] {, }]);"
    puts $handle "[join $header ";\n"];"
    puts $handle "  $design block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_lef [kit_setting TECH_LEF]
    read_lef [existing $views/$design.lef]
    read_liberty [existing $views/${design}_func_$corner.lib]
    read_verilog $parent
    link_design parent
    constrain_ports $func_sdc 1
    write_figures $out/liberty_$corner.figures
    foreach port {cmd_in_valid rec_out_ready} {
      report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
    }
    report_checks -from [get_ports cmd_in_data*] -path_delay max -format full_clock_expanded -digits 1
    report_checks -to [get_ports rec_out_data*] -path_delay max -format full_clock_expanded -digits 1
    puts "readback liberty $corner: ${design}_func_$corner.lib in a parent, [llength [get_ports *]] ports"
  }

  sdc_func - sdc_shift {
    # CONSTRAINTS AS HANDED OFF
    # The netlist and the corner's SPEF with the mode's constraints alone, as a parent that times the
    # block flat would read them.
    set mode [string range $step 4 end]
    read_kit_lefs
    read_kit_libs $CORNER
    read_verilog [existing $views/$design.v]
    link_design $design
    read_spef [existing $views/${design}_$corner.spef]
    read_sdc [existing $views/${design}_$mode.sdc]
    puts [format "readback sdc %s %s: setup slack %.1f ps, hold slack %.1f ps" $mode $corner \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }

  netlist {
    # NETLIST WITH PARASITICS
    read_kit_lefs
    read_kit_libs $CORNER
    read_verilog [existing $views/$design.v]
    link_design $design
    read_spef [existing $views/${design}_$corner.spef]
    report_parasitic_annotation -report_unannotated
    constrain_ports $func_sdc
    write_figures $out/netlist_$corner.figures
    foreach port {cmd_in_valid rec_out_ready} {
      report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
    }
    puts "readback netlist $corner: [llength [get_cells *]] instances, [llength [get_nets *]] nets"
  }
}
