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
# SLVT cells take their LVT twin, which has the same outline and pin shapes, so no wire changes and
# the extraction stays exact. Cells go in order of their setup slack, the largest first, and a swap
# is taken back if any watched pin falls under the setup margin at any corner, or if its hold slack
# falls under both its own value before and the hold margin.
set ranked {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [recovery_kept $inst]} continue
  set twin [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
  if {$twin eq "NULL"} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [recovery_pin $iterm]
    }
  }
  lappend ranked [list [recovery_worst $outputs slack_max] $inst $twin]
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

set swapped {}
set swap_refused 0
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
    incr swap_refused
  } else {
    dict set swapped [$inst getName] $master
  }
}

set violators [recovery_electrical swapped]
if {$violators > $violators_before} {
  flow_fail "$violators pins over the slew or capacitance limit after the Vt swap, $violators_before before"
}
set line "Vt swap: [dict size $swapped] of [llength $ranked] SLVT cells to LVT, $swap_refused taken back"
puts "Recovery: $line"
puts $summary $line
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
