source flow/setup.tcl

# Each corner's views come from a session that has only that corner, since several corners in one
# session mix their clock-to-output times.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# PARASITICS
# The final stage extracted each corner in a session of its own.
file copy -force $::env(FINAL_DIR)/spef/$corner.spef $views/$::env(DESIGN)_$corner.spef
read_spef $views/$::env(DESIGN)_$corner.spef

# TIMING MODEL
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_verilog $views/$::env(DESIGN).v
  write_sdc $views/$::env(DESIGN).sdc
}
