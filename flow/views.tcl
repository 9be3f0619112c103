source flow/setup.tcl

# Each corner's views come from a session that has only that corner, since several corners in one
# session mix their clock-to-output times. Each mode gets a session of its own too, because port
# delays with a reference pin cannot be replaced once read.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

# PARASITICS
read_spef $::env(FINAL_DIR)/spef/$corner.spef
report_parasitic_annotation

# TIMING SETTINGS
# The layout tool's own settings make the model time the layout as sign-off does. They are not
# optional, so a session without them stops here.
source $::env(TOOL_VIEW_SETTINGS)

# TIMING MODEL
set library ${design}_${mode}_$corner
write_timing_model -scene $corner -library_name $library $views/$library.lib

# CONSTRAINTS FOR THE PARENT
# The parent reads the mode's constraints as the block was signed off, drivers included, with the
# port budgets' reference register written out by name. The driver lines are copied as written,
# naming the cell alone, so that the file serves every corner.
if {$corner eq "ss"} {
  write_sdc $views/${design}_$mode.sdc
  set drivers [open $::env(LAYOUT_DIR)/views_${mode}_drivers.sdc]
  set text [read $drivers]
  close $drivers
  set parent [open $views/${design}_$mode.sdc a]
  puts $parent "###############################################################################"
  puts $parent "# Port drivers"
  puts $parent "###############################################################################"
  puts -nonewline $parent $text
  close $parent
}

# LAYOUT AND NETLIST
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
