source flow/setup.tcl
estimate_parasitics -placement
set scene [sta::cmd_scene]

# One line a tree buffer or clock gate: kind, name, cell, part of the tree, the nearest gate above,
# fanout, span of its output net (um), and that net's load and wire capacitance (fF).
proc gate_above {inst} {
  while 1 {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

set out [open $::env(TREE_ESTIMATE_CELLS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"
            && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    set kind buffer
    set output [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  set above [gate_above $inst]
  if {$above eq ""} {
    set part root
    set above_name -
  } else {
    set part [expr {[gate_above $above] eq "" ? "unit" : "fine"}]
    set above_name [$above getName]
  }
  set box [$output getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  set net [get_nets [$output getName]]
  puts $out [format "%s %s %s %s %s %d %.1f %.2f %.2f" $kind [$inst getName] $master $part $above_name \
    [expr {[$output getITermCount] - 1}] $span [expr {1e15 * [$net capacitance $scene max]}] \
    [expr {1e15 * [$net wire_capacitance $scene max]}]]
}
close $out
