source flow/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 for the cells, and a coarse mesh on M8 and M9, which carry
# nothing else. The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The stack from M5 to M8 is dropped wherever the crossing of an M5 strap with an M8 strap comes
# within spacing of an M6 strap. At a 20 um pitch that left VSS with no stack above y = 124 um (run
# 034). The M8 pitch is therefore four M6 pitches, and the offset puts both nets' M8 straps clear of
# the M6 straps. An offset 0.4 um lower or higher loses every stack of one net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 runs across the M5 straps, since M6 and M8 are both horizontal. The default via arrays above
# M6 break the cut spacing rules of the kit, so the pitches are set by hand: 0.078 um up to V7 and
# 0.114 um on V8.
# The stack from M5 to M8 leaves an M6 pad as tall as its via array, and M6 may be at most 0.64 um
# across (M6.W.2). Eight rows of cuts keep the pad at 0.60 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supplies are M4 stripes, reached from the M5 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [lrepeat 4 $::env(MACRO_HALO_UM)]
add_pdn_connect -grid sram -layers {M4 M5}

# A via that does not fit is left out with no more than a line in the report, and the grid can still
# be whole, so any such line stops the stage.
set failed_vias $::env(LAYOUT_DIR)/$::env(STAGE).failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias] && [file size $failed_vias] > 0} {
  flow_fail "the grid lost vias, see $failed_vias"
}
flow_check_supplies
flow_save $::env(STAGE)
