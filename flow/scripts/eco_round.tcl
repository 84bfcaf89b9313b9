# One ECO round on a routed database: a repair at one corner under one mode's
# constraints, then the nets it touched routed again
set ::clock_tree_built 1
set corner $::env(ECO_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_INPUT)
# The mode's case analysis stays: these are the constraints that sign-off reads
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/rows.tcl
set block [ord::get_db_block]
set reports $::env(WORK_HOME)/reports
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_tns -min

set before [cell_states]

set incremental_args [incremental_route_setup]
remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint

# Only the new cells move while they are legalized: the others are locked
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a new, resized or moved cell is routed again
set cells 0
set nets 0
foreach inst [changed_cells $before] {
  puts "ECO cell [$inst getName] ([[$inst getMaster] getName])"
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr nets
    }
  }
}
puts "ECO cells: $cells, nets routed again: $nets"
global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/12_congestion_$corner.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect
if { $cells > 0 } {
  detailed_route -output_drc $reports/12_route_drc_$corner.rpt -verbose 1
}
set round 0
while { [check_antennas -report_file $reports/12_antennas_${corner}_$round.rpt] && $round < 3 } {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $reports/12_route_drc_$corner.rpt -verbose 1
  incr round
}
if { ![design_is_routed] } {
  error "nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
