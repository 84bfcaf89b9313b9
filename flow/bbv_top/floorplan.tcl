# Top floorplan: sectors stacked north to south on the west, the cluster buses down an east strip, the top's logic in a south band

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
set aspect $::env(DIE_ASPECT)
set margin_x 4.8
set margin_y 3.78

# Die size
# The die is DIE_ASPECT times as tall as it is wide, and its rows, the core
# less the sectors, the SRAMs and their halos, hold the top's cells at the
# starting utilization. With width w the core is (w - 2 mx) by (a w - 2 my),
# so the rows' area is a quadratic in w.
set blocked_area [expr { 4 * ($sector_width + 2 * $halo) * ($sector_height + 2 * $halo) \
  + 2 * ($snapshot_width + 2 * $halo) * ($snapshot_height + $halo) }]
set rows_area [expr { $cell_area / $::env(START_UTILIZATION) + $blocked_area }]
set linear [expr { 2 * $margin_y + 2 * $aspect * $margin_x }]
set constant [expr { 4 * $margin_x * $margin_y - $rows_area }]
set die_width [expr { ($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect) }]

# The stack takes a west margin, the sectors and a channel north of sector 0
# and south of sector 3 for the wrap route. East of it the strip must carry
# the cluster buses, and the south band must hold both SRAMs with rows
# above their pins. The south edge holds both SRAMs and, west of them, the
# south pins on every second Metal4 track.
set stack_height [expr { 4 * $sector_height + 5 * $channel }]
set stack_width [expr { $channel + $sector_width + $halo }]
set die_width [expr { max($die_width, $stack_width + $::env(MIN_STRIP_WIDTH) + $margin_x) }]
set die_width [expr { max($die_width, ($stack_height + $snapshot_height + $halo + 100.0) / $aspect) }]
set south_pins 0
foreach name [port_names *] {
  if { ![regexp {^(link[0-3]_|veto_|summary_|clk$|rst_n$)} $name] } {
    incr south_pins
  }
}
set die_width [expr { max($die_width, 2 * $snapshot_width + 3 * $halo + $south_pins * 0.96 + 10.0 + 2 * $margin_x) }]
set die_width [expr { ceil($die_width / 0.48) * 0.48 }]
set die_height [expr { ceil($aspect * $die_width / 0.42) * 0.42 }]
set core_height [expr { $die_height - 2 * $margin_y }]
set strip_width [expr { $die_width - $margin_x - $stack_width }]
set band_height [expr { $die_height - $stack_height }]
puts [format "Top die %.2f x %.2f um (%.3f mm2), east strip %.1f um, south band %.1f um, height over width %.3f" \
  $die_width $die_height [expr { $die_width * $die_height * 1e-6 }] $strip_width $band_height \
  [expr { $die_height / $die_width }]]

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
# end of the band under the matcher. The south pins take the edge west of
# them. place_macro moves a macro by up to a track to line its pins up, so
# the east one keeps 1 um from the core edge.
set x [expr { floor(($core_ux - $snapshot_width - 1.0) / 0.48) * 0.48 }]
foreach snapshot [lreverse $snapshots] {
  place_macro -macro_name [$snapshot getName] -location [list $x $core_ly] -orientation MX
  $snapshot setPlacementStatus FIRM
  set x [expr { floor(($x - 2 * $halo - $snapshot_width) / 0.48) * 0.48 }]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages over the west margin and the channels around the sectors.
# Global placement otherwise spreads the band's logic into them, while
# repair buffers may still be legalized there.
set stack_bottom [expr { $die_height - $stack_height }]
create_blockage -region [list $core_lx $stack_bottom $channel $die_height] -soft
for { set index 0 } { $index <= 4 } { incr index } {
  set y [expr { $die_height - $index * ($channel + $sector_height) - $channel }]
  create_blockage -region [list $channel $y [expr { $channel + $sector_width + $halo }] [expr { $y + $channel }]] -soft
}

foreach inst $snapshots {
  control_pin_blockage $inst $halo
}

# The strip is kept for the buses and their repeaters, which repair may
# still legalize there. Without this the placer pulls each cluster's input
# register towards its sector and the pair tests after it, and the matcher
# spreads 2 mm up the strip, where it meets all 800 wires that pass the
# bottom of the stack. The detailed placer takes a partial blockage as a full
# one, so the strip's blockage is soft.
set strip_x [expr { $channel + $sector_width + $halo }]
create_blockage -region [list $strip_x $stack_bottom $core_ux $die_height] -soft

# Cluster input registers
# The matcher registers each cluster on arrival in a row along the top of
# the band, sector 3's clusters farthest west and sector 0's farthest east,
# so that every bus turns west out of the strip and none crosses another.
# The pair tests of two sectors then settle between and below their
# clusters' registers, where the two buses meet. These registers are held
# for global placement, which would otherwise pull each one towards its
# sector and the pair tests after it, and released after it.
set row_height 3.78
set matcher_x [expr { $core_ux - $::env(MATCHER_WIDTH) }]
set slot_width [expr { $::env(MATCHER_WIDTH) / 16.0 }]
set anchored 0
for { set cluster 0 } { $cluster < 16 } { incr cluster } {
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^u_matcher\.cluster_data\\?\[([0-9]+)\\?\]} $name -> bit] && $bit / 30 == $cluster } {
      lappend flops $inst
    } elseif { [regexp {^u_matcher\.cluster_found\\?\[([0-9]+)\\?\]} $name -> bit] && $bit == $cluster } {
      lappend flops $inst
    }
  }
  set slot [expr { 15 - $cluster }]
  set x [expr { $matcher_x + $slot * $slot_width }]
  set y [expr { $stack_bottom - $row_height }]
  # Spaced for their scan twins, which are wider
  foreach flop $flops {
    set width [expr { double([[$flop getMaster] getWidth]) / $dbu }]
    if { $x + $width > $matcher_x + ($slot + 1) * $slot_width } {
      set x [expr { $matcher_x + $slot * $slot_width }]
      set y [expr { $y - $row_height }]
    }
    set row_y [expr { $core_ly + floor(($y - $core_ly) / $row_height) * $row_height }]
    $flop setLocation [expr { round(ceil($x / 0.48) * 0.48 * $dbu) }] [expr { round($row_y * $dbu) }]
    $flop setPlacementStatus FIRM
    set x [expr { $x + 1.35 * $width + 0.48 }]
    incr anchored
  }
}
puts "Cluster input registers held in the band: $anchored"

# Room for the turn
# Every bus bound for a slot west of the strip turns west round the
# south-east corner of u_sector3. With cells up to the band's top there,
# routing stalled at 3,000 shorts in that corner, so a soft blockage keeps
# the band's top 120 um under the corner free of all but repair cells.
set turn_x [expr { $channel + $sector_width - 175.0 }]
create_blockage -region [list $turn_x [expr { $stack_bottom - 120.0 }] $core_ux $stack_bottom] -soft
