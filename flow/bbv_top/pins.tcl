# Top pins: each link at its own sector on the west, outputs east beside the south band, the rest south

set die [$block getDieArea]
set to_um [expr { 1.0 / $dbu }]

for { set index 0 } { $index < 4 } { incr index } {
  set box [[$block findInst u_sector$index] getBBox]
  set_io_pin_constraint -pin_names [port_names link${index}_*] \
    -region left:[expr { [$box yMin] * $to_um }]-[expr { [$box yMax] * $to_um }]
}

# Outputs, clock and reset on the east edge beside the class reduction, which
# sits in the north-east corner of the south band where the strip meets it
set band_top [expr { [[[$block findInst u_sector3] getBBox] yMin] * $to_um - $::env(CHANNEL_WIDTH) }]
set east [concat [port_names veto_*] [port_names summary_*] [port_names clk] [port_names rst_n]]
set_io_pin_constraint -pin_names $east -region right:[expr { $band_top - 200.0 }]-[expr { $band_top + 100.0 }]

# South pins west of the SRAMs, which cover the rest of the south edge
set south_end [$die xMax]
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    set south_end [expr { min($south_end, [[$inst getBBox] xMin]) }]
  }
}
set south {}
foreach name [port_names *] {
  if { ![string match link* $name] && [lsearch -exact $east $name] < 0 } {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr { [$die xMin] * $to_um }]-[expr { $south_end * $to_um - 10.0 }]

# Every second track: the south pins share the edge west of the SRAMs
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
