# Top floorplan: sectors stacked north to south on the west, the matcher's strip east, SRAMs in the south band

set sectors [dict create]
set snapshots {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name == "bbv_sector" && [regexp {u_sector([0-9])} [$inst getName] -> index] } {
    dict set sectors $index $inst
  } elseif { [string match RM_IHPSG13_1P_256x64* $master_name] } {
    lappend snapshots $inst
  }
}
set snapshots [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $snapshots]
if { [dict size $sectors] != 4 || [llength $snapshots] != 2 } {
  error "expected u_sector0 to u_sector3 and two snapshot SRAMs, found [dict keys $sectors] and [llength $snapshots]"
}

set sector_master [[dict get $sectors 0] getMaster]
set sector_width [expr { double([$sector_master getWidth]) / $dbu }]
set sector_height [expr { double([$sector_master getHeight]) / $dbu }]
set snapshot_width [expr { double([[[lindex $snapshots 0] getMaster] getWidth]) / $dbu }]
set snapshot_height [expr { double([[[lindex $snapshots 0] getMaster] getHeight]) / $dbu }]
set halo $::env(MACRO_HALO)
set channel $::env(CHANNEL_WIDTH)
set margin_x 4.8
set margin_y 3.78

# Height from the stack: a channel north of sector 0 and south of sector 3
# for the wrap route, channels between the sectors, and the south band with
# the snapshot SRAMs and about 100 um of rows above their pins for the
# logger, the register port and the MBIST sequencer.
set south_band [expr { ceil(($snapshot_height + $halo + 100.0) / 3.78) * 3.78 }]
set die_height [expr { $south_band + 5 * $channel + 4 * $sector_height }]
set die_height [expr { ceil($die_height / 0.42) * 0.42 }]
set core_height [expr { $die_height - 2 * $margin_y }]

# Width from the top's own cells: the east strip grows until the rows, the
# core less the sectors, the SRAMs and their halos, hold the cells at the
# starting utilization. The south edge must also hold both SRAMs and, west of
# them, the south pins at one pin every three Metal4 tracks.
set blocked_area [expr { 4 * ($sector_width + 2 * $halo) * ($sector_height + 2 * $halo) \
  + 2 * ($snapshot_width + 2 * $halo) * ($snapshot_height + $halo) }]
set core_width [expr { ($cell_area / $::env(START_UTILIZATION) + $blocked_area) / $core_height }]
set south_pins 0
foreach name [port_names *] {
  if { ![regexp {^(link[0-3]_|veto_|summary_|clk$|rst_n$)} $name] } {
    incr south_pins
  }
}
set south_width [expr { 2 * $snapshot_width + 3 * $halo + $south_pins * 1.44 + 20.0 }]
set die_width [expr { max($core_width, $south_width) + 2 * $margin_x }]
set die_width [expr { ceil($die_width / 0.48) * 0.48 }]
puts [format "Top die %.2f x %.2f um, east strip %.1f um, height over width %.2f" \
  $die_width $die_height [expr { $die_width - $channel - $sector_width }] [expr { $die_height / $die_width }]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]
source $::env(DESIGN_DIR)/../scripts/tracks.tcl
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]

# Sectors, sector 0 at the north, each one channel below the last
for { set index 0 } { $index < 4 } { incr index } {
  set y [expr { $die_height - ($index + 1) * ($channel + $sector_height) }]
  place_macro -macro_name [[dict get $sectors $index] getName] -location [list $channel $y] -orientation R0
  [dict get $sectors $index] setPlacementStatus FIRM
}

# Snapshot SRAMs mirrored on the south edge, pins facing north, at the east
# end of the band below the matcher's strip. place_macro moves a macro by up to
# a track to line its pins up, so the east one keeps 1 um from the core edge.
set x [expr { floor(($core_ux - $snapshot_width - 1.0) / 0.48) * 0.48 }]
foreach snapshot [lreverse $snapshots] {
  place_macro -macro_name [$snapshot getName] -location [list $x $core_ly] -orientation MX
  $snapshot setPlacementStatus FIRM
  set x [expr { floor(($x - 2 * $halo - $snapshot_width) / 0.48) * 0.48 }]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages over the west margin and the channels around the sectors.
# Global placement otherwise spreads the matcher's logic into them, up to
# 1 mm from the matcher, while repair buffers may still be legalized there.
set stack_bottom [expr { $die_height - 4 * ($channel + $sector_height) }]
set stack_east [expr { $channel + $sector_width + $halo }]
create_blockage -region [list $core_lx [expr { $stack_bottom - $channel }] $channel $die_height] -soft
for { set index 0 } { $index <= 4 } { incr index } {
  set y [expr { $die_height - $index * ($channel + $sector_height) - $channel }]
  create_blockage -region [list $channel $y $stack_east [expr { $y + $channel }]] -soft
}

foreach inst $snapshots {
  control_pin_blockage $inst $halo
}

source $::env(DESIGN_DIR)/pins.tcl
