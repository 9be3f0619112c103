source flow/setup.tcl
source flow/scan.tcl

# FIRST PLACEMENT
# A quick placement without timing gives the flops their places for the scan chains.
global_placement -density $::env(PLACE_DENSITY)

# OUTPUT REGISTERS
# rec_out's registers stand in one column along the east edge, each in the row of its pin. Left
# to the placer in run 023, they spread over the north half, and the clock tree below recon's output
# gate reached 392 ps at SS against 350. They stay fixed through timing-driven placement and are
# released for legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set output_registers {}
foreach bterm [$block getBTerms] {
  if {![string match rec_out_* [$bterm getName]]} continue
  set inst ""
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[[$driver getMaster] isSequential]} {
      set inst $driver
      break
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  if {$inst eq ""} continue
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMax] - [[$inst getMaster] getWidth] - [flow_dbu 1.0]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend output_registers $inst
}
if {[llength $output_registers] < 100} {
  flow_fail "found only [llength $output_registers] registers behind the rec_out pins"
}
puts "Placement: [llength $output_registers] rec_out registers along the east edge"

# SCAN CHAINS
scan_stitch_chains $::env(SCAN_CHAINS)
set scan_enable_leaves [scan_enable_tree $::env(MAX_FANOUT) $::env(SCAN_ENABLE_BUFFER)]

# PORT BUFFERS
# Every port but the clock meets one buffer of its own, so that the integrator's driver and load
# see a single known pin.
buffer_ports -inputs -outputs
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Placement keeps the scan enable's lowest nets as built; later repair may split them for slew.
foreach net $scan_enable_leaves {
  $net setDoNotTouch 0
}
foreach inst $output_registers {
  $inst setPlacementStatus PLACED
}

# CHECKS
estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/$::env(STAGE).timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -scenes ss -digits 1 >> $report
flow_check_macros
flow_check_supplies 0
flow_check_constrained
flow_save $::env(STAGE)
