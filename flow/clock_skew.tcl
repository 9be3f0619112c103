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

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT. In run 048 two of refs' line registers hung
# at the end of a 140 um leaf net that runs round a weight memory, at 64.9 ps in sign-off and
# 64.1 ps on the flow's extraction; the SLVT twin of the leaf buffer took off only 1.1 ps. Clock pins
# over 55 ps at TT get a buffer of their own, placed among them, on a new clock net, and the round
# routes both nets again.
set clock_slew_bound_ps 55.0
set clock_over {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew * $clock_ps <= $clock_slew_bound_ps} continue
  with_output_to_variable text { report_slews -scenes tt -digits 2 $pin }
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {![llength $values]} {
    flow_fail "no slew at TT in the report for [get_full_name $pin]: $text"
  }
  set typical [tcl::mathfunc::max {*}$values]
  if {$typical * $clock_ps > $clock_slew_bound_ps} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend clock_over $net $pin
    puts "Clock: [get_full_name $pin] at [format %.1f [expr {$typical * $clock_ps}]] ps of slew at TT"
  }
}
set clock_block [ord::get_db_block]
dict for {net pins} $clock_over {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$clock_block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
    set x [expr {$x + [flow_um $px] / [llength $pins]}]
    set y [expr {$y + [flow_um $py] / [llength $pins]}]
  }
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
    -buffer_name clock_slew -net_name clock_slew]
  set name [get_full_name $buffer]
  [[[$clock_block findInst $name] findITerm Y] getNet] setSigType CLOCK
  puts "Clock: $name drives [llength $pins] clock pins of $net from ([format %.2f $x], [format %.2f $y]) um"
}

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
