# Drivers of the pins that the stage before left over the slew limit take the strongest buffer,
# inverter or scan flop of their flavor. Three rounds of routed repair left four such pins in run 036: each round
# added a buffer, and the router led the new wires round the crowded gcells east of the line macros
# again, up to 200 um for a 27 um span.
set report [file rootname $::env(PREVIOUS)].electrical.rpt
if {![file exists $report]} {
  flow_fail "no electrical report $report from the stage before"
}
set file [open $report]
set lines [split [read $file] \n]
close $file

set strongest {BUF BUFx16f INV INVx13 SDFH SDFHx3}
set swapped {}
foreach line $lines {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line whole inst_name pin_name]} {
    flow_fail "unread line in $report: $line"
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    flow_fail "no instance $inst_name from $report"
  }
  set iterm [$inst findITerm $pin_name]
  set driver [expr {[$iterm isOutputSignal] ? $inst : ""}]
  if {$driver eq ""} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
  }
  if {$driver eq "" || [dict exists $swapped [$driver getName]]} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUF|INV|SDFH)x[0-9a-z]+_ASAP7_75t_(L|R|SL)$} $master whole kind flavor]} {
    flow_fail "pin $inst_name/$pin_name over the slew limit is driven by $master, not a buffer, inverter or scan flop"
  }
  set stronger [[ord::get_db] findMaster [dict get $strongest $kind]_ASAP7_75t_$flavor]
  $driver swapMaster $stronger
  dict set swapped [$driver getName] $master
  puts "Slew: [$driver getName] from $master to [$stronger getName] for $inst_name/$pin_name"
}
puts "Slew: [dict size $swapped] drivers made stronger"

# The same rounds keep the clock skew of the routed tree under its bound.
source flow/clock_skew.tcl
