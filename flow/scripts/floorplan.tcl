# Floorplan: die from the synthesized area, macros, keep-outs and pins
set stage_input $::env(WORK_HOME)/1_synth.odb
source [file dirname [info script]]/load.tcl

# ABC's buffers go; repair puts back what timing needs after placement
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

# Standard-cell area as it will be after scan replacement: each flop counts as
# its scan twin, and each tie cell once for every load, since
# repair_tie_fanout gives every load a tie of its own
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [regexp {^sg13g2_(dfrbpq?_[0-9])$} [$master getName] -> flop] } {
    set master [[ord::get_db] findMaster sg13g2_s$flop]
  }
  set copies 1
  if { [regexp {^sg13g2_tie(hi|lo)$} [$master getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set copies [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
      }
    }
  }
  set cell_area [expr { $cell_area + $copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
puts [format "Standard-cell area after scan replacement: %.0f um2" $cell_area]

# Partial blockage in front of an SRAM's address and control pins, which
# keeps room for hold buffers and the BIST nets at the most crowded spot
proc control_pin_blockage { inst halo } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" || [regexp {DIN|DOUT|BM} $pin_name] } {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  set x1 [expr { double([tcl::mathfunc::min {*}$xs]) / $dbu - 5.0 }]
  set x2 [expr { double([tcl::mathfunc::max {*}$xs]) / $dbu + 5.0 }]
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set y2 [expr { double([$box yMin]) / $dbu - $halo }]
    set y1 [expr { $y2 - 30.0 }]
  } else {
    set y1 [expr { double([$box yMax]) / $dbu + $halo }]
    set y2 [expr { $y1 + 30.0 }]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 50
}

source $::env(DESIGN_DIR)/floorplan.tcl

# One tie cell per load, kept near it
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

write_db $::env(WORK_HOME)/2_floorplan.odb
