# Global routing, repair on routed parasitics, and antenna repair
set ::clock_tree_built 1
set stage_input $::env(WORK_HOME)/9_cts_repair.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/rows.tcl
set_propagated_clock [all_clocks]

# A level may hold back less of each layer for global routing than the
# earlier stages assume (GLOBAL_ROUTE_ADJUSTMENTS, layer and share pairs)
if { [info exists ::env(GLOBAL_ROUTE_ADJUSTMENTS)] } {
  foreach {layers share} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# Diodes at the hardened blocks
# A hardened block's abstract carries no antenna data, so the router can't see
# the gate area behind its inputs, nor the diffusion of its drivers. Each
# input pin of a block gets a diode beside it, and so does each gate that a
# block output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set hardened [expr { [info exists ::env(HARDENED_BLOCKS)] ? $::env(HARDENED_BLOCKS) : {} }]
proc add_diode { net x y } {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master antenna_block_$diodes]
  [$diode findITerm A] connect $net
  lassign [nearest_row_point $x $y] row_x row_y
  $diode setLocation $row_x $row_y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $hardened } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] -> x y
      add_diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "Diodes beside hardened blocks: $diodes"
if { $diodes > 0 } {
  global_connect
  detailed_placement
}

# A level may stop the rip-up rounds early and leave the overflow that is
# left to the detailed router (GLOBAL_ROUTE_ITERATIONS, GLOBAL_ROUTE_ALLOW_CONGESTION)
set route_args [list -congestion_iterations \
  [expr { [info exists ::env(GLOBAL_ROUTE_ITERATIONS)] ? $::env(GLOBAL_ROUTE_ITERATIONS) : 50 }]]
if { [info exists ::env(GLOBAL_ROUTE_ALLOW_CONGESTION)] && $::env(GLOBAL_ROUTE_ALLOW_CONGESTION) } {
  lappend route_args -allow_congestion
}

# The tree's nets carry a double-spacing rule. Where a level's routing is
# crowded the router drops the rule net by net and starts its rounds again,
# which on the top never ended, so such a level routes its clock nets with
# the default rule (GLOBAL_ROUTE_CLOCK_NDR = 0).
if { [info exists ::env(GLOBAL_ROUTE_CLOCK_NDR)] && !$::env(GLOBAL_ROUTE_CLOCK_NDR) } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Clock nets routed with the default rule: $cleared"
}

pin_access
global_route {*}$route_args -congestion_report_file $reports/10_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
repair_timing -setup -setup_margin 0.15 -skip_last_gasp -match_cell_footprint
repair_timing -hold -hold_margin 0.1 -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $route_args 2 end] -congestion_report_file $reports/10_congestion_repair.rpt

# Antennas
# On a level that allows overflow, the repair's own rerouting must too, or it
# stops with GRT-0232
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 {*}[lrange $route_args 2 end]
check_placement -verbose
check_antennas -report_file $reports/10_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_wns -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/10_timing_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/10_timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_drv.rpt
report_design_area

global_connect
write_db $::env(WORK_HOME)/10_global_route.odb
