# CLOCK SKEW ON ROUTED WIRES
# The tree stage gives tree cells their LVT twin on placement estimates, keeping the registers below
# them under a bound. Routed wires can make such a branch far slower than its estimate: in run 048 a
# branch of refs' stage registers was at most 293.1 ps on estimates and 336.3 ps routed at SS,
# 81.4 ps after the earliest register, over the specification's skew limit of 80 ps.
# Here, on the extraction of the round before, the latest register's path takes the SLVT twin of
# its LVT tree cells, the one nearest the register first, until every register arrives within
# 72 ps of the earliest one, which leaves 8 ps for the rounds after. Twins have the same outline
# and pins, so no wire changes; the round's own repair then mends the setup and hold paths that the
# earlier clock moved.
# Arrivals are read at SS without the derates for variation, as the specification's clock check
# reads them, and the constraints are read again afterwards.

set clock_bound_ps 72.0
set clock_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
unset_timing_derate

proc clock_arrivals {} {
  set source [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
  if {![string is double -strict $source]} {
    flow_fail "the core_clk port has no clock arrival"
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      flow_fail "clock pin [get_full_name $pin] has no arrival"
    }
    lappend arrivals [list [expr {($arrival - $source) * $::clock_ps}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

# The tree cells from a register's clock pin up to the port, the nearest first.
proc clock_path_cells {pin_name} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name whole inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
    lappend cells $driver
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return $cells
}

set clock_swapped 0
while {1} {
  set arrivals [clock_arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  if {$latest - $earliest <= $clock_bound_ps} break
  set swapped_here 0
  foreach inst [clock_path_cells $latest_pin] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
    $inst swapMaster $twin
    puts "Clock: [$inst getName] from $name to [$twin getName], $latest_pin at [format %.1f $latest] ps,\
      [format %.1f [expr {$latest - $earliest}]] ps after $earliest_pin"
    incr clock_swapped
    set swapped_here 1
    break
  }
  if {!$swapped_here} {
    puts "Clock: skew [format %.1f [expr {$latest - $earliest}]] ps stays over $clock_bound_ps ps,\
      no LVT tree cell is left on the path to $latest_pin"
    break
  }
}
puts "Clock: $clock_swapped tree cells back to SLVT, registers from [format %.1f $earliest] to\
  [format %.1f $latest] ps at SS"

flow_read_sdc $sdc
if {$::flow_scan_free} {
  set_false_path -setup -from [get_ports scan_en]
}
