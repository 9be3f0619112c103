# CELLS WITH TWO OUTPUTS ON PORT PATHS
# The timing model of the hand-off views leaves out the arcs from one output of a cell to another,
# which the layout's own timer and sign-off count: the full adder's CON to SN. On run 048's layout
# the worst path from cmd_in_valid ran from the adder's input through CON into SN, and the Liberty's
# setup arc came out 7.8 ps under the routed design's; with the CON to SN arcs of that adder
# disabled, the timer gave the Liberty's figure to 0.03 ps. So every cell with such arcs that lies
# between a port and the registers takes gates of one output each, with the same functions:
#   full adder  CON = !MAJ(A, B, CI)       SN = !(A ^ B ^ CI)
#   half adder  CON = !(A & B)             SN = !(A ^ B)
# Each new gate takes the threshold flavor of the cell it replaces and its place; detailed placement
# and the round's routing then fit them in. Any other cell with more than one output on a port path
# stops the stage, since its arcs have not been looked at.

set block [ord::get_db_block]

proc port_cells_sequential {inst} {
  expr {[$inst isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

proc port_cells_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  return $outputs
}

# The cells between the ports and the registers: forward from each input, backward from each output.
proc port_cells_cone {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
      set further {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set name [$inst getName]
          if {[dict exists $seen $name] || [port_cells_sequential $inst]} continue
          dict set seen $name 1
          if {[llength [port_cells_outputs $inst]] > 1} {
            dict set found $name [list $inst [$bterm getName]]
          }
          foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend further $next
            }
          }
        }
      }
      set nets $further
    }
  }
  return $found
}

proc port_cells_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no cell $name for the port path gates"
  }
  return $master
}

proc port_cells_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# A gate placed where the replaced cell stood, its pins joined to the nets given; NULL leaves a pin
# open.
proc port_cells_gate {block master name location connections} {
  set gate [odb::dbInst_create $block $master $name]
  if {$gate eq "NULL"} {
    flow_fail "could not create $name"
  }
  lassign $location x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$gate findITerm $pin] connect $net
    }
  }
  return $gate
}

set replaced 0
dict for {name entry} [port_cells_cone $block] {
  lassign $entry inst port
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(FAx1|HAxp5)_ASAP7_75t_(\w+)$} $master_name whole kind vt]} {
    flow_fail "$name ($master_name) has more than one output on the path of port $port, and no split is known for it"
  }
  set location [$inst getLocation]
  set a [port_cells_net $inst A]
  set b [port_cells_net $inst B]
  set con [port_cells_net $inst CON]
  set sn [port_cells_net $inst SN]
  if {$kind eq "FAx1"} {
    set ci [port_cells_net $inst CI]
  }
  odb::dbInst_destroy $inst
  set cell [lmap base {MAJx2 INVx1 XOR2x1 XNOR2x1 NAND2x1} {port_cells_master ${base}_ASAP7_75t_$vt}]
  lassign $cell maj inv xor xnor nand
  if {$kind eq "FAx1"} {
    if {$con ne "NULL"} {
      set majority [odb::dbNet_create $block ${name}_majority]
      port_cells_gate $block $maj ${name}_maj $location [list A $a B $b C $ci Y $majority]
      port_cells_gate $block $inv ${name}_con $location [list A $majority Y $con]
    }
    if {$sn ne "NULL"} {
      set half [odb::dbNet_create $block ${name}_half]
      port_cells_gate $block $xor ${name}_xor $location [list A $a B $b Y $half]
      port_cells_gate $block $xnor ${name}_sn $location [list A $half B $ci Y $sn]
    }
  } else {
    if {$con ne "NULL"} {
      port_cells_gate $block $nand ${name}_con $location [list A $a B $b Y $con]
    }
    if {$sn ne "NULL"} {
      port_cells_gate $block $xnor ${name}_sn $location [list A $a B $b Y $sn]
    }
  }
  puts "Ports: $name ($master_name) on the path of $port split into gates of one output"
  incr replaced
}
puts "Ports: $replaced cells with two outputs split on port paths"
