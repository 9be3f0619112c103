read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN).def

# Signal wires, supply straps and fill would cover the cells, macros and clock tree, so they are
# left out.
save_image -width 700 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE)
