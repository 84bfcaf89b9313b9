# Sector pins: link on the west, edge exchange at the east end of north and south, the rest east

set die [$block getDieArea]
set core [$block getCoreArea]

# Logic band between the macro rows, where the link receiver sits
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
set band_low [$core yMin]
set band_high [$core yMax]
foreach box $macro_boxes {
  if { [$box yMin] == [$core yMin] } {
    set band_low [expr { max($band_low, [$box yMax]) }]
  } else {
    set band_high [expr { min($band_high, [$box yMin]) }]
  }
}
set east_gap_x 0
foreach box $macro_boxes {
  set east_gap_x [expr { max($east_gap_x, [$box xMax]) }]
}
set to_um [expr { 1.0 / $dbu }]

set_io_pin_constraint -pin_names [port_names link_*] \
  -region left:[expr { $band_low * $to_um }]-[expr { $band_high * $to_um }]
set_io_pin_constraint -pin_names [concat [port_names edge_prev_*]] \
  -region top:[expr { ($east_gap_x * $to_um) + 10.0 }]-[expr { [$die xMax] * $to_um }]

# Each south pin lies straight under its partner on the north edge, so the
# exchange between neighbouring sectors crosses the channel without a jog
set mirrored {}
foreach suffix {valid row energy} {
  foreach {south north} [list edge_next_out_$suffix edge_prev_in_$suffix edge_next_in_$suffix edge_prev_out_$suffix] {
    foreach s [port_names ${south}*] n [port_names ${north}*] {
      lappend mirrored $n $s
    }
  }
}
set_io_pin_constraint -mirrored_pins $mirrored

set placed [concat [port_names link_*] [port_names edge_*]]
set east {}
foreach name [port_names *] {
  if { [lsearch -exact $placed $name] < 0 } {
    lappend east $name
  }
}
# The east pins face the logic band. Beside the macros, the only way west is
# up or down the narrow east gap, and pins there overflowed it once each
# port had its buffer.
set_io_pin_constraint -pin_names $east \
  -region right:[expr { $band_low * $to_um - 20.0 }]-[expr { $band_high * $to_um + 20.0 }]

place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal4 -min_distance 1.0
