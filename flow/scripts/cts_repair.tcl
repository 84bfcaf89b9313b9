# Constraints against the built tree, then setup and hold repair
# Port budgets count from the mean clock arrival, so the constraints are read
# in a session of their own once the tree is in the database. Read again in
# the session that built the tree, they crash the timer.
set ::clock_tree_built 1
set stage_input $::env(WORK_HOME)/8_cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Setup first, then hold at both corners. Both keep a margin: sign-off reads
# the slow corner with 12% more wire capacitance than the flow's nominal
# extraction, and global route and extraction move hold by tens of picoseconds.
repair_timing -setup -setup_margin 0.15 -skip_last_gasp -match_cell_footprint
repair_timing -hold -hold_margin 0.1 -match_cell_footprint
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_wns -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/9_timing_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/9_timing_hold.rpt
report_clock_skew -setup > $reports/9_clock_skew.rpt
report_design_area

# Supplies of the cells added in this stage
global_connect

write_db $::env(WORK_HOME)/9_cts_repair.odb
