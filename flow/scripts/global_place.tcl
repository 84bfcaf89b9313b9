# Global placement: cells first, then pins where the cells pull them, then cells again
set stage_input $::env(WORK_HOME)/4_pdn.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing.tcl

# Cells that the floorplan holds in place for global placement
set held {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "FIRM" } {
    lappend held $inst
  }
}

set_dont_use $::env(DONT_USE_CELLS)
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(DESIGN_DIR)/pins.tcl

# DOUT capture registers. An SRAM's clock-to-DOUT takes about 5.3 of the
# 7.5 ns, so each DOUT pin's register goes into one of the first three rows in
# front of the pin, where it lands closest to the pin's x, and stays there
# while the rest is placed around it. Wirelength alone pulls these registers
# towards their loads, up to 300 um away. The detailed placer treats the
# partial blockages as full ones, so the registers go beside them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set captures {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] || [$macro findITerm A_DOUT\[0\]] == "NULL" } {
    continue
  }
  set targets {}
  foreach pin [$macro getITerms] {
    if { ![string match *_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] == "NULL" } {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if { [[$load getMTerm] getName] == "D" } {
        lassign [$pin getAvgXY] -> pin_x
        lappend targets [list [expr { $pin_x - [[[$load getInst] getMaster] getWidth] / 2 }] [$load getInst]]
      }
    }
  }

  set box [$macro getBBox]
  if { [$macro getOrient] == "R0" } {
    set first [expr { [$box yMin] - $halo - $row_height }]
    set first [expr { [$core yMin] + int(floor(($first - [$core yMin]) / double($row_height))) * $row_height }]
    set rows [list $first [expr { $first - $row_height }] [expr { $first - 2 * $row_height }]]
  } else {
    set first [expr { [$box yMax] + $halo }]
    set first [expr { [$core yMin] + int(ceil(($first - [$core yMin]) / double($row_height))) * $row_height }]
    set rows [list $first [expr { $first + $row_height }] [expr { $first + 2 * $row_height }]]
  }
  set free_x [dict create]
  foreach y $rows {
    dict set free_x $y 0
  }
  foreach target [lsort -real -index 0 $targets] {
    lassign $target x flop
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$flop getMaster] getWidth]) }]
    set x [expr { [$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width }]
    set width [[$flop getMaster] getWidth]
    set best_row ""
    foreach y $rows {
      set placed_x [expr { max($x, [dict get $free_x $y]) }]
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if { [$area yMin] < $y + $row_height && [$area yMax] > $y && [$area xMin] < $placed_x + $width
             && [$area xMax] > $placed_x } {
          set left [expr { [$area xMin] - $width - ([$area xMin] - $width - [$core xMin]) % $site_width }]
          set right [expr { [$area xMax] + ($site_width - ([$area xMax] - [$core xMin]) % $site_width) % $site_width }]
          set placed_x [expr { $left >= [dict get $free_x $y] && $x - $left < $right - $x ? $left : $right }]
        }
      }
      if { $best_row == "" || abs($placed_x - $x) < $best_shift } {
        set best_row $y
        set best_x $placed_x
        set best_shift [expr { abs($placed_x - $x) }]
      }
    }
    set placed_x $best_x
    $flop setOrient [dict get $row_orient $best_row]
    $flop setLocation $placed_x $best_row
    $flop setPlacementStatus FIRM
    dict set free_x $best_row [expr { max([dict get $free_x $best_row], $placed_x + $width) }]
    lappend captures $flop
  }
}
puts "DOUT capture registers placed at their pins: [llength $captures]"

# Routability mode inflates cells where it sees congestion. Where the
# congestion lies in a channel that holds no cells, as in the top's strip, it
# raises the density towards 1 and leaves detailed placement to move cells by
# hundreds of microns, so a level may turn it off (GPL_ROUTABILITY_DRIVEN).
set placement_args [list -density $::env(PLACE_DENSITY) -timing_driven]
if { ![info exists ::env(GPL_ROUTABILITY_DRIVEN)] || $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args
foreach inst [concat $captures $held] {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_wns -max
report_tns -max

# Supplies of the cells added in this stage
global_connect

write_db $::env(WORK_HOME)/5_global_place.odb
