source flow/setup.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops. Their
# clock pins come off their nets before the tree is built and go onto the register tree after it.
set macro_clocks {}
foreach macro [flow_macros] {
  set iterm [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# CLOCK GATE FLAVOR
# The RTL instantiates its clock gates in the flops' flavor. They take the tree's faster flavor here,
# since each gate is a level of the tree.
lassign [split $::env(CLOCK_GATE_CELL) :] gate_from gate_to
set gate_master [[ord::get_db] findMaster $gate_to]
if {$gate_master eq "NULL"} {
  flow_fail "no cell $gate_to for the clock gates"
}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_from} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
if {$swapped == 0} {
  flow_fail "no clock gate $gate_from to swap"
}
puts "Clock gates: $swapped of $gate_from now $gate_to"

# TREE
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
  {*}$::env(TOOL_CTS_OPTIONS)

# Each SRAM gets a clock buffer of its own (the smallest clock buffer), placed just outside its halo
# beside its clock pin, so that the leaf's wire to the SRAM is short and the leaf's load stays small.
# Hung straight on a leaf, the SRAMs of run 013 were clocked from 258 to 357 ps at SS, over the
# insertion limit and 98 ps of skew. The buffer's input tries the leaves of the SRAM's own clock's
# tree nearest to the pin and keeps the one that clocks the SRAM nearest to the mean arrival of the
# registers. The nearest leaf alone often lies on a short ungated branch, which clocked an SRAM over
# 100 ps ahead of the gated registers, and a leaf further off adds its wire.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::env(CLOCK_BUFFERS)} {
          lappend further [[$inst findITerm Y] getNet]
        } else {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set nets $further
  }
  return $leaves
}

proc pin_arrival {iterm} {
  estimate_parasitics -placement
  set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    return $arrival
  }
  return ""
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set leaf_choices 8

set buffer_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) 0]]
if {$buffer_master eq "NULL"} {
  flow_fail "no cell [lindex $::env(CLOCK_BUFFERS) 0] for the SRAM clock buffers"
}
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set halo [flow_dbu $::env(MACRO_HALO_UM)]

foreach {iterm net} $macro_clocks {
  set macro [$iterm getInst]
  set name [$macro getName]
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }
  set buffer_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  set input [$buffer findITerm A]

  set near {}
  foreach leaf [clock_leaves $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found leaf_x leaf_y
      lappend near [list [expr {abs($leaf_x - $buffer_x) + abs($leaf_y - $buffer_y)}] $leaf]
    }
  }
  set best ""
  set best_gap inf
  foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$leaf_choices - 1}]] {
    lassign $entry distance leaf
    $input connect $leaf
    set arrival [pin_arrival $iterm]
    $input disconnect
    if {$arrival eq ""} continue
    set gap [expr {abs($arrival - $mean_arrival)}]
    if {$gap < $best_gap} {
      set best $leaf
      set best_gap $gap
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no leaf near $name gives its clock pin an arrival"
  }
  $input connect $best
  puts "Clock: $name buffered from [$best getName], [format %.1f [flow_um $best_distance]] um from its driver, [format %.1f $best_gap] ps from the mean arrival"
}

# LVT CLOCK CELLS
# The tree is built from SLVT cells so that its latest register meets the insertion limit, but most
# branches arrive well before that one. A buffer or gate takes its LVT twin, and a gate the smallest
# one, where the registers below it still arrive a guard band before the latest register, and
# before a bound under the insertion limit, and the slew at its loads stays under a bound. SLVT cells leak ten times as much as LVT ones, and the tree
# was 0.12 mW of leakage in every load (run 040). Smaller subtrees go first, so that leaves near the
# tree's edges take the room before the buffers above them.
set clock_masters {}
foreach name [concat $::env(CLOCK_BUFFERS) $gate_to] {
  dict set clock_masters $name 1
}

proc clock_sinks {inst clock_masters} {
  set pins {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cell [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$cell findITerm $output] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $clock_masters [[$load getMaster] getName]]} {
        lappend cells $load
      } else {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc slowest_slew {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set slowest 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew]} {
        set slowest [expr {max($slowest, $slew)}]
      }
    }
  }
  return $slowest
}

estimate_parasitics -placement
set latest [latest_arrival [all_registers -clock_pins]]
set limit [expr {min($latest - $::env(CLOCK_LVT_GUARD_PS), $::env(CLOCK_LVT_LATEST_PS))}]
set candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $clock_masters [[$inst getMaster] getName]]} continue
  set sinks [clock_sinks $inst $clock_masters]
  if {[llength $sinks]} {
    lappend candidates [list [llength $sinks] $inst $sinks]
  }
}

set swapped 0
foreach entry [lsort -integer -index 0 $candidates] {
  lassign $entry count inst sinks
  set from [$inst getMaster]
  set twins [list [regsub {_SL$} [$from getName] _L]]
  if {[string match ICG* [$from getName]]} {
    set twins [list [regsub {^ICGx\d+_(.*)_SL$} [$from getName] {ICGx1_\1_L}] {*}$twins]
  }
  foreach twin $twins {
    set to [[ord::get_db] findMaster $twin]
    if {$to eq "NULL"} continue
    $inst swapMaster $to
    if {[latest_arrival $sinks] <= $limit && [slowest_slew $inst] <= $::env(CLOCK_LVT_SLEW_PS)} {
      incr swapped
      break
    }
    $inst swapMaster $from
  }
}
puts "Clock: $swapped of [llength $candidates] tree cells now LVT, registers up to [format %.1f $limit] ps"

global_connect
odb::dbIntProperty_create $block flow_clock_tree 1

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
flow_read_sdc $sdc
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# TIMING REPAIR
flow_repair_timing -hold -hold_margin $::env(HOLD_MARGIN_CTS_PS)
flow_repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/$::env(STAGE).timing.rpt
report_clock_skew -scenes ss -digits 1 > $report
report_clock_skew -scenes ff -digits 1 >> $report
report_clock_latency -scenes ss -digits 1 >> $report
report_clock_latency -scenes ff -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -scenes ss -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -scenes ff -digits 1 >> $report

flow_check_macros
flow_check_supplies
flow_check_constrained
flow_save $::env(STAGE)
