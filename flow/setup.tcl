source flow/lib.tcl

# LIBRARIES
# Every corner reads the SRAM views too, which exist at the typical corner only. Parasitics and
# views for integration are written from a session of one corner.
set corners {ss tt ff}
if {[info exists ::env(SESSION_CORNER)]} {
  set corners $::env(SESSION_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $library
  }
}

# DESIGN
if {[file extension $::env(PREVIOUS)] eq ".odb"} {
  read_db $::env(PREVIOUS)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(PREVIOUS)
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]

# CONSTRAINTS
# The flow leaves scan_en free, so that shift paths are timed and repaired too, but each view holds
# it as its mode does. Behind a clock tree the port budgets count from the tree's mean arrival.
set ::flow_scan_free [expr {![info exists ::env(VIEW_MODE)]}]
set sdc $::env(SDC_FUNC)
if {[odb::dbIntProperty_find $block flow_clock_tree] ne "NULL"} {
  set ::clock_tree_built 1
}

# A view is timed without the input drivers, which name the slow library and would count into every
# arc of the timing model. Their lines are kept apart for the parent's copy of the constraints.
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
  set source [open $::env(SDC_[string toupper $view_mode])]
  file mkdir $::env(LAYOUT_DIR)
  set sdc $::env(LAYOUT_DIR)/views_${view_mode}_without_drivers.sdc
  set copy [open $sdc w]
  set drivers [open $::env(LAYOUT_DIR)/views_${view_mode}_drivers.sdc w]
  foreach line [split [read $source] \n] {
    puts [expr {[string match set_driving_cell* $line] ? $drivers : $copy}] $line
  }
  close $source
  close $copy
  close $drivers
}
flow_read_sdc $sdc

# Sign-off holds scan_en constant in both modes, so its own paths need no setup repair here.
if {$::flow_scan_free} {
  set_false_path -setup -from [get_ports scan_en]
}

# REPAIR SETTINGS
if {[info exists ::env(TOOL_REPAIR_SETTINGS)] && $::env(TOOL_REPAIR_SETTINGS) ne ""} {
  source $::env(TOOL_REPAIR_SETTINGS)
}

# WIRES
source $::env(RC_SCRIPT)
if {[llength [$block getTrackGrids]]} {
  flow_routing_layers
}
set_dont_use $::env(DONT_USE)
