source flow/setup.tcl

# PARASITICS
# The stage before wrote its extraction beside its database. There is one set of extraction rules,
# so every corner reads the same file.
read_spef [file rootname $::env(PREVIOUS)].spef
set reports $::env(LAYOUT_DIR)/$::env(STAGE)
report_tns -digits 1 > $reports.timing.rpt
report_wns -digits 1 >> $reports.timing.rpt
report_worst_slack -min -digits 1 >> $reports.timing.rpt

# REPAIR AND ROUTING
# A file named by ECO_EDITS may edit the design by hand ahead of the first round, and the last round
# makes stronger the drivers that the rounds before left over the slew limit. The first round
# repairs hold to HOLD_MARGIN_ROUTED_PS; later rounds repair to the smaller HOLD_MARGIN_ROUNDS_PS,
# since with the full margin the second round of run 014 added about 1,800 hold buffers for a few
# picoseconds of gain.
set first [expr {$::env(STAGE) eq "6_eco"}]
set edits [expr {[info exists ::env(ECO_EDITS)] && $first ? $::env(ECO_EDITS) : ""}]
if {$::env(STAGE) in {6_4_eco 6_5_eco}} {
  set edits flow/slew_edits.tcl
} elseif {$::env(STAGE) eq "6_7_ports"} {
  set edits flow/port_cells.tcl
}
flow_repair_routed $reports.drc.rpt [expr {$first ? $::env(HOLD_MARGIN_ROUTED_PS) : $::env(HOLD_MARGIN_ROUNDS_PS)}] $edits

# LEFT VIOLATIONS
# Three calls from the routed state left one M6 short in run 047. The wires of every net in a left
# violation are taken out and routed again from their guides, twice at most.
for {set retry 1} {$retry <= 2} {incr retry} {
  set file [open $reports.drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:[^\s]+} [read $file]]]
  close $file
  if {[llength $nets] == 0} break
  foreach name $nets {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      flow_fail "net [string range $name 4 end] of $reports.drc.rpt is not in the design"
    }
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routing: [llength $nets] nets of left violations routed again"
  flow_detailed_route $reports.drc.rpt
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
flow_check_supplies

# The database is written before extraction, which drops the router's patches. The next round
# reads the extraction.
flow_save $::env(STAGE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports.spef
read_spef $reports.spef
report_check_types -max_slew -max_capacitance -violators > $reports.electrical.rpt
