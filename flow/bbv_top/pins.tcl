# Top pins: each link at its own sector on the west, outputs east at mid-height, the rest south

set die [$block getDieArea]
set to_um [expr { 1.0 / $dbu }]

for { set index 0 } { $index < 4 } { incr index } {
  set box [[$block findInst u_sector$index] getBBox]
  set_io_pin_constraint -pin_names [port_names link${index}_*] \
    -region left:[expr { [$box yMin] * $to_um }]-[expr { [$box yMax] * $to_um }]
}

set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 * $to_um }]
set east [concat [port_names veto_*] [port_names summary_*] [port_names clk] [port_names rst_n]]
set_io_pin_constraint -pin_names $east -region right:[expr { $middle - 250.0 }]-[expr { $middle + 250.0 }]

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

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.0
