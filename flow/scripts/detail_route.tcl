# Fill, detailed routing and antenna repair
set stage_input $::env(WORK_HOME)/10_global_route.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing.tcl

# Fill before routing, so that the router sees the final rows. Decap cells
# stay out: their Metal1 breaks spacing beside some neighbours.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect

set route_args [list -output_drc $reports/11_route_drc.rpt -output_maze $reports/11_maze.log -verbose 1 \
  -drc_report_iter_step 1]
detailed_route {*}$route_args

# Antennas left after routing: diodes and another routing pass, a few rounds
set round 0
while { [check_antennas -report_file $reports/11_antennas_$round.rpt] && $round < 3 } {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/11_antennas.rpt

if { ![design_is_routed] } {
  error "nets are left unrouted"
}
report_design_area

write_db $::env(WORK_HOME)/11_detail_route.odb
