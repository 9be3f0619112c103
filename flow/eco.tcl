source flow/setup.tcl

# One round of edits on the routed database. The file that ECO_EDITS names makes the edits with
# database or repair commands, and lists in eco_nets every net whose pins it changed or moved.
set eco_nets {}
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# LEGALIZATION
# Cells that the round did not touch are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $::env(LAYOUT_DIR)/$::env(STAGE).drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
flow_check_supplies
flow_save $::env(STAGE)
