source flow/lib.tcl
read_db $::env(PREVIOUS)
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc box_of {box} {
  list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]
}

# OUTLINE AND UTILIZATION
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict [expr {abs($aspect - $::env(CORE_ASPECT)) < 0.02 * $::env(CORE_ASPECT)}] \
  "core is [format %.1f [expr {$core_x1 - $core_x0}]] x [format %.1f [expr {$core_y1 - $core_y0}]] um, aspect [format %.3f $aspect]"
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$master getType] in {CORE CORE_WELLTAP BLOCK ENDCAP_PRE ENDCAP ENDCAP_POST} || [$master isCore] || [$master isBlock]} {
    set used [expr {$used + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
}
# Scan flops, taps and repair buffers may add up to 12 points to the starting utilization.
set utilization [expr {$used / $core_area}]
verdict [expr {$utilization >= $::env(CORE_UTILIZATION) && $utilization <= $::env(CORE_UTILIZATION) + 0.12}] \
  "utilization [format %.1f [expr {100 * $utilization}]]% after scan and repair, from a start of [expr {100 * $::env(CORE_UTILIZATION)}]%"

# MACROS
set weights [flow_macros fakeram_256x64]
set lines [flow_macros fakeram_256x128]
verdict [expr {[llength $weights] == 4 && [llength $lines] == 2}] "four weight and two line buffer macros"
set columns {}
foreach macro [concat $weights $lines] {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  verdict [expr {[$macro getOrient] in {R0 MY}}] "[$macro getName] is [$macro getOrient]"
  dict set columns $x0 [expr {[dict exists $columns $x0] ? max($y1, [dict get $columns $x0]) : $y1}]
}
dict for {x top} $columns {
  verdict [expr {abs($top - $core_y1) < 0.5}] "macro column at x = $x um is flush with the north edge"
}

# Pins of a column face the channel: MY on the west side, R0 on the east side.
set centre [expr {($core_x0 + $core_x1) / 2}]
foreach group [list $weights $lines] name {weight line} {
  set west_x [tcl::mathfunc::min {*}[lmap macro $group {flow_um [[$macro getBBox] xMin]}]]
  foreach macro $group {
    set x0 [flow_um [[$macro getBBox] xMin]]
    set facing [expr {$x0 == $west_x ? "MY" : "R0"}]
    verdict [expr {[$macro getOrient] eq $facing}] "[$macro getName] faces the $name channel"
  }
}
set weight_x1 [tcl::mathfunc::max {*}[lmap macro $weights {flow_um [[$macro getBBox] xMax]}]]
set line_x0 [tcl::mathfunc::min {*}[lmap macro $lines {flow_um [[$macro getBBox] xMin]}]]
verdict [expr {$weight_x1 < $centre + 5.0 && $line_x0 > $centre - 5.0}] "weight group west and line group east of centre"

# KEEP-OUTS
# No row, and so no legal place for a cell, comes within the halo of a macro. Global placement may
# still leave cells there until legalization, so fixed cells and rows are judged.
set halo $::env(MACRO_HALO_UM)
set reach [expr {$halo - 0.001}]
set intruders 0
proc near_macro {box} {
  global weights lines reach
  lassign [box_of $box] x0 y0 x1 y1
  foreach macro [concat $weights $lines] {
    lassign [box_of [$macro getBBox]] m0 n0 m1 n1
    if {$x0 < $m1 + $reach && $x1 > $m0 - $reach && $y0 < $n1 + $reach && $y1 > $n0 - $reach} {
      return 1
    }
  }
  return 0
}
foreach row [$block getRows] {
  incr intruders [near_macro [$row getBBox]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    incr intruders [near_macro [$inst getBBox]]
  }
}
verdict [expr {$intruders == 0}] "no row or fixed cell within the $halo um macro halos ($intruders inside)"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft == [llength $weights] + [llength $lines]}] "$soft hold buffer strips beside the macro pins"

# MIP CHANNEL DENSITY
# The channel runs between the two weight columns over their height.
set west_column [lmap macro $weights {expr {[$macro getOrient] eq "MY" ? $macro : [continue]}}]
set east_column [lmap macro $weights {expr {[$macro getOrient] eq "R0" ? $macro : [continue]}}]
set channel_x0 [expr {[tcl::mathfunc::max {*}[lmap macro $west_column {flow_um [[$macro getBBox] xMax]}]] + $halo}]
set channel_x1 [expr {[tcl::mathfunc::min {*}[lmap macro $east_column {flow_um [[$macro getBBox] xMin]}]] - $halo}]
set channel_y0 [tcl::mathfunc::min {*}[lmap macro $weights {flow_um [[$macro getBBox] yMin]}]]
set channel_y1 [expr {min($core_y1, [tcl::mathfunc::max {*}[lmap macro $weights {flow_um [[$macro getBBox] yMax]}]])}]
set channel_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x > $channel_x0 && $x < $channel_x1 && $y > $channel_y0 && $y < $channel_y1} {
    set channel_cells [expr {$channel_cells + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set channel_density [expr {$channel_cells / (($channel_x1 - $channel_x0) * ($channel_y1 - $channel_y0))}]
verdict [expr {$channel_density < $::env(CHANNEL_DENSITY_LIMIT)}] \
  "MIP channel [format %.1f [expr {$channel_x1 - $channel_x0}]] um wide at [format %.1f [expr {100 * $channel_density}]]% cell density"

# PINS
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_of $box] x0 y0 x1 y1
  set layer [[$box getTechLayer] getRoutingLevel]
  switch -glob -- $name {
    cmd_in_* - res_in_* { set on_edge [expr {$x0 <= $die_x0 + 0.01}] }
    rec_out_* { set on_edge [expr {$x1 >= $die_x1 - 0.01}] }
    core_clk - rst_n - scan_* { set on_edge [expr {$y0 <= $die_y0 + 0.01}] }
    VDD - VSS { set on_edge 1 }
    default { set on_edge 0 }
  }
  if {!$on_edge} {
    lappend misplaced $name
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer != 9} {
      lappend high $name
    }
  } elseif {$layer > 7} {
    lappend high $name
  }
}
verdict [expr {![llength $misplaced]}] "every pin on its edge [lrange $misplaced 0 5]"
verdict [expr {![llength $high]}] "signal pins at or under M7, supply pins on M9 [lrange $high 0 5]"

# ROUTING LAYERS
lassign [split $::env(SIGNAL_LAYERS) -] low top
verdict [expr {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] <= 7}] "signal routing $::env(SIGNAL_LAYERS) stays within M1-M7"
set wired {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      lappend wired [$net getName]
      break
    }
  }
}
verdict [expr {![llength $wired]}] "no signal wire above M7 [lrange $wired 0 5]"

# SCAN CHAINS
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {![llength $plain_flops]}] "every flop is a scan flop [lrange $plain_flops 0 5]"

# A chain is followed from its input port through SI and QN to its output port. Between two flops
# it may pass buffers and inverters that repair has put in.
proc next_on_chain {block net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {[$block findBTerm "scan_out\[$chain\]"] in [$net getBTerms]} {
        return [list end {}]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst [[$inst findITerm QN] getNet]]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return [list {} {}]
}

set visited {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    lassign [next_on_chain $block $net $chain] flop net
    if {$flop eq "end"} {
      set ended 1
      break
    }
    if {$flop eq ""} break
    dict incr visited [$flop getName]
    incr length
  }
  if {!$ended} {
    lappend broken $chain
  }
  lappend lengths $length
}
verdict [expr {![llength $broken]}] "$::env(SCAN_CHAINS) chains from scan_in to scan_out (broken: $broken)"
set repeated [llength [lmap {name count} $visited {expr {$count > 1 ? $name : [continue]}}]]
verdict [expr {[dict size $visited] == [llength $scan_flops] && !$repeated}] \
  "[dict size $visited] of [llength $scan_flops] scan flops on the chains, $repeated on more than one"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths"

# SCAN ENABLE TREE
# The enable reaches every scan-enable pin of the flops and clock gates through a tree of buffers,
# none of whose nets drives more than the fanout limit. Repair may have added buffers and inverters
# of any kind, clock inverters among them (run 029), so the tree is traced through every cell with a
# single input.
set tree_nets [flow_scan_enable_nets]
set reached 0
set widest 0
set over {}
foreach net $tree_nets {
  set enables 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  if {!$enables} continue
  incr reached $enables
  set pins [llength [$net getITerms]]
  set widest [expr {max($widest, $pins)}]
  if {$pins > $::env(MAX_FANOUT) + 1} {
    lappend over "[$net getName]:$pins"
  }
}
set enable_pins 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL"} {
    incr enable_pins
  }
}
verdict [expr {$reached == $enable_pins}] "$reached of $enable_pins scan-enable pins on the scan_en tree"
verdict [expr {![llength $over]}] \
  "scan enable nets drive at most $widest pins, limit [expr {$::env(MAX_FANOUT) + 1}] ([llength $over] over: [lrange $over 0 9])"

puts "$failures failed"
if {$failures} {
  exit 1
}
