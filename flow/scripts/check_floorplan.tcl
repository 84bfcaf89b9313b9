# Floorplan and scan targets: utilization, keep-outs, pin sides, macro orientation, channels, chains, layers
set stage_input $::env(CHECK_ODB)
source [file dirname [info script]]/load.tcl

set failures {}
proc fail { text } {
  lappend ::failures $text
}
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)
set level $::env(DESIGN_NAME)

# Routing layers of the flow and of the pins
set expected_top [dict get {bbv_sector Metal5 bbv_top TopMetal1} $level]
set expected_supply [dict get {bbv_sector TopMetal1 bbv_top TopMetal2} $level]
if { $::env(MIN_ROUTING_LAYER) != "Metal2" || $::env(MAX_ROUTING_LAYER) != $expected_top } {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected Metal2 to $expected_top"
}
set lowest [[$tech findLayer Metal2] getRoutingLevel]
set highest [[$tech findLayer $expected_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set signal [expr { [[$bterm getNet] getSigType] ni {POWER GROUND} }]
      if { $signal && ([$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest) } {
        fail "pin [$bterm getName] on [$layer getName], outside Metal2 to $expected_top"
      }
      if { !$signal && [$layer getName] != $expected_supply } {
        fail "supply pin [$bterm getName] on [$layer getName], expected $expected_supply"
      }
    }
  }
}

# Grid layers: rails on Metal1, straps on Metal5 and above only
set grid_layers [dict get {bbv_sector {Metal1 Metal5 TopMetal1} bbv_top {Metal1 Metal5 TopMetal1 TopMetal2}} $level]
foreach net_name [expr { $::env(CHECK_STAGE) == "placed" ? {VDD VSS} : {} }] {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [lsearch -exact $grid_layers [[$wire getTechLayer] getName]] < 0 } {
        fail "$net_name strap on [[$wire getTechLayer] getName], outside $grid_layers"
        break
      }
    }
  }
}

# Utilization: cell area over the rows, which are the core less macros and halos
set cell_area 0.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    set cell_area [expr { $cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] }]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [um [$box dx]] * [um [$box dy]] }]
}
set utilization [expr { $cell_area / $row_area }]
puts [format "Utilization %.3f (%.0f um2 of cells over %.0f um2 of rows)" $utilization $cell_area $row_area]
if { $::env(CHECK_STAGE) == "placed" && $utilization > $::env(MAX_PLACED_UTILIZATION) } {
  fail [format "placed utilization %.3f above %s" $utilization $::env(MAX_PLACED_UTILIZATION)]
}

# Keep-outs: no row and, once placed, no cell within a halo of a macro, and
# a partial blockage in front of each SRAM's control pins
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }]
}
set halo_dbu [expr { round($halo * $dbu) }]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr { [$box xMin] - $halo_dbu + 1 }]
  set y1 [expr { [$box yMin] - $halo_dbu + 1 }]
  set x2 [expr { [$box xMax] + $halo_dbu - 1 }]
  set y2 [expr { [$box yMax] + $halo_dbu - 1 }]
  foreach row [$block getRows] {
    if { [overlaps [$row getBBox] $x1 $y1 $x2 $y2] } {
      fail "row [$row getName] inside the halo of [$macro getName]"
      break
    }
  }
  foreach inst [expr { $::env(CHECK_STAGE) == "placed" ? [$block getInsts] : {} }] {
    if { ![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2] } {
      fail "cell [$inst getName] inside the halo of [$macro getName]"
      break
    }
  }
  if { [string match RM_IHPSG13_* [[$macro getMaster] getName]] } {
    set pin_edge [expr { [$macro getOrient] == "R0" ? [$box yMin] : [$box yMax] }]
    set found 0
    foreach blockage [$block getBlockages] {
      set region [$blockage getBBox]
      if { [$blockage getMaxDensity] < 100 && [$region xMin] >= [$box xMin] && [$region xMax] <= [$box xMax]
           && abs(($pin_edge == [$box yMin] ? [$region yMax] : [$region yMin]) - $pin_edge) <= $halo_dbu } {
        set found 1
      }
    }
    if { !$found } {
      fail "no partial blockage in front of the control pins of [$macro getName]"
    }
  }
}

# DOUT capture registers within 50 um of their pins, as the SRAM read path needs
if { $::env(CHECK_STAGE) == "placed" } {
  foreach macro $macros {
    foreach pin [$macro getITerms] {
      if { ![string match *_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] == "NULL" } {
        continue
      }
      lassign [$pin getAvgXY] -> pin_x pin_y
      foreach load [[$pin getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        lassign [$load getAvgXY] -> load_x load_y
        set distance [um [expr { abs($load_x - $pin_x) + abs($load_y - $pin_y) }]]
        if { $distance > 50.0 } {
          fail [format "%s/%s reaches %s %.0f um away" [$macro getName] [[$pin getMTerm] getName] \
            [[$load getInst] getName] $distance]
        }
      }
    }
  }
}

# Pins by edge
proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    fail "pin $name missing"
    return ""
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc pin_edge { box } {
  set die [[ord::get_db_block] getDieArea]
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  return inside
}
proc macro_named { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  fail "no macro matching $pattern"
  return ""
}

source [file dirname [info script]]/check_floorplan_$level.tcl

# Scan chains, traced through the netlist from each scan input
proc sector_chain_lengths { } {
  set lengths {}
  set file [open $::env(SECTOR_SCAN_REPORT)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^chain ([0-9]+) length ([0-9]+)} $line -> index length] } {
      dict set lengths $index $length
    }
  }
  close $file
  return $lengths
}
# The scan sinks of a net, looking through repair buffers: SCD pins, a
# sector's scan inputs and scan output ports
proc scan_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin]) } {
        lappend sinks $iterm
      } elseif { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $sinks
}

# Follow a chain from its scan input; returns length, end port and last flop
proc trace_chain { start_port } {
  set net [[[ord::get_db_block] findBTerm $start_port] getNet]
  set length 0
  set last ""
  while { true } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      return [list $length "[llength $sinks] scan sinks" $last]
    }
    set sink [lindex $sinks 0]
    if { [string match *dbBTerm* $sink] } {
      return [list $length [$sink getName] $last]
    }
    set inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if { $pin == "SCD" } {
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
    } else {
      regexp {\[([0-9]+)\]} $pin -> index
      incr length [dict get [sector_chain_lengths] $index]
      set last ""
      set net [[$inst findITerm scan_out\[$index\]] getNet]
    }
    if { $net == "NULL" || $length > 100000 } {
      return [list $length "no net" $last]
    }
  }
}
if { $::env(CHECK_STAGE) == "placed" } {
  set lengths {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      continue
    }
    lassign [trace_chain [$bterm getName]] length end last
    if { $end != "scan_out\[$index\]" } {
      fail "chain from scan_in\[$index\] ends at '$end' after $length flops"
    }
    if { $last != "" && [regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$last getName]] } {
      fail "chain $index ends on synchronizer first stage [$last getName]"
    }
    lappend lengths $length
    puts "Chain $index: $length flops"
  }
  if { [llength $lengths] != $::env(SCAN_PORT_CHAINS) } {
    fail "[llength $lengths] chains, expected $::env(SCAN_PORT_CHAINS)"
  } elseif { [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths] } {
    fail "chain lengths [lsort -integer $lengths] differ by more than 10%"
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "check_floorplan: [llength $failures] failures on $stage_input"
  exit 1
}
puts "check_floorplan: pass on $stage_input"
