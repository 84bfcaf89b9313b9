# Repair, detailed placement and the placed timing report at the slow corner
set stage_input $::env(WORK_HOME)/6_scan_stitch.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing.tcl

# A buffer at every input and output port, so that a port's wire never
# loads the logic directly and hold buffers have a net to go on
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -outputs

# Electrical repair: slew, capacitance and the kit's fanout limit of 8, with
# a margin for sign-off's 12% more wire capacitance at the slow corner
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint

repair_timing -setup -setup_margin 0.15 -skip_last_gasp -match_cell_footprint

# The DOUT capture registers stay where global placement put them, in the
# rows in front of their pins, and the other cells move around them
set captures {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach pin [$macro getITerms] {
    if { [string match *_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] != "NULL" } {
      foreach load [[$pin getNet] getITerms] {
        if { [[$load getMTerm] getName] == "D" } {
          lappend captures [$load getInst]
          [$load getInst] setPlacementStatus FIRM
        }
      }
    }
  }
}
detailed_placement
foreach flop $captures {
  $flop setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose

# Placed timing, ideal clocks and placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_wns -max
report_tns -max
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/7_timing_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_drv.rpt
report_design_area

# Supplies of the cells added in this stage
global_connect

write_db $::env(WORK_HOME)/7_detail_place.odb
