source flow/setup.tcl

# CORE SIZE
# The core holds the measured cells and the macros at the starting utilization, 1.5 times as wide
# as high, in whole rows and sites. Once the outline is frozen (CORE_FROZEN, in sites and rows), the
# core keeps that size, and the run stops if cells and macros fill more of it than
# CORE_UTILIZATION_MAX.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [flow_um [$site getHeight]]
set site_width [flow_um [$site getWidth]]

set macro_area 0.0
foreach macro [flow_macros] {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
}
set cell_area [flow_std_cell_area]
if {[string trim $::env(CORE_FROZEN)] eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
  set rows [expr {int(ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
} else {
  lassign $::env(CORE_FROZEN) sites rows
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: utilization %.3f of the core" $utilization]
if {$utilization > $::env(CORE_UTILIZATION_MAX)} {
  flow_fail [format "cells and macros fill %.3f of the frozen core, over %.2f" $utilization $::env(CORE_UTILIZATION_MAX)]
}
puts "Floorplan: cells $cell_area um2, macros $macro_area um2, core $core_width x $core_height um"

set margin $::env(CORE_MARGIN_UM)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
flow_routing_layers

# MACROS
# The weight macros stand in two columns against the north edge, west of centre, with their pins
# facing the MIP channel between them. The line buffer macros face each other across a narrower
# channel east of centre. R0 keeps the pins on the west edge and MY on the east edge.
set core [$block getCoreArea]
set core_west [flow_um [$core xMin]]
set core_east [flow_um [$core xMax]]
set core_north [flow_um [$core yMax]]

set weights [flow_macros fakeram_256x64]
set lines [flow_macros fakeram_256x128]
if {[llength $weights] != 4 || [llength $lines] != 2} {
  flow_fail "expected four weight and two line buffer macros, found [llength $weights] and [llength $lines]"
}
set weight_width [flow_um [[[lindex $weights 0] getMaster] getWidth]]
set weight_height [flow_um [[[lindex $weights 0] getMaster] getHeight]]
set line_width [flow_um [[[lindex $lines 0] getMaster] getWidth]]
set line_height [flow_um [[[lindex $lines 0] getMaster] getHeight]]

set weight_west [expr {$core_west + $::env(ENTRY_STRIP_UM)}]
set weight_east [expr {$weight_west + $weight_width + $::env(MIP_CHANNEL_UM)}]
set line_east [expr {$core_east - $::env(RECON_STRIP_UM) - $line_width}]
set line_west [expr {$line_east - $::env(LINE_CHANNEL_UM) - $line_width}]
set group_gap [expr {$line_west - ($weight_east + $weight_width)}]
if {$group_gap < 2 * $::env(MACRO_HALO_UM)} {
  flow_fail "the macro groups need [format %.1f [expr {2 * $::env(MACRO_HALO_UM) - $group_gap}]] um more core width"
}
if {2 * $weight_height + $::env(MACRO_STACK_GAP_UM) > $core_height - 2 * $::env(MACRO_HALO_UM) || $line_height > $core_height - 2 * $::env(MACRO_HALO_UM)} {
  flow_fail "the core is too low for the macro columns"
}

# A macro sits on the site grid in x, and in y so that its pins lie on the tracks of their layer,
# at or below the height asked for.
proc place_on_tracks {inst x top orient} {
  global site_width block
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
  }
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$pin_box getTechLayer]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set y [expr {[flow_dbu $top] - [$master getHeight]}]
  set y [expr {(($y + $pin_y - $origin) / $step) * $step - $pin_y + $origin}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x [flow_um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [flow_um $y]
}

# The lower weight macro keeps a small gap to the upper one, whose lowest pin would else abut the
# lower one's obstruction.
set top [place_on_tracks [lindex $weights 0] $weight_west $core_north MY]
place_on_tracks [lindex $weights 1] $weight_east $core_north R0
set lower_top [expr {$top - $::env(MACRO_STACK_GAP_UM)}]
place_on_tracks [lindex $weights 2] $weight_west $lower_top MY
place_on_tracks [lindex $weights 3] $weight_east $lower_top R0
place_on_tracks [lindex $lines 0] $line_west $core_north MY
place_on_tracks [lindex $lines 1] $line_east $core_north R0

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

# HOLD BUFFER ROOM
# Every SRAM input needs a few hold buffers at the fast corner, right at its pins. A soft blockage
# along the pin edge keeps global placement out of that strip, and legalization may still fill it.
set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUFFER)]
set buffer_area [expr {[flow_um [$buffer_master getWidth]] * [flow_um [$buffer_master getHeight]]}]
foreach macro [concat $weights $lines] {
  set master [$macro getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set edge [flow_um [$master getHeight]]
  set strip [expr {$::env(HOLD_BUFFERS_PER_PIN) * $inputs * $buffer_area / ($edge * 0.5)}]
  set box [$macro getBBox]
  set halo [flow_dbu $::env(MACRO_HALO_UM)]
  if {[$macro getOrient] eq "R0"} {
    set x_max [expr {[$box xMin] - $halo}]
    set x_min [expr {$x_max - [flow_dbu $strip]}]
  } else {
    set x_min [expr {[$box xMax] + $halo}]
    set x_max [expr {$x_min + [flow_dbu $strip]}]
  }
  set blockage [odb::dbBlockage_create $block $x_min [expr {[$box yMin] - $halo}] $x_max [$box yMax]]
  $blockage setSoft
  puts "Hold buffer strip of [format %.2f $strip] um beside [$macro getName] for $inputs inputs"
}

# PINS
# The clock enters at the middle of the south edge, with reset and scan enable beside it. Each scan
# chain has its input and output on the south edge below the strip of flops that it will cover.
set centre [expr {[flow_um [[$block getDieArea] xMax]] / 2}]
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set pin_size [list [flow_um [$pin_layer getWidth]] [expr {4 * [flow_um [$pin_layer getWidth]]}]]

proc place_on_track {name x} {
  global track_origin track_step pin_size
  set x [flow_um [expr {$track_origin + round(([flow_dbu $x] - $track_origin) / double($track_step)) * $track_step}]]
  place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
}

place_on_track core_clk $centre
place_on_track rst_n [expr {$centre - 2.0}]
place_on_track scan_en [expr {$centre + 2.0}]
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip_west [expr {$core_west + $chain * $core_width / $chains}]
  place_on_track "scan_in\[$chain\]" [expr {$strip_west + 0.25 * $core_width / $chains}]
  place_on_track "scan_out\[$chain\]" [expr {$strip_west + 0.75 * $core_width / $chains}]
}

# Data ports lie in the south half of their edges, near the clock root and the recon strip, with
# the residuals lowest. Left free along the whole edge, the pins of run 022 moved north, the control
# units followed them away from the root, and the clock tree missed 350 ps at SS.
set_io_pin_constraint -pin_names [get_ports {res_in_*}] -region left:4-24
set_io_pin_constraint -pin_names [get_ports {cmd_in_*}] -region left:56-120
set_io_pin_constraint -pin_names [get_ports {rec_out_*}] -region right:2-116
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 2

flow_check_macros
flow_save $::env(STAGE)
