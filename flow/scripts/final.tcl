# Final database, netlist, DEF and extracted parasitics
set ::clock_tree_built 1
set stage_input $::env(WORK_HOME)/12_eco_fix.odb
source [file dirname [info script]]/load.tcl

# Functional mode for the reports: scan_en and test_mode held low again
set_case_analysis 0 [get_ports -quiet {scan_en test_mode}]
set_propagated_clock [all_clocks]

set results $::env(WORK_HOME)/results
global_connect
write_db $results/6_final.odb

# The GDS is streamed from this DEF in the flow's results folder, where the
# layout tool's technology file finds its LEF files
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
      lappend physical_only [$master getName]
    }
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $physical_only $results/6_final.v

# Extraction with the kit's rules, one set for every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# Timing in the functional constraints, scan_en and test_mode held
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -sort_by_slack -group_path_count 5 \
    -fields {slew capacitance fanout} > $reports/13_timing_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -sort_by_slack -group_path_count 5 \
    -fields {slew capacitance fanout} > $reports/13_timing_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_drv.rpt
report_clock_skew -setup > $reports/13_clock_skew.rpt
report_design_area
report_cell_usage
