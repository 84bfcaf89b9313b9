# Global-route length of each signal net on each layer, beside its wire
# capacitance as extracted after detailed routing, for fit_wire_rc.py
set stage_input $::env(WORK_HOME)/10_global_route.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing.tcl

estimate_parasitics -global_routing
read_spef $::env(WORK_HOME)/results/6_final.spef

set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] > 0 } {
    lappend layers [$layer getNumber] [$layer getName]
  }
}
set out [open $::env(WIRE_RC_CSV) w]
puts $out "net,wire_cap_pf,[join [dict values $layers] ,]"
set nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set lengths [grt::route_layer_lengths $net]
  if { [tcl::mathop::+ {*}$lengths] == 0 } {
    continue
  }
  set capacitance [[get_nets [$net getName]] wire_capacitance [sta::cmd_scene] max]
  set row [list [$net getName] [format %.6g [sta::capacitance_sta_ui $capacitance]]]
  foreach number [dict keys $layers] {
    lappend row [format %.3f [ord::dbu_to_microns [lindex $lengths $number]]]
  }
  puts $out [join $row ,]
  incr nets
}
close $out
puts "Nets written: $nets"
if { $nets == 0 } {
  error "no routed signal nets"
}
