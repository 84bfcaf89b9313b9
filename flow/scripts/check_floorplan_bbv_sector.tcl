# Sector rules: starting utilization, macro rows and pin edges

if { $::env(CHECK_STAGE) == "start" && abs($utilization - $::env(START_UTILIZATION)) > 0.02 } {
  fail [format "starting utilization %.3f, target %s within 0.02" $utilization $::env(START_UTILIZATION)]
}

foreach {pattern orient edge} {*u_bank0* R0 north *u_bank1* R0 north *u_bank2* MX south *u_lookup* MX south} {
  set macro [macro_named $pattern]
  if { $macro == "" } {
    continue
  }
  set box [$macro getBBox]
  if { [$macro getOrient] != $orient } {
    fail "[$macro getName] is [$macro getOrient], expected $orient"
  }
  if { ($edge == "north" && [$box yMax] != [$core yMax]) || ($edge == "south" && [$box yMin] != [$core yMin]) } {
    fail "[$macro getName] is not on the $edge edge of the core"
  }
}

# Link pins in the logic band, edge exchange east of the macro rows, the rest east
set band_low [[[macro_named *u_bank2*] getBBox] yMax]
set band_high [[[macro_named *u_bank0*] getBBox] yMin]
set north_end [[[macro_named *u_bank1*] getBBox] xMax]
set south_end [[[macro_named *u_lookup*] getBBox] xMax]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] != "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $name]
  set edge [pin_edge $box]
  if { [string match link_* $name] } {
    if { $edge != "west" || [$box yMin] < $band_low || [$box yMax] > $band_high } {
      fail "pin $name on $edge at [um [$box yMin]], expected west between [um $band_low] and [um $band_high]"
    }
  } elseif { [string match edge_prev_* $name] } {
    if { $edge != "north" || [$box xMin] < $north_end } {
      fail "pin $name on $edge at x [um [$box xMin]], expected north east of [um $north_end]"
    }
  } elseif { [string match edge_next_* $name] } {
    if { $edge != "south" || [$box xMin] < $south_end } {
      fail "pin $name on $edge at x [um [$box xMin]], expected south east of [um $south_end]"
    }
  } elseif { $edge != "east" } {
    fail "pin $name on $edge, expected east"
  }
}

# Each south exchange pin straight under its partner on the north edge
foreach {south north} {edge_next_out edge_prev_in edge_next_in edge_prev_out} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match ${south}_* $name] } {
      set partner [string map [list $south $north] $name]
      set south_box [pin_box $name]
      set north_box [pin_box $partner]
      if { $north_box != "" && [$south_box xMin] != [$north_box xMin] } {
        fail "pin $name at x [um [$south_box xMin]] is not under $partner at x [um [$north_box xMin]]"
      }
    }
  }
}
