# Sector floorplan: banks 0 and 1 along the north edge, bank 2 and the lookup along the south

set banks [dict create]
set lookup ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_2P_256x32* $master_name] && [regexp {u_bank([0-9])} [$inst getName] -> index] } {
    dict set banks $index $inst
  } elseif { [string match RM_IHPSG13_1P_256x32* $master_name] } {
    set lookup $inst
  }
}
if { [dict size $banks] != 3 || $lookup == "" } {
  error "expected u_bank0 to u_bank2 and one lookup, found banks [dict keys $banks] and lookup '$lookup'"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]
set lookup_width [expr { double([[$lookup getMaster] getWidth]) / $dbu }]
set lookup_height [expr { double([[$lookup getMaster] getHeight]) / $dbu }]

# Core size. The macros sit flush with the north and south core edges, so a
# halo only lies on their inner sides, and two halos form the channel between
# neighbours. The width is set by the north row plus a gap at its east end for
# the edge exchange pins. The height then follows from the starting
# utilization: cell area after scan replacement over the core area less the
# macros and their halos, so
#   core_height = (cell_area / utilization + blocked_area) / core_width
# rounded up to whole rows.
set halo $::env(MACRO_HALO)
set pin_gap 50.0
set core_width [expr { 2 * $bank_width + 3 * $halo + $pin_gap }]
set core_width [expr { ceil($core_width / 0.48) * 0.48 }]
set blocked_area [expr { ($bank_width + $halo) * ($bank_height + $halo) \
  + 2 * ($bank_width + 2 * $halo) * ($bank_height + $halo) \
  + ($lookup_width + 2 * $halo) * ($lookup_height + $halo) }]
set utilization $::env(START_UTILIZATION)
set core_height [expr { ($cell_area / $utilization + $blocked_area) / $core_width }]
set core_height [expr { ceil($core_height / 3.78) * 3.78 }]
puts [format "Sector core %.2f x %.2f um, blocked by macros and halos %.0f um2" \
  $core_width $core_height $blocked_area]

# A small margin keeps pins off the rows, on the tracks' grid
set margin_x 4.8
set margin_y 3.78
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr { $margin_x + $core_width }]
set core_uy [expr { $margin_y + $core_height }]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr { $core_ux + $margin_x }] [expr { $core_uy + $margin_y }]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(DESIGN_DIR)/../scripts/tracks.tcl

# North row in R0, pins facing south into the logic band
set north_y [expr { $core_uy - $bank_height }]
place_macro -macro_name [[dict get $banks 0] getName] -location [list $core_lx $north_y] -orientation R0
place_macro -macro_name [[dict get $banks 1] getName] \
  -location [list [expr { $core_lx + $bank_width + 2 * $halo }] $north_y] -orientation R0

# South row mirrored, pins facing north. The lookup keeps the same east gap,
# which leaves bank 2 under the join of banks 0 and 1, where the window reads.
set lookup_x [expr { $core_ux - $pin_gap - $halo - $lookup_width }]
place_macro -macro_name [$lookup getName] -location [list $lookup_x $core_ly] -orientation MX
place_macro -macro_name [[dict get $banks 2] getName] \
  -location [list [expr { $lookup_x - 2 * $halo - $bank_width }] $core_ly] -orientation MX

foreach inst [concat [dict values $banks] $lookup] {
  $inst setPlacementStatus FIRM
}

# Keep-outs: no rows within a halo of a macro
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst [concat [dict values $banks] $lookup] {
  control_pin_blockage $inst $halo
}

source $::env(DESIGN_DIR)/pins.tcl
