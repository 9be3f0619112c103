source flow/setup.tcl

# PARASITICS
read_spef [file rootname $::env(PREVIOUS)].spef
set reports $::env(LAYOUT_DIR)/$::env(STAGE)
set setup_margin $::env(RECOVERY_SETUP_MARGIN_PS)
set hold_margin $::env(HOLD_MARGIN_ROUTED_PS)
set summary [open $reports.recovery.rpt w]

# FIGURES
# Setup at SS, hold at FF, and the standard cells' leakage and total power at TT. The total rests on
# the timer's default activity, so it only shows the direction of a change.
proc recovery_figures {label} {
  with_output_to_variable text { report_power -scene tt -digits 4 }
  foreach line [split $text \n] {
    if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line whole group leakage total]} {
      set power($group) [list $leakage $total]
    }
  }
  if {![info exists power(Total)] || ![info exists power(Macro)]} {
    flow_fail "no power groups in the power report"
  }
  set leakage_uw [expr {1e6 * ([lindex $power(Total) 0] - [lindex $power(Macro) 0])}]
  set total_mw [expr {1e3 * ([lindex $power(Total) 1] - [lindex $power(Macro) 1])}]
  set line [format "%-12s setup SS %6.1f ps  hold FF %6.1f ps  leakage %7.2f uW  total %8.3f mW" $label \
    [worst_slack -max -scene ss] [worst_slack -min -scene ff] $leakage_uw $total_mw]
  puts "Recovery: $line"
  puts $::summary $line
}

proc recovery_vt_mix {def} {
  if {[catch {exec python3 scripts/vt_mix.py $def} result]} {
    flow_fail "the Vt mix check failed on $def: $result"
  }
  set share [lindex [split $result \n] end]
  puts "Recovery: $share"
  puts $::summary $share
}

recovery_figures before
set setup_before_stage [worst_slack -max]
set hold_before_stage [worst_slack -min]
recovery_vt_mix [file rootname $::env(PREVIOUS)].def

# CELLS KEPT
# Registers, clock gates, the clock tree, the SRAM clock buffers and the hold buffers keep their
# cells, because the clock tree stage decides them. Fill and taps carry no logic.
proc recovery_kept {inst} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|DECAP|FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    return 1
  }
  if {[regexp {^hold[0-9]+$|_clock_buffer$} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# PORT PATHS
# Cells on the paths from the inputs and to the outputs keep their threshold, since the hand-off
# views' arcs and the shift mode's port paths time them. In run 049 the RVT twins on the path from
# res_in_valid to a clock gate's enable took 61 ps off shift setup, and the valid inputs' setup
# arcs in the Liberty grew by up to 80 ps. The clock and the scan enable are left out, since sign-off
# holds scan_en constant in both modes. The registers on these paths are the port registers, whose
# distance from the mean clock arrival the tree step holds.
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk scan_en}} {
    lappend port_inputs $port
  }
}
set port_cells {}
set port_registers {}
foreach inst [concat [get_fanout -from $port_inputs -only_cells -flat] [get_fanin -to [all_outputs] -only_cells -flat]] {
  set name [get_full_name $inst]
  if {$name eq ""} continue
  set db_inst [$block findInst $name]
  if {$db_inst eq "NULL"} {
    flow_fail "cell $name on a port path is not in the database"
  }
  dict set port_cells [$db_inst getName] 1
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$db_inst getMaster] getName]]} {
    dict set port_registers [$db_inst getName] 1
  }
}
if {[dict size $port_registers] == 0} {
  flow_fail "no register on a port path"
}
set line "Port paths: [dict size $port_cells] cells keep their threshold, [dict size $port_registers] of them registers"
puts "Recovery: $line"
puts $summary $line

# TIMING AT A CELL
# A cell's delay moves the paths through it, and its input capacitance those through the drivers of
# its inputs, so the output pins of both are watched. Its output slew also moves every path through
# the cells that it drives, since the timer carries the worst slew of all inputs to a cell's output:
# a swapped cell on a side input of the worst path took that path from 6.1 to 4.4 ps on a build of
# commit c9dc594, so the output pins of its loads are watched too.
proc recovery_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc recovery_watched {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend pins [recovery_pin $iterm]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        foreach other [[$load getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pins [recovery_pin $other]
          }
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend pins [recovery_pin $other]
        }
      }
    }
  }
  return $pins
}

proc recovery_worst {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ELECTRICAL LIMITS
# A changed cell that drives a pin over the slew or capacitance limit gets its old cell back, until
# no such pin is left.
proc recovery_electrical {changed_name} {
  upvar $changed_name changed
  set block [ord::get_db_block]
  while {1} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set violators 0
    set reverted 0
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} continue
      incr violators
      if {![regexp {^(\S+)\s} $line whole pin_name]} {
        flow_fail "unread line in the limit report: $line"
      }
      set pin_name [string map {\\ {}} $pin_name]
      if {[regexp {^(.+)/([^/]+)$} $pin_name whole inst_name term_name]} {
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
      } else {
        set net [[$block findBTerm $pin_name] getNet]
      }
      foreach iterm [$net getITerms] {
        set driver [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && [dict exists $changed $driver]} {
          [$iterm getInst] swapMaster [dict get $changed $driver]
          dict unset changed $driver
          incr reverted
        }
      }
    }
    if {$reverted == 0} {
      return $violators
    }
  }
}

set unchanged {}
set violators_before [recovery_electrical unchanged]

# THRESHOLD SWAP
# SLVT cells take their LVT twin, and then LVT cells their RVT twin, which have the same outline and
# pin shapes, so no wire changes and the extraction stays exact. Cells go in order of their setup
# slack, the largest first, and a swap is taken back if any watched pin falls under the setup margin
# at any corner, or if its hold slack falls under both its own value before and the hold margin.
# RVT cells leak less than LVT ones and take less power inside: on the layout of run 049 after
# its tree step, every LVT logic cell as RVT would have taken 0.086 mW off the partial load.
proc recovery_ranked {from to} {
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $name] || [recovery_kept $inst]
        || [dict exists $::port_cells [$inst getName]]} continue
    set twin [[ord::get_db] findMaster [regsub "_${from}\$" $name _$to]]
    if {$twin eq "NULL"} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs [recovery_pin $iterm]
      }
    }
    lappend ranked [list [recovery_worst $outputs slack_max] $inst $twin]
  }
  return $ranked
}

proc recovery_same_outline {master twin} {
  if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    foreach corner {xMin yMin xMax yMax} {
      if {[[$mterm getBBox] $corner] != [[$other getBBox] $corner]} {
        return 0
      }
    }
  }
  return 1
}

# A swapped cell's loads keep their slew under a bound a fifth under the limit, as the design repair
# at global routing aims, since sign-off's extraction reads more slew than the flow's: with no bound
# one swapped driver left a pin at 324.7 ps in sign-off against 320 ps (run 044).
proc recovery_load_slew {inst} {
  set slowest 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set pin [recovery_pin $load]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {[string is double -strict $slew]} {
          set slowest [expr {max($slowest, $slew)}]
        }
      }
    }
  }
  return $slowest
}

# CLOCK TREE CELLS
# The tree stage gives tree cells their LVT twin on placement estimates, under a bound on the
# latest register's arrival that those estimates set. In run 049 the tree of release 1.4's layout
# kept 1,108 SLVT buffers and gates, and its 936 SLVT buffers alone cost 0.145 mW of the partial
# load and 0.156 mW of the full load over their LVT twins, more than all 5,187 SLVT logic cells
# (0.076 and 0.070 mW). On the routed wires a tree cell takes its LVT twin, the smallest subtrees
# first, where every register below the cell that drives it still arrives a guard band before the
# latest register of the whole tree and no earlier than the earliest, so that neither the insertion
# nor the skew grows; where its loads keep their slew under a bound at SS; where no pin of a
# register or gate below it falls under the setup margin or the hold margin, or under its own slack
# before where that was lower already; where the port registers arrive no further after or before
# the mean arrival of all registers than a guard band under their furthest at the start, or than
# before the swap, since the port budgets count from that mean (in run 049 the port registers of
# rec_out_data came 1.7 ps further from it, to 19.9 ps at sign-off); where the design's worst
# slacks do not fall. Cells refused go again in later rounds, until a round takes none. Arrivals,
# slews and slacks are the worst of all corners. In run 049, with the latest register alone held,
# the earliest register came 0.3 ps earlier through such loading and the skew grew by 0.1 ps.
proc recovery_clock_walk {net} {
  set cells {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend cells [list $inst [$output getNet]]
        continue
      }
    }
    lappend sinks $iterm
  }
  return [list $cells $sinks]
}

# Every tree cell with the clock pins and the other pins of the registers and macros below it, and
# the enables of the clock gates below it and of itself.
set clock_tree {}
set clock_gates {}
set clock_sinks_all {}
set register_arrival {}
set port_register_pins {}
set frontier [list [list "" [[$block findBTerm core_clk] getNet]]]
set parents {}
while {[llength $frontier]} {
  set further {}
  foreach entry $frontier {
    lassign $entry above net
    lassign [recovery_clock_walk $net] cells sinks
    foreach cell $cells {
      lassign $cell inst output
      dict set parents [$inst getName] $above
      lappend further [list [$inst getName] $output]
      # A clock gate's enable is checked against its own clock, which every cell above it moves.
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set enables {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [[$other getMTerm] getName] ne "CLK" && [$other getNet] ne "NULL"} {
            lappend enables [recovery_pin $other]
          }
        }
        for {set name [$inst getName]} {$name ne ""} {set name [dict get $parents $name]} {
          dict lappend clock_gates $name {*}$enables
        }
      }
    }
    foreach iterm $sinks {
      set pin [recovery_pin $iterm]
      lappend clock_sinks_all $pin
      set sink_inst [$iterm getInst]
      if {[regexp {^(DFF|SDF|DHL|DLL)} [[$sink_inst getMaster] getName]]} {
        dict set register_arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
        if {[dict exists $port_registers [$sink_inst getName]]} {
          lappend port_register_pins [get_full_name $pin]
        }
      }
      set watched {}
      foreach other [[$iterm getInst] getITerms] {
        if {$other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} continue
        if {[$other isInputSignal] || [$other isOutputSignal]} {
          lappend watched [recovery_pin $other]
        }
      }
      for {set name $above} {$name ne ""} {set name [dict get $parents $name]} {
        dict lappend clock_tree $name [list $pin $watched]
      }
    }
  }
  set frontier $further
}

# The earliest and the latest arrival among clock pins. The registers' arrivals are kept up to date
# for their mean, and the changes are noted so that a swap taken back can restore them.
proc recovery_arrivals {pins} {
  set ::arrival_changes {}
  set earliest 1e30
  set latest -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      flow_fail "clock pin [get_full_name $pin] has no arrival"
    }
    set name [get_full_name $pin]
    if {[dict exists $::register_arrival $name]} {
      set before [dict get $::register_arrival $name]
      if {$arrival != $before} {
        lappend ::arrival_changes $name $before
        set ::register_sum [expr {$::register_sum + $arrival - $before}]
        dict set ::register_arrival $name $arrival
      }
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

proc recovery_arrivals_restore {} {
  foreach {name before} $::arrival_changes {
    set ::register_sum [expr {$::register_sum + $before - [dict get $::register_arrival $name]}]
    dict set ::register_arrival $name $before
  }
  set ::arrival_changes {}
}

# How far the port registers arrive after and before the mean arrival of all registers, which the
# port budgets count from.
proc recovery_port_sides {} {
  set mean [expr {$::register_sum / [dict size $::register_arrival]}]
  set late -1e30
  set early -1e30
  foreach name $::port_register_pins {
    set arrival [dict get $::register_arrival $name]
    set late [expr {max($late, $arrival - $mean)}]
    set early [expr {max($early, $mean - $arrival)}]
  }
  return [list $late $early]
}

set clock_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set register_sum 0.0
dict for {name arrival} $register_arrival {
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    flow_fail "register clock pin $name has no arrival"
  }
  set register_sum [expr {$register_sum + $arrival}]
}
if {[llength $port_register_pins] != [dict size $port_registers]} {
  flow_fail "[dict size $port_registers] port registers, but [llength $port_register_pins] of them found below the clock tree"
}
lassign [recovery_arrivals $clock_sinks_all] clock_earliest clock_latest
lassign [recovery_port_sides] port_late_start port_early_start
set port_late_bound [expr {$port_late_start - $::env(RECOVERY_PORT_GUARD_PS) / $clock_ps}]
set port_early_bound [expr {$port_early_start - $::env(RECOVERY_PORT_GUARD_PS) / $clock_ps}]
set clock_bound [expr {$clock_latest - $::env(RECOVERY_CLOCK_GUARD_PS) / $clock_ps}]
set clock_candidates {}
dict for {name below} $clock_tree {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
  if {$twin eq "NULL" || ![recovery_same_outline $master $twin]} continue
  lappend clock_candidates [list [llength $below] $inst $twin $below]
}
# A tree cell's input also loads the cell above it, which moves the registers beside it by a few
# tenths of a picosecond, so the design's worst slacks are held as well.
set clock_setup_start [worst_slack -max]
set clock_hold_start [worst_slack -min]
# A swap refused for the arrivals or the port registers may pass once others have moved the mean, so
# the refused cells are tried again, in rounds, until a round takes none.
set clock_swapped 0
set clock_rounds 0
set remaining [lsort -integer -index 0 $clock_candidates]
while {[llength $remaining]} {
  incr clock_rounds
  set clock_refused {}
  set refused_entries {}
  set round_swapped 0
  foreach entry $remaining {
    lassign $entry count inst twin below
    set watched [expr {[dict exists $clock_gates [$inst getName]] ? [dict get $clock_gates [$inst getName]] : {}}]
    foreach sink $below {
      lappend watched {*}[lindex $sink 1]
    }
    # The twin's input loads the cell above, so every register below that cell moves.
    set above [dict get $parents [$inst getName]]
    set pins [expr {$above eq "" ? $clock_sinks_all : [lmap sink [dict get $clock_tree $above] {lindex $sink 0}]}]
    set setup_before [recovery_worst $watched slack_max]
    set hold_before [recovery_worst $watched slack_min]
    lassign [recovery_port_sides] late_before early_before
    set master [$inst getMaster]
    $inst swapMaster $twin
    set output [$inst findITerm [expr {[string match ICG* [$twin getName]] ? "GCLK" : "Y"}]]
    set slowest 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property [recovery_pin $load] $property]
        if {[string is double -strict $slew]} {
          set slowest [expr {max($slowest, $slew * $clock_ps)}]
        }
      }
    }
    set reason ""
    lassign [recovery_arrivals $pins] earliest latest
    if {$latest > $clock_bound || $earliest < $clock_earliest} {
      set reason arrival
    } elseif {[lindex [set sides [recovery_port_sides]] 0] > max($port_late_bound, $late_before)
        || [lindex $sides 1] > max($port_early_bound, $early_before)} {
      set reason "port registers"
    } elseif {$slowest > $::env(RECOVERY_CLOCK_SLEW_PS)} {
      set reason slew
    } elseif {[recovery_worst $watched slack_max] < min($setup_before, $setup_margin)
        || [recovery_worst $watched slack_min] < min($hold_before, $hold_margin)} {
      set reason "slack below"
    } elseif {[worst_slack -max] < $clock_setup_start || [worst_slack -min] < min($clock_hold_start, $hold_margin)} {
      set reason "worst slack"
    }
    if {$reason ne ""} {
      $inst swapMaster $master
      recovery_arrivals_restore
      dict incr clock_refused $reason
      lappend refused_entries $entry
    } else {
      incr round_swapped
    }
  }
  incr clock_swapped $round_swapped
  set remaining $refused_entries
  if {$round_swapped == 0} break
}
set refusals [join [lmap {reason count} $clock_refused {set reason "$count by $reason"}] ", "]
set line "Clock: $clock_swapped of [llength $clock_candidates] SLVT tree cells to LVT in $clock_rounds rounds, registers from\
  [format %.1f [expr {$clock_earliest * $clock_ps}]] to [format %.1f [expr {$clock_bound * $clock_ps}]] ps;\
  taken back: [expr {$refusals eq "" ? "none" : $refusals}]"
puts "Recovery: $line"
puts $summary $line
lassign [recovery_port_sides] port_late port_early
set line [format "Port registers: %.1f ps after and %.1f ps before the mean arrival, %.1f and %.1f at the start" \
  [expr {$port_late * $clock_ps}] [expr {$port_early * $clock_ps}] [expr {$port_late_start * $clock_ps}] \
  [expr {$port_early_start * $clock_ps}]]
puts "Recovery: $line"
puts $summary $line
recovery_figures "after tree"

set swapped {}
foreach {from to label} {SL L "SLVT cells to LVT" L R "LVT cells to RVT"} {
  set ranked [recovery_ranked $from $to]
  set done 0
  set refused 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry slack inst twin
    if {$slack < $setup_margin} break
    set master [$inst getMaster]
    if {![recovery_same_outline $master $twin]} {
      flow_fail "[$twin getName] differs from [$master getName] in outline or pins"
    }
    set pins [recovery_watched $inst]
    set hold_before [recovery_worst $pins slack_min]
    $inst swapMaster $twin
    if {[recovery_worst $pins slack_max] < $setup_margin
        || [recovery_worst $pins slack_min] < min($hold_before, $hold_margin)
        || [recovery_load_slew $inst] > $::env(RECOVERY_MAX_SLEW_PS)} {
      $inst swapMaster $master
      incr refused
    } else {
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] $master
      }
      incr done
    }
  }
  set line "Vt swap: $done of [llength $ranked] $label, $refused taken back"
  puts "Recovery: $line"
  puts $summary $line
}

set violators [recovery_electrical swapped]
if {$violators > $violators_before} {
  flow_fail "$violators pins over the slew or capacitance limit after the Vt swap, $violators_before before"
}
recovery_figures "after swap"

# EXTRACTION
flow_save $::env(STAGE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports.spef
read_spef $reports.spef
report_check_types -max_slew -max_capacitance -violators > $reports.electrical.rpt

# CHECKS
# On the new extraction, setup and hold must each keep their margin or their value before, at every
# corner, within the settling of a new extraction: on run 043 the worst setup path, with no cell of
# its own swapped, moved from 1.3 to 1.2 ps.
recovery_figures after
recovery_vt_mix $reports.def
close $summary
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < min($setup_before_stage - $::env(RECOVERY_SETTLING_PS), $setup_margin)} {
  flow_fail "setup slack [format %.1f $setup] ps after recovery"
}
if {$hold < min($hold_before_stage - $::env(RECOVERY_SETTLING_PS), $hold_margin)} {
  flow_fail "hold slack [format %.1f $hold] ps after recovery, [format %.1f $hold_before_stage] ps before"
}
set file [open $reports.electrical.rpt]
set violators [regexp -all -line {VIOLATED} [read $file]]
close $file
if {$violators > $violators_before} {
  flow_fail "$violators pins over the slew or capacitance limit after extraction, $violators_before before"
}
