set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF); the SRAM views come last.
read_liberty {*}$env(LIBS_SS) {*}$env(MACRO_LIBS)
read_lef $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)
set_dont_use $env(DONT_USE)

# DESIGN
read_rtl -top $env(DESIGN) {*}$env(RTL_FILES)

# Registers keep their names and polarity, so that the netlist pairs with the RTL register by register.
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FUNC)

# Instantiated clock gates stay as written, also where an enable is constant.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist $out/$env(DESIGN).v
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
