# Top rules: starting utilization, sector stack and channels, snapshot SRAMs, pin edges

# The die may be wider than the cells need, to hold the south pins
if { $::env(CHECK_STAGE) == "start" && $utilization > $::env(START_UTILIZATION) + 0.02 } {
  fail [format "starting utilization %.3f above %s" $utilization $::env(START_UTILIZATION)]
}

set channel [expr { round($::env(CHANNEL_WIDTH) * $dbu) }]
set tolerance [expr { round(0.5 * $dbu) }]
set sector_boxes {}
for { set index 0 } { $index < 4 } { incr index } {
  set sector [macro_named u_sector$index]
  if { $sector == "" } {
    continue
  }
  if { [$sector getOrient] != "R0" } {
    fail "u_sector$index is [$sector getOrient], expected R0"
  }
  lappend sector_boxes [$sector getBBox]
}
if { [llength $sector_boxes] == 4 } {
  set first [lindex $sector_boxes 0]
  if { abs([$first xMin] - [$die xMin] - $channel) > $tolerance } {
    fail "west margin [um [expr { [$first xMin] - [$die xMin] }]] um, expected $::env(CHANNEL_WIDTH)"
  }
  if { abs([$die yMax] - [$first yMax] - $channel) > $tolerance } {
    fail "channel north of u_sector0 is [um [expr { [$die yMax] - [$first yMax] }]] um, expected $::env(CHANNEL_WIDTH)"
  }
  for { set index 1 } { $index < 4 } { incr index } {
    set upper [lindex $sector_boxes [expr { $index - 1 }]]
    set lower [lindex $sector_boxes $index]
    set gap [expr { [$upper yMin] - [$lower yMax] }]
    if { abs($gap - $channel) > $tolerance || [um $gap] > 40.0 } {
      fail "channel between u_sector[expr { $index - 1 }] and u_sector$index is [um $gap] um"
    }
    if { [$upper xMin] != [$lower xMin] } {
      fail "u_sector$index is not stacked under u_sector[expr { $index - 1 }]"
    }
  }
  set last [lindex $sector_boxes 3]
  foreach inst [$block getInsts] {
    if { [string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      if { [$inst getOrient] != "MX" || [$box yMin] != [$core yMin] } {
        fail "[$inst getName] is [$inst getOrient] at y [um [$box yMin]], expected MX on the south edge"
      }
      if { [$last yMin] - [$box yMax] < $channel } {
        fail "channel south of u_sector3 is below $::env(CHANNEL_WIDTH) um"
      }
    }
  }
}

# Each link at its own sector, outputs east where the strip meets the south
# band, the rest south
if { [llength $sector_boxes] != 4 } {
  fail "[llength $sector_boxes] sectors placed, expected 4"
  set band_top [$die yMin]
} else {
  set band_top [expr { [[lindex $sector_boxes 3] yMin] - $channel }]
}
# The top's pins are placed in global placement, where the cells pull them,
# so the floorplan stage has none to check
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] != "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    incr unplaced
    continue
  }
  set box [pin_box $name]
  set edge [pin_edge $box]
  if { [regexp {^link([0-3])_} $name -> index] } {
    set sector_box [lindex $sector_boxes $index]
    if { $edge != "west" || [$box yMin] < [$sector_box yMin] || [$box yMax] > [$sector_box yMax] } {
      fail "pin $name on $edge at y [um [$box yMin]], expected west beside u_sector$index"
    }
  } elseif { [regexp {^(veto_|summary_|clk$|rst_n$)} $name] } {
    if { $edge != "east" || [$box yMin] < $band_top - 200 * $dbu || [$box yMax] > $band_top + 100 * $dbu } {
      fail "pin $name on $edge at y [um [$box yMin]], expected east within 200 um below and 100 um above the band's top"
    }
  } elseif { $edge != "south" } {
    fail "pin $name on $edge, expected south"
  }
}
if { $unplaced > 0 } {
  if { $::env(CHECK_STAGE) == "placed" } {
    fail "$unplaced signal pins not placed"
  } else {
    puts "Pin edges not checked: $unplaced signal pins are placed in global placement"
  }
}
